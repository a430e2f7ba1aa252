// Shifts a random stream through every scan chain of the bank netlist and checks it at scan_out.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 6;
  localparam int EXTRA = 128;                    // stream bits beyond the longest chain

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  string             lengths;
  int                length [CHAINS];
  int                longest = 0;
  int                errors = 0;
  int                checked = 0;
  bit                stream [CHAINS][$];

  always #5 clk = ~clk;                          // 100 MHz shift clock

  wfvbc_bank dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .req_valid  (1'b0),
    .req_data   ('0),
    .resp_valid (),
    .resp_data  (),
    .init_done  (),
    .free_count (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Each SDFH stage has only QN, so a chain of odd length returns the stream
  // inverted.
  function automatic bit expected (int chain, int cycle);
    return stream[chain][cycle - length[chain]] ^ bit'(length[chain] % 2);
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths) ||
        $sscanf(lengths, "%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3], length[4],
                length[5]) != CHAINS) begin
      $display("SCAN SHIFT FAIL: +lengths= must give %0d chain lengths", CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: chain %0d has no flops", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== expected(chain, cycle)) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected(chain, cycle));
          end
        end
        stream[chain].push_back(bit'($urandom));
        scan_in[chain] = stream[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], longest + EXTRA - length[chain]);
    if (errors == 0 && checked > 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
