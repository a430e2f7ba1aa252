// Two-stage pass-through of the neighbour's write-data bus.
module wfvbc_passthrough
  import wfvbc_pkg::*;
(
  input  logic             clk,
  input  logic [DMA_W-1:0] data_in,
  output logic [DMA_W-1:0] data_out
);

  logic [DMA_W-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= data_in;
    data_out <= stage;
  end

endmodule
