// Pool queue between the tag stage and the pool stage.
module wfvbc_bank_pool_queue
  import wfvbc_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_en,
  input  logic     push,
  input  pool_op_t push_op,
  output logic     next_valid,
  output pool_op_t next_op,
  input  logic     pop
);

  // THE NEXT REGISTER IS ONE OF THE IN_FLIGHT ENTRIES
  localparam int DEPTH = IN_FLIGHT - 1;
  localparam int PTR_W = ceil_log2(DEPTH);
  localparam int COUNT_W = ceil_log2(DEPTH + 1);

  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;
  logic               empty;
  logic               next_load;
  logic               fifo_push;
  logic               fifo_pop;
  pool_op_t           entry [DEPTH];

  assign empty = count == '0;
  assign next_load = ~next_valid | pop;
  assign fifo_push = push & ~(next_load & empty);
  assign fifo_pop = next_load & ~empty;

  // FIFO CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (fifo_push)
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (fifo_pop)
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      if (fifo_push & ~fifo_pop)
        count <= count + 1'b1;
      else if (fifo_pop & ~fifo_push)
        count <= count - 1'b1;
    end
  end

  // FIFO ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic     entry_clk;
    pool_op_t data;

    wfvbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push & (write_ptr == PTR_W'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_op;
    end

    assign entry[slot] = data;
  end

  // NEXT REGISTER, BYPASSED WHEN EMPTY
  logic next_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (next_load)
      next_valid <= push | ~empty;
  end

  wfvbc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load & (push | ~empty)),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_op <= empty ? push_op : entry[read_ptr];
  end

endmodule
