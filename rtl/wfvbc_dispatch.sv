// Request dispatch: hash, request check and per-bank credits in front of the banks.
module wfvbc_dispatch
  import wfvbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  head_valid,
  input  logic [REQ_W-1:0]      head_data,
  output logic                  head_ready,
  input  logic [BANKS-1:0]      credit_return,
  output logic [BANKS-1:0]      bank_req_valid,
  output logic [BANK_REQ_W-1:0] bank_req_data
);

  localparam int CREDIT_W = $clog2(IN_FLIGHT + 1);

  logic [VOLUME_W+EXTENT_W-1:0] key;
  logic [8:0]                   hash;
  logic [1:0]                   bank;
  logic [OP_W-1:0]              op;
  logic                         malformed;
  logic [BANKS-1:0]             take;
  logic [CREDIT_W-1:0]          credit [BANKS];
  logic [BANKS-1:0]             credit_ok;

  // PLACEMENT HASH
  assign key = {head_data[REQ_VOLUME_LSB +: VOLUME_W], head_data[REQ_EXTENT_LSB +: EXTENT_W]};
  assign hash = key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27];
  assign bank = hash[1:0];

  // REQUEST CHECK
  assign op = head_data[REQ_OP_LSB +: OP_W];
  assign malformed = (|head_data[REQ_W-1:REQ_RESERVED_LSB])
                   | ((op == OP_LOOKUP || op == OP_INVALIDATE) && (|head_data[REQ_PBN_LSB +: PBN_W]));

  // CREDITS
  assign head_ready = credit_ok[bank];

  always_comb begin
    take = '0;
    take[bank] = head_valid & credit_ok[bank];
  end

  // The credit flag is formed without the full sum because credit_return arrives late from resp_ready.
  for (genvar b = 0; b < BANKS; b++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(IN_FLIGHT);
        credit_ok[b] <= 1'b1;
      end else begin
        credit[b] <= credit[b] - CREDIT_W'(take[b]) + CREDIT_W'(credit_return[b]);
        credit_ok[b] <= credit_return[b] | (take[b] ? (credit[b] != CREDIT_W'(1)) : (credit[b] != '0));
      end
    end
  end

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_req_valid <= '0;
    else
      bank_req_valid <= take;
  end

  always_ff @(posedge clk) begin
    bank_req_data <= {malformed, hash[8:2], head_data[BREQ_SET_LSB-1:0]};
  end

endmodule
