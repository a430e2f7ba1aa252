// Bank input register and request FIFO in front of the tag stage.
module wfvbc_bank_input
  import wfvbc_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  logic      req_valid,
  input  bank_req_t req_data,
  output logic      head_valid,
  output bank_req_t head,
  input  logic      pop
);

  localparam int PTR_W = ceil_log2(IN_FLIGHT);
  localparam int COUNT_W = ceil_log2(IN_FLIGHT + 1);

  // INPUT REGISTER
  logic      in_valid;
  bank_req_t in_data;
  logic      in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= req_valid;
  end

  wfvbc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= req_data;
  end

  // FIFO CONTROL
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;
  logic               empty;
  logic               push;
  logic               fifo_pop;

  assign empty = count == '0;
  assign push = in_valid & ~(empty & pop);
  assign fifo_pop = pop & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == PTR_W'(IN_FLIGHT - 1)) ? '0 : write_ptr + 1'b1;
      if (fifo_pop)
        read_ptr <= (read_ptr == PTR_W'(IN_FLIGHT - 1)) ? '0 : read_ptr + 1'b1;
      if (push & ~fifo_pop)
        count <= count + 1'b1;
      else if (fifo_pop & ~push)
        count <= count - 1'b1;
    end
  end

  // FIFO ENTRIES
  bank_req_t entry [IN_FLIGHT];

  for (genvar slot = 0; slot < IN_FLIGHT; slot++) begin : g_entry
    logic      entry_clk;
    bank_req_t data;

    wfvbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == PTR_W'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry[slot] = data;
  end

  // HEAD, BYPASSED WHEN EMPTY
  assign head_valid = in_valid | ~empty;
  assign head = empty ? in_data : entry[read_ptr];

endmodule
