// Lowest set bit of a 32-bit word, as a balanced tree.
module wfvbc_bank_find_first (
  input  logic [31:0] bits,
  output logic        found,
  output logic        several,             // more than one bit set
  output logic [4:0]  position
);

  // LEVEL 0 IS THE INPUT, LEVEL 5 THE ROOT
  logic [31:0] valid [6];
  logic [31:0] multiple [6];
  logic [4:0]  index [6][32];

  always_comb begin
    for (int node = 0; node < 32; node++) begin
      valid[0][node] = bits[node];
      multiple[0][node] = 1'b0;
      index[0][node] = '0;
    end

    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < 32; node++) begin
        valid[level][node] = 1'b0;
        multiple[level][node] = 1'b0;
        index[level][node] = '0;
      end
      for (int node = 0; node < (32 >> level); node++) begin
        valid[level][node] = valid[level-1][2*node] | valid[level-1][2*node+1];
        multiple[level][node] = multiple[level-1][2*node] | multiple[level-1][2*node+1] | (valid[level-1][2*node] & valid[level-1][2*node+1]);
        index[level][node] = index[level-1][2*node];
        if (!valid[level-1][2*node]) begin
          index[level][node] = index[level-1][2*node+1];
          index[level][node][level-1] = 1'b1;
        end
      end
    end
  end

  assign found = valid[5][0];
  assign several = multiple[5][0];
  assign position = index[5][0];

endmodule
