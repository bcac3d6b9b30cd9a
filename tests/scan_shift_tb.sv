// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef PARTITION
  localparam int CHAINS = 4;
  localparam int FIRST = 0;
`else
  localparam int CHAINS = 13;
  localparam int FIRST = 0;
`endif
  localparam int MAX_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks run at the shift period of 10 ns. Functional inputs are left open, since
  // every scan flop takes SI and every clock gate passes the clock while scan_en is high.
`ifdef PARTITION
  iocb_tag dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  iocb dut (
    .clk       (clk),
    .ring_clk  (clk),
    .rst_n     (rst_n),
    .ring_rst_n(rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #5 clk = ~clk;

  int expected_length [CHAINS];
  int longest;
  int cycles;
  bit sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int failures;

  // Find the delay at which a chain returns what it was sent, as twice the delay plus the polarity
  function automatic int find_delay(int chain);
    int found;
    found = -1;
    for (int delay = 1; delay < cycles - 64 && found < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ polarity[0]);
        end
        if (match) begin
          found = 2 * delay + polarity;
        end
      end
    end
    return found;
  endfunction

  initial begin
    int seed;
    int given;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain + FIRST), given)) begin
        $display("scan shift: FAIL no length given for chain %0d", chain + FIRST);
        $finish;
      end
      expected_length[chain] = given;
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: FAIL chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Enter shift with the clamps held open
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (2) @(negedge clk);

    // Shift a pattern through every chain
    // It starts 0011 so that both transitions pass each flop, then turns random.
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = cycle < 4 ? cycle[1] : 1'($random(seed));
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clk);
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d cycles", cycle + 1);
      end
    end

    // Compare each chain's output with its input, one flop's inversion per stage
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      int wrong;
      int unknown;
      length = expected_length[chain];
      inverted = length % 2 == 1;
      wrong = 0;
      unknown = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
          wrong++;
        end
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end
      end
      if (wrong == 0 && inverted) begin
        $display("scan shift: chain %2d passed, %0d flops, %0d bits compared, inverted", chain + FIRST, length,
                 cycles - length);
      end else if (wrong == 0) begin
        $display("scan shift: chain %2d passed, %0d flops, %0d bits compared, not inverted", chain + FIRST, length,
                 cycles - length);
      end else begin
        int found;
        found = find_delay(chain);
        failures++;
        if (found < 0) begin
          $display("scan shift: FAIL chain %2d, %0d of %0d bits wrong (%0d unknown), no delay returns the pattern",
                   chain + FIRST, wrong, cycles - length, unknown);
        end else begin
          $display("scan shift: FAIL chain %2d returns the pattern after %0d cycles with inversion %0d, expected %0d cycles with inversion %0d",
                   chain + FIRST, found / 2, found % 2, length, inverted);
        end
      end
    end
    if (failures == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
