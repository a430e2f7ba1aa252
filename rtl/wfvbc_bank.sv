// One bank of the extent-map cache: tag array, version pool and allocator.
module wfvbc_bank
  import wfvbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        req_valid,
  input  logic [BANK_REQ_W-1:0]       req_data,
  output logic                        resp_valid,
  output logic [BANK_RESP_W-1:0]      resp_data,
  output logic                        init_done,
  output logic [FREE_COUNT_W-1:0]     free_count,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,           // read once chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SCAN, CHAINS STITCHED IN THE LAYOUT
  assign scan_out = '0;

  // INPUT
  logic      head_valid;
  bank_req_t head;
  logic      head_pop;

  wfvbc_bank_input u_input (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .head_valid (head_valid),
    .head       (head),
    .pop        (head_pop)
  );

  // TAG STAGE
  logic               alloc_avail;
  logic [INDEX_W-1:0] alloc_index;
  logic               alloc_take;
  logic               tag_push;
  pool_op_t           tag_op;

  wfvbc_bank_tag u_tag (
    .clk         (clk),
    .rst_n       (reset_n),
    .head_valid  (head_valid),
    .head        (head),
    .pop         (head_pop),
    .alloc_avail (alloc_avail),
    .alloc_index (alloc_index),
    .alloc_take  (alloc_take),
    .push        (tag_push),
    .push_op     (tag_op),
    .init_done   (init_done)
  );

  // POOL QUEUE
  logic     next_valid;
  pool_op_t next_op;
  logic     next_pop;

  wfvbc_bank_pool_queue u_pool_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (tag_push),
    .push_op    (tag_op),
    .next_valid (next_valid),
    .next_op    (next_op),
    .pop        (next_pop)
  );

  // POOL STAGE
  logic               walk_request;
  logic [INDEX_W-1:0] walk_index;
  logic               walk_has_work;
  logic               walk_grant;
  logic [INDEX_W-1:0] read_link;
  logic               read_link_valid;
  logic               walker_push;
  logic [INDEX_W-1:0] walker_push_index;
  logic               walker_full;
  logic               exhausted;
  logic               return_valid;
  logic [INDEX_W-1:0] return_index;
  logic               result_valid;
  bank_resp_t         result;

  wfvbc_bank_pool u_pool (
    .clk               (clk),
    .rst_n             (reset_n),
    .next_valid        (next_valid),
    .next_op           (next_op),
    .next_pop          (next_pop),
    .walk_request      (walk_request),
    .walk_index        (walk_index),
    .walk_has_work     (walk_has_work),
    .walk_grant        (walk_grant),
    .read_link         (read_link),
    .read_link_valid   (read_link_valid),
    .walker_push       (walker_push),
    .walker_push_index (walker_push_index),
    .walker_full       (walker_full),
    .exhausted         (exhausted),
    .return_valid      (return_valid),
    .return_index      (return_index),
    .result_valid      (result_valid),
    .result            (result)
  );

  // FREE WALKER
  logic               free_valid;
  logic [INDEX_W-1:0] free_index;

  wfvbc_bank_walker u_walker (
    .clk             (clk),
    .rst_n           (reset_n),
    .push_valid      (walker_push),
    .push_index      (walker_push_index),
    .full            (walker_full),
    .has_work        (walk_has_work),
    .read_request    (walk_request),
    .read_index      (walk_index),
    .read_grant      (walk_grant),
    .read_link       (read_link),
    .read_link_valid (read_link_valid),
    .free_valid      (free_valid),
    .free_index      (free_index)
  );

  // ALLOCATOR
  wfvbc_bank_alloc u_alloc (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .return_valid (return_valid),
    .return_index (return_index),
    .free_valid   (free_valid),
    .free_index   (free_index),
    .take         (alloc_take),
    .avail        (alloc_avail),
    .index        (alloc_index),
    .exhausted    (exhausted),
    .free_count   (free_count)
  );

  // RESPONSE REGISTER
  wfvbc_bank_response u_response (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result       (result),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data)
  );

endmodule
