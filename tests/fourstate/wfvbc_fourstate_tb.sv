// Reset from an unknown state: every flop starts X and the outputs must be known once reset has acted.
`timescale 1ns/1ps

module wfvbc_fourstate_tb;
  import wfvbc_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;           // minimum length of either reset
  localparam int TOP_RESET_EDGE = 3;         // two synchronizer stages, then the register
  localparam int BANK_RESET_EDGE = 5;        // plus the top's bank reset register and the bank's own
  localparam int RING_RESET_EDGE = 4;         // the edge after the reset acts: the flit of the third may complete a packet
  localparam int DMA_KNOWN_EDGE = 3;         // dma_wd_in is known from the start
  localparam int INIT_LIMIT = 140;           // req_ready after rst_n rises
  localparam int REQUESTS = 8;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [REQ_W-1:0] req_data = '0;
  logic resp_ready = 1'b1;
  logic [DMA_W-1:0] dma_wd_in = '0;
  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic req_ready;
  logic resp_valid;
  logic [RESP_W-1:0] resp_data;
  logic [DMA_W-1:0] dma_wd_out;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  wfvbc dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // CHECKS
  int clk_edges = 0;
  int ring_edges = 0;
  int failures = 0;
  int samples = 0;
  int responses = 0;
  int ready_edge = -1;
  int release_edge = -1;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  task automatic expect_known(string name, logic [DMA_W-1:0] value, int width);
    logic [DMA_W-1:0] mask;
    mask = (width == DMA_W) ? '1 : ((DMA_W'(1) << width) - 1);
    samples++;
    if ($isunknown(value & mask)) begin
      failures++;
      if (failures <= 20)
        $display("FAIL  %-16s unknown at %0.3f ns: %0h", name, $realtime, value & mask);
    end
  endtask

  // Outputs are sampled at the falling edge, half a cycle after they were launched.
  always @(negedge clk) begin
    if (clk_edges >= TOP_RESET_EDGE) begin
      expect_known("req_ready", req_ready, 1);
      expect_known("resp_valid", resp_valid, 1);
      if (resp_valid !== 1'b0)
        expect_known("resp_data", resp_data, RESP_W);
      expect_known("scan_out", scan_out, SCAN_CHAINS);
    end
    if (clk_edges >= BANK_RESET_EDGE) begin
      expect_known("u_bank0.init_done", dut.u_bank0.init_done, 1);
      expect_known("u_bank1.init_done", dut.u_bank1.init_done, 1);
      expect_known("u_bank2.init_done", dut.u_bank2.init_done, 1);
      expect_known("u_bank3.init_done", dut.u_bank3.init_done, 1);
    end
    if (clk_edges >= DMA_KNOWN_EDGE)
      expect_known("dma_wd_out", dma_wd_out, DMA_W);
    if (req_ready === 1'b1 && ready_edge < 0)
      ready_edge = clk_edges;
    if (resp_valid === 1'b1 && resp_ready)
      responses++;
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= RING_RESET_EDGE) begin
      expect_known("ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid !== 1'b0)
        expect_known("ring_out_data", ring_out_data, RING_W);
    end
  end

  // STIMULUS
  // Inputs change at the falling edge, away from the sampling edge.
  always @(negedge clk) dma_wd_in <= {18{$urandom}};

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    release_edge = clk_edges;

    wait (req_ready === 1'b1 || clk_edges > release_edge + INIT_LIMIT + 10);
    if (req_ready !== 1'b1) begin
      $display("FAIL  req_ready did not rise within %0d cycles of reset", INIT_LIMIT + 10);
      failures++;
    end

    // A few lookups with every field known, spread over the banks by their extents.
    for (int request = 0; request < REQUESTS; request++) begin
      @(negedge clk);
      req_valid = 1'b1;
      req_data = '0;
      req_data[REQ_OP_LSB +: OP_W] = OP_LOOKUP;
      req_data[REQ_TAG_LSB +: TAG_W] = TAG_W'(request);
      req_data[REQ_EXTENT_LSB +: EXTENT_W] = EXTENT_W'(request * 7919);
      do @(posedge clk); while (req_ready !== 1'b1);
    end
    @(negedge clk) req_valid = 1'b0;

    while (clk_edges < RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (responses != REQUESTS) begin
      $display("FAIL  %0d responses to %0d requests", responses, REQUESTS);
      failures++;
    end
    $display("req_ready rose %0d cycles after rst_n rose, %0d responses, %0d samples", ready_edge - release_edge,
             responses, samples);
    $display("FOURSTATE %s: %0d unknown samples", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
