// IOCB reference model
package iocb_ref_pkg;

  typedef bit [33:0] line_t;
  typedef bit [31:0] block_t;

  typedef struct packed {
    bit [511:0] data;
    bit [15:0] tags;
  } line_state_t;

  // tagging state of a burst, as far as the requester can know it
  typedef enum bit [1:0] {
    TAGS_OFF = 2'd0,
    TAGS_ON = 2'd1,
    TAGS_EITHER = 2'd2
  } tag_mode_t;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // mix a key into 32 bits
  function automatic bit [31:0] mix(bit [63:0] key);
    bit [63:0] x;
    x = key ^ 64'h9e3779b97f4a7c15;
    x = x ^ (x >> 30);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d049bb133111eb;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  // memory contents before any write
  function automatic bit [511:0] initial_data(line_t line);
    bit [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = mix({26'd0, line, word[3:0]});
    end
    return data;
  endfunction

  function automatic bit [3:0] initial_tag(block_t block);
    bit [31:0] hash;
    hash = mix({32'h7a6c0000, block});
    return hash[3:0];
  endfunction

  function automatic bit [63:0] initial_tag_word(block_t block);
    return {16{initial_tag(block)}};
  endfunction

  function automatic block_t block_of(line_t line);
    return line[33:2];
  endfunction

  function automatic line_t line_of(bit [39:0] address);
    return address[39:6];
  endfunction

  // tags of one line within the word of its block
  function automatic bit [15:0] line_tags(bit [63:0] word, line_t line);
    return word[16*line[1:0] +: 16];
  endfunction

  function automatic bit [63:0] put_line_tags(bit [63:0] word, line_t line, bit [15:0] tags);
    bit [63:0] result;
    result = word;
    result[16*line[1:0] +: 16] = tags;
    return result;
  endfunction

  // served bursts: INCR, 32-byte beats, aligned, at most 16 beats, inside 4 KB
  function automatic bit burst_error(bit [39:0] address, bit [7:0] len, bit [2:0] size, bit [1:0] burst);
    int last_byte;
    last_byte = int'(address[11:0]) + (int'(len) + 1) * 32;
    return burst != 2'd1 || size != 3'd5 || address[4:0] != 5'd0 || len > 8'd15 || last_byte > 4096;
  endfunction

  // expected R beat of one line state
  function automatic void predict_beat(line_state_t state, bit beat, bit with_tags, bit check, bit [3:0] device_tag,
                                       output bit [255:0] data, output bit [7:0] user, output bit [1:0] resp);
    bit [7:0] tags;
    tags = state.tags[8*beat +: 8];
    data = state.data[256*beat +: 256];
    user = 8'd0;
    resp = RESP_OKAY;
    if (with_tags) begin
      user = tags;
      if (check && (tags[3:0] != device_tag || tags[7:4] != device_tag)) begin
        data = '0;
        resp = RESP_SLVERR;
      end
    end
  endfunction

  // a line fails its check when a granule with a strobe holds another tag
  function automatic bit write_check_fails(line_state_t state, bit [63:0] strobes, bit [3:0] device_tag);
    bit fail;
    fail = 1'b0;
    for (int granule = 0; granule < 4; granule++) begin
      if (strobes[16*granule +: 16] != 16'd0 && state.tags[4*granule +: 4] != device_tag) begin
        fail = 1'b1;
      end
    end
    return fail;
  endfunction

  // Every write creates a new version of its line. A read may return any version from the
  // newest one that a completed write made visible when its address was accepted up to the
  // newest one when its data returns, because the order of a read and a write in flight is free.
  class iocb_ref;
    line_state_t versions[line_t][$];
    int committed[line_t];

    function void clear();
      versions.delete();
      committed.delete();
    endfunction

    function void touch(line_t line);
      line_state_t state;
      if (!versions.exists(line)) begin
        state.data = initial_data(line);
        state.tags = line_tags(initial_tag_word(block_of(line)), line);
        versions[line].push_back(state);
        committed[line] = 0;
      end
    endfunction

    function void load(line_t line, bit [511:0] data, bit [15:0] tags);
      line_state_t state;
      state.data = data;
      state.tags = tags;
      versions[line] = {};
      versions[line].push_back(state);
      committed[line] = 0;
    endfunction

    function int newest(line_t line);
      touch(line);
      return versions[line].size() - 1;
    endfunction

    function int visible(line_t line);
      touch(line);
      return committed[line];
    endfunction

    function line_state_t state(line_t line, int index);
      touch(line);
      return versions[line][index];
    endfunction

    function line_state_t latest(line_t line);
      touch(line);
      return versions[line][versions[line].size() - 1];
    endfunction

    function void commit(line_t line, int index);
      touch(line);
      if (index > committed[line]) begin
        committed[line] = index;
      end
    endfunction

    // apply one line of a write burst; returns 1 when the line is dropped by its check
    function bit write_line(line_t line, bit with_tags, bit check, bit update, bit [3:0] device_tag,
                            bit [1:0] present, bit [511:0] data, bit [63:0] strobes, bit [15:0] user);
      line_state_t state;
      touch(line);
      state = latest(line);
      if (with_tags && check && write_check_fails(state, strobes, device_tag)) begin
        return 1'b1;
      end
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        if (strobes[byte_index]) begin
          state.data[8*byte_index +: 8] = data[8*byte_index +: 8];
        end
      end
      if (with_tags && update) begin
        for (int beat = 0; beat < 2; beat++) begin
          if (present[beat]) begin
            state.tags[8*beat +: 8] = user[8*beat +: 8];
          end
        end
      end
      versions[line].push_back(state);
      return 1'b0;
    endfunction

    // write of another agent at the home, bytes only
    function void agent_write(line_t line, bit [511:0] data, bit [63:0] strobes);
      line_state_t state;
      state = latest(line);
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        if (strobes[byte_index]) begin
          state.data[8*byte_index +: 8] = data[8*byte_index +: 8];
        end
      end
      versions[line].push_back(state);
    endfunction
  endclass

endpackage
