// Response FIFO of one bank, clock-gated entries with one-hot pointers.
module wfvbc_response_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 71
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_W-1:0] count;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] selected [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      nonempty <= push | (pop ? (count != COUNT_W'(1)) : (count != '0));
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [WIDTH-1:0] entry;

    wfvbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_data;
    end

    assign selected[i] = entry & {WIDTH{read_select[i]}};
  end

  // READ PORT
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      head_data = head_data | selected[i];
  end

endmodule
