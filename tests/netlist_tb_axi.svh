// AXI4 master with its own copy of memory and tags

  bit [511:0] expected_mem [HOME_LINES];
  bit [63:0] expected_tags [HOME_LINES / 4];
  bit tagging = 1'b0;

  // R beats by ID, B responses in order
  localparam int BEATS = 64;
  bit [DATA_W-1:0] r_data [4][BEATS];
  bit [1:0] r_resp [4][BEATS];
  bit [7:0] r_user [4][BEATS];
  int r_head [4];
  int r_tail [4];
  bit [1:0] b_resp [BEATS];
  int b_head = 0;
  int b_tail = 0;
  bit ar_busy = 1'b0;
  longint reads_done = 0;
  longint writes_done = 0;

  initial begin
    for (int id = 0; id < 4; id++) begin
      r_head[id] = 0;
      r_tail[id] = 0;
    end
  end

  always @(negedge clk) begin
    #0.1;
    if (rst_n !== 1'b1) begin
      for (int id = 0; id < 4; id++) begin
        r_head[id] = 0;
        r_tail[id] = 0;
      end
      b_head = 0;
      b_tail = 0;
    end else if (axi_rvalid === 1'b1 && axi_rready) begin
      if (axi_rid > 3) begin
        fail($sformatf("R beat with ID %h, which no read used", axi_rid));
      end else begin
        r_data[axi_rid][r_tail[axi_rid] % BEATS] = axi_rdata;
        r_resp[axi_rid][r_tail[axi_rid] % BEATS] = axi_rresp;
        r_user[axi_rid][r_tail[axi_rid] % BEATS] = axi_ruser;
        r_tail[axi_rid]++;
      end
    end
    if (rst_n === 1'b1 && axi_bvalid === 1'b1 && axi_bready) begin
      b_resp[b_tail % BEATS] = axi_bresp;
      b_tail++;
    end
  end

  function automatic bit [7:0] expected_beat_tags(int line, int beat);
    bit [63:0] word;
    int granule;
    word = expected_tags[line / 4];
    granule = (line % 4) * 4 + beat * 2;
    return {word[4*(granule+1) +: 4], word[4*granule +: 4]};
  endfunction

  // Read one or two lines and check data, response and tags
  task automatic axi_read(int id, int line, int lines, bit check, bit [3:0] device_tag);
    int waited;
    int beats;
    beats = 2 * lines;
    wait (ar_busy == 1'b0);
    ar_busy = 1'b1;
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_arid = 8'(id);
    axi_araddr = 40'(line) << 6;
    axi_arlen = 8'(beats - 1);
    axi_aruser = {check, device_tag};
    #0.1;
    waited = 0;
    while (axi_arready !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      #0.1;
      waited++;
    end
    @(negedge clk);
    axi_arvalid = 1'b0;
    ar_busy = 1'b0;
    if (waited >= 2000) begin
      fail($sformatf("read of line %0d not accepted", line));
      return;
    end

    for (int beat = 0; beat < beats; beat++) begin
      int beat_line;
      bit [7:0] tags;
      bit [255:0] data;
      bit [1:0] resp;
      waited = 0;
      while (r_head[id] == r_tail[id] && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 3000) begin
        fail($sformatf("read of line %0d, ID %0d: beat %0d missing", line, id, beat));
        return;
      end
      beat_line = line + beat / 2;
      tags = tagging ? expected_beat_tags(beat_line, beat % 2) : 8'd0;
      data = expected_mem[beat_line][256*(beat%2) +: 256];
      resp = RESP_OKAY;
      if (tagging && check && (tags[3:0] != device_tag || tags[7:4] != device_tag)) begin
        resp = RESP_SLVERR;
        data = '0;
      end
      if (r_resp[id][r_head[id] % BEATS] !== resp || r_data[id][r_head[id] % BEATS] !== data ||
          r_user[id][r_head[id] % BEATS] !== tags) begin
        fail($sformatf("read of line %0d beat %0d: response %0d user %h data %h..., expected %0d %h %h...", line, beat,
                       r_resp[id][r_head[id] % BEATS], r_user[id][r_head[id] % BEATS], r_data[id][r_head[id] % BEATS][31:0],
                       resp, tags, data[31:0]));
      end
      r_head[id]++;
    end
    reads_done++;
  endtask

  // Write one line, whole or with some strobes clear, and wait for B
  task automatic axi_write(int line, bit partial, bit update, bit [511:0] data, bit [7:0] seed_user);
    int waited;
    bit [63:0] strobes;
    bit [15:0] new_tags;
    strobes = partial ? {mix({line, 32'h5}), mix({line, 32'h6})} : '1;
    new_tags = {seed_user, seed_user ^ 8'h5a};
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awid = 8'h10;
    axi_awaddr = 40'(line) << 6;
    axi_awlen = 8'd1;
    axi_awuser = {update, 1'b0, 4'd0};
    #0.1;
    waited = 0;
    while (axi_awready !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      #0.1;
      waited++;
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    for (int beat = 0; beat < 2; beat++) begin
      axi_wvalid = 1'b1;
      axi_wdata = data[256*beat +: 256];
      axi_wstrb = strobes[32*beat +: 32];
      axi_wlast = beat == 1;
      axi_wuser = new_tags[8*beat +: 8];
      #0.1;
      while (axi_wready !== 1'b1 && waited < 2000) begin
        @(negedge clk);
        #0.1;
        waited++;
      end
      @(negedge clk);
    end
    axi_wvalid = 1'b0;
    axi_wlast = 1'b0;
    if (waited >= 2000) begin
      fail($sformatf("write of line %0d not accepted", line));
      return;
    end

    while (b_head == b_tail && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000) begin
      fail($sformatf("write of line %0d: no B response", line));
      return;
    end
    if (b_resp[b_head % BEATS] !== RESP_OKAY) begin
      fail($sformatf("write of line %0d: B response %0d", line, b_resp[b_head % BEATS]));
    end
    b_head++;

    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (strobes[byte_index]) begin
        expected_mem[line][8*byte_index +: 8] = data[8*byte_index +: 8];
      end
    end
    if (tagging && update) begin
      expected_tags[line / 4][16*(line % 4) +: 16] = new_tags;
    end
    writes_done++;
  endtask

  function automatic bit [511:0] write_data(int line, int round);
    bit [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = mix({line, 16'(round), 16'(word)} ^ 64'hc0ffee);
    end
    return data;
  endfunction
