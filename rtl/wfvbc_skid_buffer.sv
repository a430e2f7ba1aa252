// Two-entry skid buffer at the request port, with ready driven by a flop.
module wfvbc_skid_buffer #(
  parameter int WIDTH = 112
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,       // banks ready to take requests
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             head_free;
  logic             spare_valid_next;

  assign accept = in_valid & in_ready;
  assign head_free = !head_valid | out_ready;

  // A request is only taken while the spare entry is empty, so it can always be parked there.
  assign spare_valid_next = !head_free & (spare_valid | accept);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= spare_valid | accept;
      spare_valid <= spare_valid_next;
      in_ready <= enable & !spare_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (head_free)
      head_data <= spare_valid ? spare_data : in_data;
    if (!spare_valid)
      spare_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
