// Register ring master, registers, tag power sequence and BIST

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_TAG_CTRL = 8'h01;
  localparam bit [7:0] REG_TAG_STATUS = 8'h02;
  localparam bit [7:0] REG_BIST_CTRL = 8'h03;
  localparam bit [7:0] REG_BIST_STATUS = 8'h04;
  localparam bit [7:0] REG_READ_LINES = 8'h05;
  localparam bit [7:0] REG_WRITE_LINES = 8'h06;
  localparam bit [7:0] REG_CHECK_FAILS = 8'h07;

  localparam bit [31:0] CTRL_CLOCK_ON = 32'h1;
  localparam bit [31:0] CTRL_RESET = 32'h2;
  localparam bit [31:0] CTRL_CLAMP_OPEN = 32'h4;
  localparam bit [31:0] CTRL_ENABLE = 32'h8;

  localparam bit [31:0] STATUS_CLAMPS_CLOSED = 32'h01;
  localparam bit [31:0] STATUS_DIR_INIT_DONE = 32'h02;
  localparam bit [31:0] STATUS_TAG_IDLE = 32'h04;
  localparam bit [31:0] STATUS_FLUSH_BUSY = 32'h08;
  localparam bit [31:0] STATUS_TAGGING = 32'h10;
  localparam bit [31:0] STATUS_SNOOP_ALWAYS_ON = 32'h20;

  localparam bit [1:0] KIND_READ = 2'd0;
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam bit [1:0] KIND_WRITE_RESPONSE = 2'd3;

  // one register access at a time, among packets for other nodes
  ring_packet_t ring_access;
  int ring_access_state = 0;
  int ring_access_result = 0;
  bit [31:0] ring_access_data = '0;
  longint ring_access_accepted = 0;
  longint ring_access_answered = 0;
  bit ring_presenting_access = 1'b0;
  bit ring_drop_watch = 1'b0;
  int ring_drop_edges = 0;
  longint ring_late_responses = 0;
  ring_packet_t ring_dropped;
  ring_packet_t ring_forward_expect[$];
  int ring_forward_pct = 0;
  int ring_stall_pct = 0;
  int ring_gap_pct = 0;
  longint ring_forwarded = 0;

  function automatic ring_packet_t ring_other_packet();
    ring_packet_t packet;
    packet.kind = 2'(randint(0, 3));
    packet.node = 4'(randint(0, 14));
    if (packet.node >= ring_in_node) begin
      packet.node = packet.node + 4'd1;
    end
    packet.address = 8'(rand32());
    packet.data = rand32();
    // A response addressed to this node is forwarded too; keep it apart from register addresses.
    if (ring_access_state == 0 && chance(20)) begin
      packet.kind = chance(50) ? KIND_READ_RESPONSE : KIND_WRITE_RESPONSE;
      packet.node = ring_in_node;
      packet.address = 8'hf0 | 8'(randint(0, 15));
    end
    return packet;
  endfunction

  function automatic void ring_take(ring_packet_t packet);
    if (ring_forward_expect.size() > 0 && packet == ring_forward_expect[0]) begin
      void'(ring_forward_expect.pop_front());
      ring_forwarded++;
      return;
    end
    if (ring_access_state == 2 && packet.node == ring_in_node && packet.address == ring_access.address &&
        packet.kind == (ring_access.kind == KIND_WRITE ? KIND_WRITE_RESPONSE : KIND_READ_RESPONSE)) begin
      if (ring_access.kind == KIND_WRITE && packet.data != ring_access.data) begin
        fail($sformatf("write response of register %02h carries %08h, not the written %08h", packet.address, packet.data, ring_access.data));
      end
      ring_access_data = packet.data;
      ring_access_answered = cycle;
      ring_access_result = 1;
      ring_access_state = 0;
      ring_drop_watch = 1'b0;
      return;
    end
    // A response may still leave within eight ring_clk edges of rst_n falling, the time that the
    // reset takes to reach the ring side of the handshake.
    if (ring_drop_watch && packet.node == ring_in_node && packet.address == ring_dropped.address && packet.kind >= KIND_READ_RESPONSE) begin
      if (ring_drop_edges > 8) begin
        fail_once("response to a dropped register access",
                  $sformatf("response to register access %02h %0d ring_clk edges after rst_n fell, which drops it", packet.address, ring_drop_edges));
      end else begin
        ring_late_responses++;
      end
      ring_drop_watch = 1'b0;
      return;
    end
    fail($sformatf("unexpected ring packet kind %0d node %0d address %02h data %08h (%0d forwarded packets expected)",
                   packet.kind, packet.node, packet.address, packet.data, ring_forward_expect.size()));
  endfunction

  always @(posedge ring_clk) begin
    if (garbage) begin
      ring_in_valid <= 1'(rand32());
      ring_in_data <= {14'(rand32()), rand32()};
      ring_out_ready <= 1'(rand32());
    end else if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_out_ready <= 1'b0;
      ring_forward_expect.delete();
      ring_presenting_access = 1'b0;
      if (ring_access_state != 0) begin
        ring_access_state = 0;
        ring_access_result = 2;
      end
    end else begin
      bit taken;
      taken = ring_up_now() && ring_in_valid && ring_in_ready;
      if (taken) begin
        if (ring_presenting_access) begin
          ring_access_state = 2;
          ring_access_accepted = cycle;
        end else begin
          ring_forward_expect.push_back(ring_in_data);
        end
      end
      ring_drop_edges++;
      if (ring_up_now() && ring_out_valid && ring_out_ready) begin
        ring_take(ring_out_data);
      end
      if (ring_in_valid && !taken) begin
        ring_in_valid <= 1'b1;
      end else if (ring_up_next() && ring_access_state == 1 && !chance(ring_gap_pct)) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_access;
        ring_presenting_access = 1'b1;
      end else if (ring_up_next() && chance(ring_forward_pct)) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_other_packet();
        ring_presenting_access = 1'b0;
      end else begin
        ring_in_valid <= 1'b0;
        ring_presenting_access = 1'b0;
      end
      ring_out_ready <= ring_up_next() && !chance(ring_stall_pct);
    end
  end

  // a reset of the clk side drops the register access in flight
  function automatic void ring_drop_access();
    if (ring_access_state == 2) begin
      ring_dropped = ring_access;
      ring_drop_watch = 1'b1;
      ring_drop_edges = 0;
      ring_access_state = 0;
      ring_access_result = 2;
    end
  endfunction

  // start an access and return at once
  task automatic ring_start(bit write, bit [7:0] address, bit [31:0] data);
    int waited;
    waited = 0;
    while (ring_access_state != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    ring_access.kind = write ? KIND_WRITE : KIND_READ;
    ring_access.node = ring_in_node;
    ring_access.address = address;
    ring_access.data = write ? data : 32'd0;
    ring_access_result = 0;
    ring_access_state = 1;
  endtask

  task automatic ring_finish(output bit [31:0] data, output bit ok);
    int waited;
    waited = 0;
    while (ring_access_result == 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    ok = ring_access_result == 1;
    data = ring_access_data;
    if (ring_access_result == 0) begin
      fail($sformatf("register access to %02h not answered in %0d cycles", ring_access.address, waited));
      ring_access_state = 0;
    end
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] answer;
    bit ok;
    ring_start(1'b1, address, data);
    ring_finish(answer, ok);
    if (!ok) begin
      fail($sformatf("register write to %02h dropped", address));
    end
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    bit ok;
    ring_start(1'b0, address, 32'd0);
    ring_finish(data, ok);
    if (!ok) begin
      fail($sformatf("register read of %02h dropped", address));
    end
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  task automatic reg_poll(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, int limit, string what);
    bit [31:0] data;
    int polls;
    polls = 0;
    reg_read(address, data);
    while ((data & mask) != expected && polls < limit) begin
      wait_cycles(40);
      reg_read(address, data);
      polls++;
    end
    if ((data & mask) != expected) begin
      fail($sformatf("%s: register %02h still reads %08h after %0d polls", what, address, data, polls));
    end
  endtask

  // change test_mode mid-cycle, clear of both clock edges
  task automatic set_test_mode(bit value);
    @(posedge clk);
    #(clk_period_ns * 0.5);
    away_from_edges();
    test_mode = value;
  endtask

  // tag power sequence
  bit tag_domain_open = 1'b0;

  task automatic tag_power_on();
    bit plain;
    plain = gen_plain;
    quiesce_tag_writes();
    say("tag power on: clock with reset held");
    reg_expect(REG_TAG_CTRL, 32'hf, CTRL_RESET, "tag domain off before power on");
    reg_expect(REG_TAG_STATUS, STATUS_CLAMPS_CLOSED | STATUS_TAGGING | STATUS_SNOOP_ALWAYS_ON,
               STATUS_CLAMPS_CLOSED | STATUS_SNOOP_ALWAYS_ON, "tag domain off before power on");
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_RESET);
    wait_cycles(16);
    say("tag power on: open clamps, release reset");
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_RESET | CTRL_CLAMP_OPEN);
    tag_domain_open = 1'b1;
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_CLAMP_OPEN);
    reg_poll(REG_TAG_STATUS, STATUS_DIR_INIT_DONE, STATUS_DIR_INIT_DONE, 40, "directory initialisation");
    reg_expect(REG_TAG_STATUS, STATUS_CLAMPS_CLOSED | STATUS_TAGGING, 32'd0, "clamps open before tagging");
    say("tag power on: enable tagging");
    mark_in_flight_either();
    bench_tag_mode = TAGS_EITHER;
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_CLAMP_OPEN | CTRL_ENABLE);
    bench_tag_mode = TAGS_ON;
    reg_poll(REG_TAG_STATUS, STATUS_TAGGING | STATUS_SNOOP_ALWAYS_ON, STATUS_TAGGING, 40, "tagging on");
    gen_plain = plain;
  endtask

  // Writes that check or update tags finish first, because the bench could not tell which
  // side of TAG_ENABLE their lines fall on.
  task automatic quiesce_tag_writes();
    int waited;
    bit busy;
    gen_plain = 1'b1;
    waited = 0;
    do begin
      busy = 1'b0;
      foreach (aw_pending[index]) begin
        busy |= aw_pending[index].user[5:4] != 2'b00;
      end
      foreach (b_expected[index]) begin
        busy |= b_expected[index].user[5:4] != 2'b00 && b_expected[index].mode == TAGS_ON;
      end
      if (busy) begin
        @(posedge clk);
        waited++;
      end
    end while (busy && waited < 20000);
    if (busy) begin
      fail("tagged writes did not finish before tagging was disabled");
    end
  endtask

  task automatic tag_power_off();
    bit plain;
    plain = gen_plain;
    quiesce_tag_writes();
    say("tag power off: disable tagging");
    mark_in_flight_either();
    bench_tag_mode = TAGS_EITHER;
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_CLAMP_OPEN);
    bench_tag_mode = TAGS_OFF;
    say("tag power off: request the close");
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON);
    reg_poll(REG_TAG_STATUS, STATUS_CLAMPS_CLOSED, STATUS_CLAMPS_CLOSED, 400, "clamps closing");
    reg_expect(REG_TAG_STATUS, STATUS_TAGGING | STATUS_SNOOP_ALWAYS_ON, STATUS_SNOOP_ALWAYS_ON, "snoops on the always-on responder");
    say("tag power off: stop the clock, hold reset");
    reg_write(REG_TAG_CTRL, CTRL_RESET);
    tag_domain_open = 1'b0;
    gen_plain = plain;
  endtask

  // run BIST on the selected memories and compare the fail flags
  task automatic bist_run(bit [10:0] select, bit [10:0] expected_fails);
    bit [31:0] status;
    bit [31:0] control;
    say($sformatf("BIST on memories %03h", select));
    reg_write(REG_BIST_CTRL, 32'h10000 | 32'(select));
    reg_read(REG_BIST_CTRL, control);
    if (control[16]) begin
      fail("BIST_CTRL.START reads 1");
    end
    if (control[10:0] != select) begin
      fail($sformatf("BIST_CTRL reads memory select %03h, written %03h", control[10:0], select));
    end
    reg_expect(REG_BIST_STATUS, 32'h30000, 32'h10000, "BIST busy after START");
    reg_poll(REG_BIST_STATUS, 32'h30000, 32'h20000, 2000, "BIST done");
    reg_read(REG_BIST_STATUS, status);
    if (status[10:0] != expected_fails) begin
      fail($sformatf("BIST of memories %03h reports fails %03h, expected %03h", select, status[10:0], expected_fails));
    end
  endtask
