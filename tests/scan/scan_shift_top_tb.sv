// Shifts a random stream through every scan chain of the top netlist, the banks' chains included, and checks it at scan_out.
`timescale 1ns / 1ps
module scan_shift_top_tb;

  localparam int CHAINS = 32;
  localparam int EXTRA = 128;                    // stream bits beyond the longest chain

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] on_ring_clk;                // chains shifted by ring_clk
  logic [CHAINS-1:0] main_in = '0;
  logic [CHAINS-1:0] ring_in = '0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  string             lengths;
  int                length [CHAINS];
  int                checked [CHAINS];
  int                errors [CHAINS];
  bit                stream [CHAINS][$];

  // The two periods differ so that a chain on the wrong clock loses step.
  always #5 clk = ~clk;
  always #7 ring_clk = ~ring_clk;

  assign scan_in = (main_in & ~on_ring_clk) | (ring_in & on_ring_clk);

  wfvbc dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_data       ('0),
    .resp_valid     (),
    .resp_ready     (1'b0),
    .resp_data      (),
    .dma_wd_in      ('0),
    .dma_wd_out     (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Each SDFH stage has only QN, so a chain of odd length returns the stream
  // inverted.
  function automatic bit expected (int chain, int cycle);
    return stream[chain][cycle - length[chain]] ^ bit'(length[chain] % 2);
  endfunction

  task automatic shift (bit ring);
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++)
      if (on_ring_clk[chain] == ring && length[chain] > longest)
        longest = length[chain];

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring_clk[chain] != ring)
          continue;
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== expected(chain, cycle)) begin
            if (errors[chain] == 0)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected(chain, cycle));
            errors[chain]++;
          end
        end
        stream[chain].push_back(bit'($urandom));
        if (ring)
          ring_in[chain] = stream[chain][cycle];
        else
          main_in[chain] = stream[chain][cycle];
      end
    end
  endtask

  initial begin
    int    count = 0;
    int    start = 0;
    int    total_checked = 0;
    int    total_errors = 0;
    string failing = "";

    // ARGUMENTS
    if (!$value$plusargs("lengths=%s", lengths) || !$value$plusargs("ring_chains=%h", on_ring_clk)) begin
      $display("SCAN SHIFT FAIL: +lengths= and +ring_chains= are required");
      $finish;
    end
    for (int i = 0; i <= lengths.len(); i++)
      if (i == lengths.len() || lengths[i] == ",") begin
        if (count < CHAINS)
          length[count] = lengths.substr(start, i - 1).atoi();
        count++;
        start = i + 1;
      end
    if (count != CHAINS) begin
      $display("SCAN SHIFT FAIL: +lengths= gives %0d chain lengths, not %0d", count, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: chain %0d has no flops", chain);
        $finish;
      end

    // SHIFT
    fork
      shift(1'b0);
      shift(1'b1);
    join

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name = on_ring_clk[chain] ? "ring_clk" : "clk";

      $display("chain %0d: %0d flops on %s, %0d bits checked, %0d wrong", chain, length[chain], clock_name,
               checked[chain], errors[chain]);
      total_checked += checked[chain];
      total_errors += errors[chain];
      if (errors[chain] != 0 || checked[chain] == 0)
        failing = $sformatf("%s %0d", failing, chain);
    end
    if (failing == "")
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong, chains%s", total_errors, total_checked, failing);
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
