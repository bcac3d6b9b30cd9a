// Tag-check latency probe
module tag_latency_probe (
  input logic       clk,
  input logic       rst_n,

  // read side: AR register, burst splitter, read positions, first data beat
  input logic       ar_take,
  input logic       ar_write_pointer,
  input logic       ar_read_pointer,
  input logic       split_load,
  input logic       read_line_take,
  input logic [4:0] read_position,
  input logic       read_beat_valid,
  input logic       read_beat_low,
  input logic [4:0] read_beat_position,
  input logic       read_beat,
  input logic       read_lookup_fire,
  input logic [5:0] read_lookup_slot,
  input logic       read_result_valid,
  input logic [5:0] read_result_slot,
  input logic       read_result_hit,

  // write side: AW register, finished lines, tracker acceptance and allocation
  input logic       aw_take,
  input logic [4:0] aw_burst,
  input logic       write_line_done,
  input logic [5:0] write_line_done_slot,
  input logic       write_line_take,
  input logic [5:0] write_line_slot,
  input logic [4:0] write_line_burst,
  input logic       write_allocate,
  input logic [4:0] write_entry,
  input logic [5:0] write_entry_slot,
  input logic       write_lookup_fire,
  input logic [5:0] write_lookup_entry,
  input logic       write_result_valid,
  input logic [5:0] write_result_entry,

  // other work in the bridge
  input logic       bridge_busy,
  input logic       tag_idle,
  input logic       snoop_in,
  input logic       tag_request
);
  localparam int POSITIONS = 32;
  localparam int BURSTS = 32;
  localparam int SLOTS = 64;
  localparam int ENTRIES = 32;

  // one line between its address register and its result
  typedef struct {
    bit     known;
    bit     open;
    bit     first;
    bit     quiet;
    bit     data_seen;
    longint start;
    longint data;
    longint lookup;
    longint events;
    string  round_trip;
  } line_t;

  longint cycle = 0;
  longint events = 0;
  longint histogram [string][longint];
  longint lookups [string];
  longint unmatched [string];

  // read-side state
  longint ar_start [2];
  string  ar_round_trip [2];
  bit     ar_quiet [2];
  longint ar_events [2];
  longint split_start;
  string  split_round_trip;
  bit     split_quiet;
  longint split_events;
  bit     split_fresh;
  line_t  read_line [POSITIONS];

  // write-side state
  longint aw_start [BURSTS];
  string  aw_round_trip [BURSTS];
  bit     aw_quiet [BURSTS];
  longint aw_events [BURSTS];
  bit     aw_fresh [BURSTS];
  longint slot_done [SLOTS];
  line_t  slot_line [SLOTS];
  line_t  write_line [ENTRIES];

  function automatic string current_round_trip();
    if ($root.iocb_tb.home_jitter > 0) begin
      return $sformatf("%0d+%0d", $root.iocb_tb.home_round_trip, $root.iocb_tb.home_jitter);
    end
    return $sformatf("%0d", $root.iocb_tb.home_round_trip);
  endfunction

  function automatic void add(string side, line_t line, string group, longint result);
    string prefix;
    prefix = $sformatf("%s round_trip %s %s", side, line.round_trip, group);
    histogram[{prefix, " total"}][result - line.start] += 1;
    histogram[{prefix, " data"}][line.data - line.start] += 1;
    histogram[{prefix, " send"}][line.lookup - line.data] += 1;
    histogram[{prefix, " partition"}][result - line.lookup] += 1;
  endfunction

  // Count from the edge at which an address register loads to the edge at which the result
  // register loads. Each event is taken in the cycle in which its register's enable is seen,
  // so that the difference of two cycles is the number of edges between the two loads.
  always @(posedge clk) begin
    int disturbances;
    bit idle_start;
    cycle = cycle + 1;
    if (!rst_n) begin
      for (int p = 0; p < POSITIONS; p++) read_line[p].open = 1'b0;
      for (int e = 0; e < ENTRIES; e++) write_line[e].open = 1'b0;
      split_fresh = 1'b0;
    end else begin
      // take read results
      if (read_result_valid) begin
        if (read_result_slot[5] || !read_line[read_result_slot[4:0]].open) begin
          unmatched["read"] += 1;
        end else begin
          line_t line;
          line = read_line[read_result_slot[4:0]];
          add("read", line, "all", cycle);
          if (line.quiet && line.first && read_result_hit && events == line.events) begin
            add("read", line, "uncontended", cycle);
          end
          read_line[read_result_slot[4:0]].open = 1'b0;
        end
      end

      // take write results
      if (write_result_valid) begin
        if (write_result_entry[5] || !write_line[write_result_entry[4:0]].open) begin
          unmatched["write"] += 1;
        end else begin
          line_t line;
          line = write_line[write_result_entry[4:0]];
          add("write", line, "all", cycle);
          if (line.quiet && line.first && events == line.events) begin
            add("write", line, "uncontended", cycle);
          end
          write_line[write_result_entry[4:0]].open = 1'b0;
        end
      end

      // count work that another line, a snoop or a tag-line request brings
      disturbances = int'(ar_take) + int'(aw_take) + int'(snoop_in) + int'(tag_request);
      events = events + disturbances;
      idle_start = !bridge_busy && tag_idle && disturbances == 1;

      // open lookups
      if (read_lookup_fire) begin
        lookups["read"] += 1;
        if (read_lookup_slot[5] || !read_line[read_lookup_slot[4:0]].known) begin
          unmatched["read"] += 1;
        end else begin
          read_line[read_lookup_slot[4:0]].open = 1'b1;
          read_line[read_lookup_slot[4:0]].lookup = cycle;
        end
      end
      if (write_lookup_fire) begin
        lookups["write"] += 1;
        if (write_lookup_entry[5] || !write_line[write_lookup_entry[4:0]].known) begin
          unmatched["write"] += 1;
        end else begin
          write_line[write_lookup_entry[4:0]].open = 1'b1;
          write_line[write_lookup_entry[4:0]].lookup = cycle;
        end
      end

      // note the first data beat of a read line
      if (read_beat_valid && read_beat_low && !read_beat && !read_line[read_beat_position].data_seen) begin
        read_line[read_beat_position].data = cycle;
        read_line[read_beat_position].data_seen = 1'b1;
      end

      // give a read line its burst's address edge
      if (read_line_take) begin
        read_line[read_position].known = 1'b1;
        read_line[read_position].open = 1'b0;
        read_line[read_position].data_seen = 1'b0;
        read_line[read_position].first = split_fresh;
        read_line[read_position].start = split_start;
        read_line[read_position].round_trip = split_round_trip;
        read_line[read_position].quiet = split_quiet;
        read_line[read_position].events = split_events;
        split_fresh = 1'b0;
      end
      if (split_load) begin
        split_start = ar_start[ar_read_pointer];
        split_round_trip = ar_round_trip[ar_read_pointer];
        split_quiet = ar_quiet[ar_read_pointer];
        split_events = ar_events[ar_read_pointer];
        split_fresh = 1'b1;
      end
      if (ar_take) begin
        ar_start[ar_write_pointer] = cycle;
        ar_round_trip[ar_write_pointer] = current_round_trip();
        ar_quiet[ar_write_pointer] = idle_start;
        ar_events[ar_write_pointer] = events;
      end

      // follow a write line from its burst to its tracker entry
      if (write_allocate) begin
        write_line[write_entry] = slot_line[write_entry_slot];
        write_line[write_entry].known = 1'b1;
        write_line[write_entry].open = 1'b0;
      end
      if (write_line_take) begin
        slot_line[write_line_slot].start = aw_start[write_line_burst];
        slot_line[write_line_slot].round_trip = aw_round_trip[write_line_burst];
        slot_line[write_line_slot].quiet = aw_quiet[write_line_burst];
        slot_line[write_line_slot].events = aw_events[write_line_burst];
        slot_line[write_line_slot].first = aw_fresh[write_line_burst];
        slot_line[write_line_slot].data = slot_done[write_line_slot];
        aw_fresh[write_line_burst] = 1'b0;
      end
      if (write_line_done) begin
        slot_done[write_line_done_slot] = cycle;
      end
      if (aw_take) begin
        aw_start[aw_burst] = cycle;
        aw_round_trip[aw_burst] = current_round_trip();
        aw_quiet[aw_burst] = idle_start;
        aw_events[aw_burst] = events;
        aw_fresh[aw_burst] = 1'b1;
      end
    end
  end

  initial begin
    lookups["read"] = 0;
    lookups["write"] = 0;
    unmatched["read"] = 0;
    unmatched["write"] = 0;
  end

  // print a count line per side, then a cycles:count line per side, round trip, group and measure
  final begin
    foreach (lookups[side]) begin
      $display("PROBE TAG_LATENCY %s lookups %0d unmatched %0d", side, lookups[side], unmatched[side]);
    end
    foreach (histogram[key]) begin
      string line;
      longint counts [longint];
      counts = histogram[key];
      line = {"PROBE TAG_LATENCY ", key};
      foreach (counts[cycles]) line = {line, $sformatf(" %0d:%0d", cycles, counts[cycles])};
      $display("%s", line);
    end
  end
