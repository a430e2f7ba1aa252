// Main-clock half of the register ring bridge.
module wfvbc_bridge_main
  import wfvbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     request,        // from ring_clk
  output logic                     acknowledge,
  output logic                     access,
  input  logic                     access_write,
  input  logic                     bad_address,
  input  logic [RING_W-1:0]        read_data,
  output logic [RING_STATUS_W-1:0] answer_status,
  output logic [RING_W-1:0]        answer_data
);

  logic request_sync;
  logic answer_load;

  wfvbc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // The acknowledge follows the request even in reset, so the ring still gets its ERROR answer.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign answer_load = request_sync & !acknowledge;
  assign access = answer_load & rst_n;

  // ANSWER
  // No reset here: an answer already acknowledged must hold until the request falls.
  always_ff @(posedge clk) begin
    if (answer_load) begin
      if (!rst_n) begin
        answer_status <= RING_ERROR;
        answer_data <= '0;
      end else if (bad_address) begin
        answer_status <= RING_BAD_ADDRESS;
        answer_data <= '0;
      end else begin
        answer_status <= RING_OK;
        answer_data <= access_write ? '0 : read_data;
      end
    end
  end

endmodule
