// Bank response register driving the bank's response port.
module wfvbc_bank_response
  import wfvbc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       result_valid,
  input  bank_resp_t result,
  output logic       resp_valid,
  output bank_resp_t resp_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      resp_valid <= 1'b0;
    else
      resp_valid <= result_valid;
  end

  wfvbc_clock_gate u_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    resp_data <= result;
  end

endmodule
