// Ordering tracker: the pending tag write and its overlay on fresh tag reads.
module wfvbc_bank_tracker
  import wfvbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 capture,             // a request is in its compare cycle
  input  logic                 load,
  input  logic [SET_W-1:0]     load_set,
  input  logic [WAY_W-1:0]     load_way,
  input  tag_entry_t           load_entry,
  input  logic [SET_W-1:0]     launch_set,
  output logic                 valid,
  output logic [SET_W-1:0]     set,
  output logic [WAY_W-1:0]     way,
  output tag_entry_t           entry,
  input  tag_entry_t           read_entry [WAYS],
  output tag_entry_t           view [WAYS]
);

  // The write lands at the end of the cycle after the load, so the
  // register lives for exactly one cycle unless reloaded.
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= load;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      set <= load_set;
      way <= load_way;
      entry <= load_entry;
    end
  end

  // OVERLAY, MATCHED ON SET ONLY
  // The way selects are registered with the load, against the request
  // that reads at the same edge.
  logic [WAYS-1:0] overlay;

  always_ff @(posedge clk) begin
    if (!rst_n)
      overlay <= '0;
    else
      for (int slot = 0; slot < WAYS; slot++)
        overlay[slot] <= load & (launch_set == load_set) & (load_way == WAY_W'(slot));
  end

  always_comb begin
    for (int slot = 0; slot < WAYS; slot++)
      view[slot] = overlay[slot] ? entry : read_entry[slot];
  end

endmodule