endmodule

bind iocb tag_latency_probe u_tag_latency_probe (
  .clk                 (clk),
  .rst_n               (rst_n_clk),
  .ar_take             (u_axi_slave.ar_push),
  .ar_write_pointer    (u_axi_slave.arq_wr_ptr),
  .ar_read_pointer     (u_axi_slave.arq_rd_ptr),
  .split_load          (u_axi_slave.split_load),
  .read_line_take      (u_rbuf.read_go),
  .read_position       (u_rbuf.tail),
  .read_beat_valid     (u_rbuf.rxd_valid),
  .read_beat_low       (u_rbuf.rxd_low),
  .read_beat_position  (u_rbuf.rxd_position),
  .read_beat           (u_rbuf.rxd_beat),
  .read_lookup_fire    (rd_lookup_valid & rd_lookup_ready),
  .read_lookup_slot    (rd_lookup_slot),
  .read_result_valid   (rd_result_valid),
  .read_result_slot    (rd_result_slot),
  .read_result_hit     (rd_result_hit),
  .aw_take             (u_axi_slave.aw_push),
  .aw_burst            (u_axi_slave.bq_tail),
  .write_line_done     (u_axi_slave.line_push),
  .write_line_done_slot(u_axi_slave.ws_slot),
  .write_line_take     (wq_valid & wq_ready),
  .write_line_slot     (wq_slot),
  .write_line_burst    (wq_bidx),
  .write_allocate      (u_tracker.second_valid),
  .write_entry         (u_tracker.free_index),
  .write_entry_slot    (u_tracker.second_wslot),
  .write_lookup_fire   (wr_lookup_valid & wr_lookup_ready),
  .write_lookup_entry  (wr_lookup_entry),
  .write_result_valid  (wr_result_valid),
  .write_result_entry  (wr_result_entry),
  .bridge_busy         (axi_busy | rbuf_busy | tracker_busy | link_busy),
  .tag_idle            (idle),
  .snoop_in            (chi_rxsnp_flitv),
  .tag_request         (treq_valid & treq_ready)
);
