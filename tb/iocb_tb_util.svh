// Run control, clocks and common helpers

  // flit and packet layouts, from bit 0 up as the interface lists them
  typedef struct packed {
    bit [39:0] address;
    bit [7:0] txnid;
    bit [3:0] opcode;
  } req_flit_t;

  typedef struct packed {
    bit [1:0] state;
    bit [7:0] txnid;
    bit [3:0] opcode;
  } rsp_flit_t;

  typedef struct packed {
    bit [7:0] tag;
    bit [31:0] enables;
    bit [255:0] data;
    bit [1:0] state;
    bit dataid;
    bit [7:0] txnid;
    bit [3:0] opcode;
  } dat_flit_t;

  typedef struct packed {
    bit [1:0] kind;
    bit [3:0] node;
    bit [7:0] address;
    bit [31:0] data;
  } ring_packet_t;

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period_ns = 0.909;
  real ring_period_ns = 5.0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 200000;
  // a run of several tests counts each one's watchdog from its own start and ends only after the last
  longint watchdog_base = 0;
  bit more_tests = 1'b0;
  int errors = 0;
  int max_errors = 20;
  bit garbage = 1'b0;
  bit trace_link = 1'b0;

  // generate clk from the period given on the command line
  initial begin
    real period;
    real high;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.909;
    end
    clk_period_ns = period;
    high = $floor(period * 500.0) / 1000.0;
    forever begin
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // Start ring_clk at an odd phase, so that its edges drift across clk's.
  initial begin
    #(1.3);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  // count edges since each reset rose
  int clk_release_edges = 0;
  bit clk_reset_seen = 1'b0;
  int ring_release_edges = 0;
  bit ring_reset_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      clk_release_edges <= 0;
      clk_reset_seen <= 1'b1;
    end else if (clk_release_edges < 1000) begin
      clk_release_edges <= clk_release_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_release_edges <= 0;
      ring_reset_seen <= 1'b1;
    end else if (ring_release_edges < 1000) begin
      ring_release_edges <= ring_release_edges + 1;
    end
  end

  // A port may transfer from the fourth edge after its reset rises. These are read at an edge,
  // where the counters still hold the edges before it.
  function automatic bit clk_up_now();
    return rst_n && clk_reset_seen && clk_release_edges >= 3;
  endfunction

  function automatic bit clk_up_next();
    return rst_n && clk_reset_seen && clk_release_edges >= 2;
  endfunction

  function automatic bit ring_up_now();
    return ring_rst_n && ring_reset_seen && ring_release_edges >= 3;
  endfunction

  function automatic bit ring_up_next();
    return ring_rst_n && ring_reset_seen && ring_release_edges >= 2;
  endfunction

  // pseudo-random numbers, seeded from the command line
  bit [63:0] prng_state = 64'h2545f4914f6cdd1d;

  function automatic int unsigned rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[31:0] ^ prng_state[63:32];
  endfunction

  function automatic int randint(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic bit [255:0] rand256();
    bit [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = rand32();
    end
    return value;
  endfunction

  // report
  function automatic void say(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  // report the first error of a kind and count the rest
  longint repeats[string];

  function automatic void fail_once(string kind, string message);
    if (!repeats.exists(kind)) begin
      repeats[kind] = 0;
      fail(message);
    end else begin
      repeats[kind]++;
    end
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.1f", name, value);
  endfunction

  task automatic end_run();
    if (more_tests) begin
      say($sformatf("%s: part done after %0d cycles, %0d errors so far", test_name, cycle, errors));
      return;
    end
    if (reset_faults_low + reset_faults_released + ring_reset_faults > 0) begin
      say($sformatf("reset window: %0d edges with a port active while rst_n was low (latest at edge %0d), %0d within three edges of its release, %0d in the ring reset window",
                    reset_faults_low, reset_fault_latest_low_edge, reset_faults_released, ring_reset_faults));
    end
    foreach (repeats[kind]) begin
      if (repeats[kind] > 0) begin
        say($sformatf("%0d more errors of the kind: %s", repeats[kind], kind));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("%s: no errors after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // stop a run that hangs
  always @(posedge clk) begin
    if (cycle - watchdog_base > watchdog_cycles) begin
      $display("ERROR at %0.3f ns: watchdog after %0d cycles in %s", $realtime, cycle, test_name);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask
