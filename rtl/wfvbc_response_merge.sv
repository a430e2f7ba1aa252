// Round-robin merge of the bank response FIFOs into the response port register.
module wfvbc_response_merge
  import wfvbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BANKS-1:0]       fifo_nonempty,
  input  logic [BANK_RESP_W:0]   fifo_data [BANKS],   // has-version flag over the bank word
  output logic [BANKS-1:0]       fifo_pop,
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [RESP_W-1:0]      resp_data
);

  logic [BANKS-1:0]  priority_mask;   // banks after the last one served
  logic [BANKS-1:0]  masked;
  logic [BANKS-1:0]  grant;
  logic              any;
  logic              port_load;
  logic [RESP_W-1:0] merged;

  // ARBITER
  assign masked = fifo_nonempty & priority_mask;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (fifo_nonempty & (~fifo_nonempty + 1'b1));
  assign any = |fifo_nonempty;

  // DATA SELECT
  always_comb begin
    merged = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b])
        merged = merged | {fifo_data[b][BANK_RESP_W] ? 2'(b) : 2'b00, fifo_data[b][BANK_RESP_W-1:0]};
    end
  end

  // PORT REGISTER
  assign port_load = !resp_valid | resp_ready;
  assign fifo_pop = grant & {BANKS{port_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      priority_mask <= '1;
    end else if (port_load) begin
      resp_valid <= any;
      if (any)
        priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // Data are not reset, and the idle word loaded after reset is zero.
  always_ff @(posedge clk) begin
    if (port_load)
      resp_data <= merged;
  end

endmodule
