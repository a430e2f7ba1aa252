// Top level of the extent-map cache: request spine, four banks, register ring node and pass-through bus.
module wfvbc
  import wfvbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_W-1:0]       req_data,
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [RESP_W-1:0]      resp_data,
  input  logic [DMA_W-1:0]       dma_wd_in,
  output logic [DMA_W-1:0]       dma_wd_out,
  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic             main_rst_n;
  logic             ring_reset_n;
  logic [BANKS-1:0] bank_rst_n;

  wfvbc_sync u_main_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (main_rst_n)
  );

  wfvbc_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  // One register per bank so that each partition gets its own reset driver.
  always_ff @(posedge clk) begin
    bank_rst_n <= {BANKS{main_rst_n}};
  end

  // REQUEST PORT
  logic             head_valid;
  logic [REQ_W-1:0] head_data;
  logic             head_ready;
  logic [BANKS-1:0] init_done;

  wfvbc_skid_buffer #(
    .WIDTH (REQ_W)
  ) u_skid_buffer (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .enable    (&init_done),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   (req_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  // DISPATCH
  logic [BANKS-1:0]      bank_req_valid;
  logic [BANK_REQ_W-1:0] bank_req_data;
  logic [BANKS-1:0]      fifo_pop;

  wfvbc_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_ready     (head_ready),
    .credit_return  (fifo_pop),
    .bank_req_valid (bank_req_valid),
    .bank_req_data  (bank_req_data)
  );

  // BANKS
  logic [BANKS-1:0]        bank_resp_valid;
  logic [BANK_RESP_W-1:0]  bank_resp_data [BANKS];
  logic [FREE_COUNT_W-1:0] free_count [BANKS];

  wfvbc_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .req_valid  (bank_req_valid[0]),
    .req_data   (bank_req_data),
    .resp_valid (bank_resp_valid[0]),
    .resp_data  (bank_resp_data[0]),
    .init_done  (init_done[0]),
    .free_count (free_count[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:0]),
    .scan_out   (scan_out[5:0])
  );

  wfvbc_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .req_valid  (bank_req_valid[1]),
    .req_data   (bank_req_data),
    .resp_valid (bank_resp_valid[1]),
    .resp_data  (bank_resp_data[1]),
    .init_done  (init_done[1]),
    .free_count (free_count[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:6]),
    .scan_out   (scan_out[11:6])
  );

  wfvbc_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .req_valid  (bank_req_valid[2]),
    .req_data   (bank_req_data),
    .resp_valid (bank_resp_valid[2]),
    .resp_data  (bank_resp_data[2]),
    .init_done  (init_done[2]),
    .free_count (free_count[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:12]),
    .scan_out   (scan_out[17:12])
  );

  wfvbc_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .req_valid  (bank_req_valid[3]),
    .req_data   (bank_req_data),
    .resp_valid (bank_resp_valid[3]),
    .resp_data  (bank_resp_data[3]),
    .init_done  (init_done[3]),
    .free_count (free_count[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:18]),
    .scan_out   (scan_out[23:18])
  );

  // TOP-LEVEL SCAN, CHAINS STITCHED IN THE LAYOUT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // RESPONSE FIFOS
  logic [BANKS-1:0]     fifo_nonempty;
  logic [BANK_RESP_W:0] fifo_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_fifo
    logic [STATUS_W-1:0] status;
    logic                has_version;

    // MISS, FULL and ERROR carry no version, so their bank number is zeroed as well.
    assign status = bank_resp_data[b][RESP_STATUS_LSB +: STATUS_W];
    assign has_version = (status != ST_MISS) && (status != ST_FULL) && (status != ST_ERROR);

    wfvbc_response_fifo #(
      .DEPTH (IN_FLIGHT),
      .WIDTH (BANK_RESP_W + 1)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (main_rst_n),
      .scan_en   (scan_en),
      .push      (bank_resp_valid[b]),
      .push_data ({has_version, bank_resp_data[b]}),
      .pop       (fifo_pop[b]),
      .nonempty  (fifo_nonempty[b]),
      .head_data (fifo_data[b])
    );
  end

  // RESPONSE PORT
  wfvbc_response_merge u_response_merge (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .fifo_nonempty (fifo_nonempty),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data)
  );

  // PASS-THROUGH BUS
  wfvbc_passthrough u_passthrough (
    .clk      (clk),
    .data_in  (dma_wd_in),
    .data_out (dma_wd_out)
  );

  // REGISTER RING NODE
  logic                      access_start;
  logic                      access_write;
  logic [RING_ADDRESS_W-1:0] access_address;
  logic                      access_data_lsb;
  logic                      answer_valid;
  logic [RING_STATUS_W-1:0]  answer_status;
  logic [RING_W-1:0]         answer_data;

  wfvbc_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data_lsb (access_data_lsb),
    .answer_valid    (answer_valid),
    .answer_status   (answer_status),
    .answer_data     (answer_data)
  );

  // RING BRIDGE
  logic                     bridge_request;
  logic                     bridge_acknowledge;
  logic [RING_STATUS_W-1:0] main_status;
  logic [RING_W-1:0]        main_data;
  logic                     register_access;
  logic [RING_W-1:0]        register_data;
  logic                     bad_address;

  wfvbc_bridge_ring u_bridge_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .start         (access_start),
    .request       (bridge_request),
    .acknowledge   (bridge_acknowledge),
    .main_status   (main_status),
    .main_data     (main_data),
    .answer_valid  (answer_valid),
    .answer_status (answer_status),
    .answer_data   (answer_data)
  );

  wfvbc_bridge_main u_bridge_main (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .request       (bridge_request),
    .acknowledge   (bridge_acknowledge),
    .access        (register_access),
    .access_write  (access_write),
    .bad_address   (bad_address),
    .read_data     (register_data),
    .answer_status (main_status),
    .answer_data   (main_data)
  );

  // REGISTERS
  wfvbc_registers u_registers (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .resp_valid      (resp_valid),
    .resp_ready      (resp_ready),
    .resp_status     (resp_data[RESP_STATUS_LSB +: STATUS_W]),
    .init_done       (init_done),
    .free_count      (free_count),
    .access          (register_access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data_lsb (access_data_lsb),
    .read_data       (register_data),
    .bad_address     (bad_address)
  );

endmodule
