// Ring-clock half of the register ring bridge.
module wfvbc_bridge_ring
  import wfvbc_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     start,
  output logic                     request,
  input  logic                     acknowledge,      // from clk
  input  logic [RING_STATUS_W-1:0] main_status,      // held while acknowledge is high
  input  logic [RING_W-1:0]        main_data,
  output logic                     answer_valid,
  output logic [RING_STATUS_W-1:0] answer_status,
  output logic [RING_W-1:0]        answer_data
);

  logic acknowledge_sync;
  logic waiting;
  logic launch;
  logic finish;

  wfvbc_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // HANDSHAKE
  // A new request waits for the acknowledge to read low, which also covers an access cut short by ring_rst_n.
  assign launch = (start | waiting) & !acknowledge_sync;
  assign finish = request & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      waiting <= (start | waiting) & acknowledge_sync;
      request <= launch | (request & !acknowledge_sync);
      answer_valid <= finish;
    end
  end

  // ANSWER CAPTURE
  always_ff @(posedge ring_clk) begin
    if (finish) begin
      answer_status <= main_status;
      answer_data <= main_data;
    end
  end

endmodule
