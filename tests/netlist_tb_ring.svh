// Ring master and tag power sequence

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_TAG_CTRL = 8'h01;
  localparam bit [7:0] REG_TAG_STATUS = 8'h02;
  localparam bit [7:0] REG_BIST_CTRL = 8'h03;
  localparam bit [7:0] REG_BIST_STATUS = 8'h04;

  localparam bit [31:0] CTRL_CLOCK_ON = 32'h1;
  localparam bit [31:0] CTRL_RESET = 32'h2;
  localparam bit [31:0] CTRL_CLAMP_OPEN = 32'h4;
  localparam bit [31:0] CTRL_ENABLE = 32'h8;

  localparam bit [31:0] STATUS_CLAMPS_CLOSED = 32'h01;
  localparam bit [31:0] STATUS_DIR_INIT_DONE = 32'h02;
  localparam bit [31:0] STATUS_TAGGING = 32'h10;
  localparam bit [31:0] STATUS_SNOOP_ALWAYS_ON = 32'h20;

  // Send one request packet and wait for its response, on ring_clk
  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] answer);
    int waited;
    bit done;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write ? 2'd1 : 2'd0, ring_in_node, address, data};
    #0.1;
    waited = 0;
    while (ring_in_ready !== 1'b1 && waited < 1000) begin
      @(negedge ring_clk);
      #0.1;
      waited++;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    done = 1'b0;
    answer = '0;
    while (!done && waited < 2000) begin
      #0.1;
      if (ring_out_valid === 1'b1 && ring_out_data[43:40] == ring_in_node && ring_out_data[39:32] == address) begin
        answer = ring_out_data[31:0];
        done = 1'b1;
      end
      @(negedge ring_clk);
      waited++;
    end
    if (!done) begin
      fail($sformatf("ring access to register %02h not answered", address));
    end
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] answer;
    ring_access(1'b1, address, data, answer);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    ring_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  task automatic reg_poll(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, int limit, string what);
    bit [31:0] data;
    int polls;
    polls = 0;
    reg_read(address, data);
    while ((data & mask) !== expected && polls < limit) begin
      wait_cycles(40);
      reg_read(address, data);
      polls++;
    end
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: register %02h still reads %08h after %0d polls", what, address, data, polls));
    end
  endtask

  // Turn the tag domain on, in the steps of the IOCB interface
  task automatic tag_power_on();
    $display("netlist: tag power on at cycle %0d", cycle);
    reg_expect(REG_TAG_STATUS, STATUS_CLAMPS_CLOSED, STATUS_CLAMPS_CLOSED, "clamps closed before power on");
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_RESET);
    wait_cycles(16);
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_RESET | CTRL_CLAMP_OPEN);
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_CLAMP_OPEN);
    reg_poll(REG_TAG_STATUS, STATUS_DIR_INIT_DONE, STATUS_DIR_INIT_DONE, 40, "directory initialisation");
    reg_expect(REG_TAG_STATUS, STATUS_CLAMPS_CLOSED, 32'd0, "clamps open");
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_CLAMP_OPEN | CTRL_ENABLE);
    reg_poll(REG_TAG_STATUS, STATUS_TAGGING | STATUS_SNOOP_ALWAYS_ON, STATUS_TAGGING, 40, "tagging on");
    $display("netlist: tagging on at cycle %0d", cycle);
  endtask

  // Turn it off again
  task automatic tag_power_off();
    $display("netlist: tag power off at cycle %0d", cycle);
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON | CTRL_CLAMP_OPEN);
    reg_write(REG_TAG_CTRL, CTRL_CLOCK_ON);
    reg_poll(REG_TAG_STATUS, STATUS_CLAMPS_CLOSED, STATUS_CLAMPS_CLOSED, 400, "clamps closing");
    reg_expect(REG_TAG_STATUS, STATUS_TAGGING | STATUS_SNOOP_ALWAYS_ON, STATUS_SNOOP_ALWAYS_ON, "snoops on the always-on responder");
    reg_write(REG_TAG_CTRL, CTRL_RESET);
    $display("netlist: tag domain isolated at cycle %0d", cycle);
  endtask
