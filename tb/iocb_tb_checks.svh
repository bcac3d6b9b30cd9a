// Reset, display and channel assertions

  // Ports are quiet from the fourth edge with the reset pin low, so they are judged from the fifth,
  // until the fourth edge after the pin rises. The first violation of each kind is an error, and the
  // rest are counted, so that a run goes on to test what follows a reset.
  int clk_low_edges = 0;
  int ring_low_edges = 0;
  longint reset_faults_low = 0;
  longint reset_faults_released = 0;
  int reset_fault_latest_low_edge = 0;
  longint ring_reset_faults = 0;

  function automatic void reset_fault(string what, bit in_reset, int edge_number);
    if (in_reset) begin
      if (edge_number > reset_fault_latest_low_edge) begin
        reset_fault_latest_low_edge = edge_number;
      end
      if (reset_faults_low == 0) begin
        fail($sformatf("%s at edge %0d of rst_n low", what, edge_number));
      end
      reset_faults_low++;
    end else begin
      if (reset_faults_released == 0) begin
        fail($sformatf("%s at edge %0d after rst_n rose", what, edge_number));
      end
      reset_faults_released++;
    end
  endfunction

  always @(posedge clk) begin
    int edge_number;
    edge_number = rst_n ? clk_release_edges + 1 : clk_low_edges + 1;
    if (((!rst_n && clk_low_edges >= 4) || (rst_n && clk_reset_seen && clk_release_edges < 3)) && cycle >= 8) begin
      if (axi_awready || axi_wready || axi_arready) begin
        reset_fault($sformatf("AXI ready high (aw %0b w %0b ar %0b)", axi_awready, axi_wready, axi_arready), !rst_n, edge_number);
      end
      if (axi_bvalid || axi_rvalid) begin
        reset_fault($sformatf("AXI valid high (b %0b r %0b)", axi_bvalid, axi_rvalid), !rst_n, edge_number);
      end
      if (chi_txreq_flitv || chi_txrsp_flitv || chi_txdat_flitv) begin
        reset_fault("link flit sent", !rst_n, edge_number);
      end
      if (chi_rxrsp_lcrdv || chi_rxdat_lcrdv || chi_rxsnp_lcrdv) begin
        reset_fault("link credit pulsed", !rst_n, edge_number);
      end
    end
    clk_low_edges <= rst_n ? 0 : clk_low_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (((!ring_rst_n && ring_low_edges >= 4) || (ring_rst_n && ring_reset_seen && ring_release_edges < 3)) &&
        ring_cycle >= 4 && (ring_in_ready || ring_out_valid)) begin
      if (ring_reset_faults == 0 && ring_rst_n) begin
        fail($sformatf("ring_in_ready %0b ring_out_valid %0b at edge %0d after ring_rst_n rose", ring_in_ready, ring_out_valid, ring_release_edges + 1));
      end else if (ring_reset_faults == 0) begin
        fail($sformatf("ring_in_ready %0b ring_out_valid %0b at edge %0d of ring_rst_n low", ring_in_ready, ring_out_valid, ring_low_edges + 1));
      end
      ring_reset_faults++;
    end
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
  end

  // drive the display bus
  localparam int DISP_QUIET = 0;
  localparam int DISP_RANDOM = 1;
  localparam int DISP_HALF_TOGGLE = 2;
  int disp_mode = DISP_RANDOM;

  // Flip exactly one bit of each pair, so that half the bus toggles in every cycle.
  function automatic bit [287:0] half_toggle_mask();
    bit [287:0] mask;
    bit [31:0] choice;
    mask = '0;
    for (int pair = 0; pair < 144; pair++) begin
      if (pair % 32 == 0) begin
        choice = rand32();
      end
      mask[2*pair + int'(choice[pair % 32])] = 1'b1;
    end
    return mask;
  endfunction

  always @(posedge clk) begin
    case (disp_mode)
      DISP_RANDOM: begin
        disp_in <= {rand32(), rand256()};
      end
      DISP_HALF_TOGGLE: begin
        disp_in <= disp_in ^ half_toggle_mask();
      end
      default: begin
      end
    endcase
  end

  // assert the pass-through latency of exactly two cycles, in every cycle
  logic [287:0] disp_seen1 = '0;
  logic [287:0] disp_seen2 = '0;
  int disp_edges = 0;
  longint disp_beats_checked = 0;
  int disp_failures = 0;

  always @(posedge clk) begin
    if (disp_edges >= 2) begin
      disp_beats_checked <= disp_beats_checked + 1;
      if (disp_out !== disp_seen2) begin
        disp_failures <= disp_failures + 1;
        if (disp_failures < 3) begin
          fail($sformatf("assertion: disp_out is not disp_in of two cycles earlier (rst_n %0b ring_rst_n %0b, got %h, expected %h)",
                         rst_n, ring_rst_n, disp_out[31:0], disp_seen2[31:0]));
        end
      end
    end
    disp_seen2 <= disp_seen1;
    disp_seen1 <= disp_in;
    if (disp_edges < 2) begin
      disp_edges <= disp_edges + 1;
    end
  end

  // assert RXDAT beat order: beats of a line in order on consecutive cycles
  bit rxdat_beat0_last = 1'b0;
  bit [7:0] rxdat_txnid_last = '0;

  always @(posedge clk) begin
    dat_flit_t flit;
    bit line_beat;
    flit = chi_rxdat_flit;
    line_beat = chi_rxdat_flitv && flit.opcode == DAT_COMP_DATA && flit.txnid < 8'h40;
    if (rst_n && clk_reset_seen) begin
      if (rxdat_beat0_last && !(line_beat && flit.dataid && flit.txnid == rxdat_txnid_last)) begin
        fail($sformatf("assertion: RXDAT beat 1 of txnid %02h does not follow its beat 0", rxdat_txnid_last));
      end
      if (line_beat && flit.dataid && !(rxdat_beat0_last && flit.txnid == rxdat_txnid_last)) begin
        fail($sformatf("assertion: RXDAT beat 1 of txnid %02h without its beat 0 in the cycle before", flit.txnid));
      end
    end
    rxdat_beat0_last <= rst_n && line_beat && !flit.dataid;
    rxdat_txnid_last <= flit.txnid;
  end

  // hold R and B stable until taken
  bit r_waiting = 1'b0;
  bit [ID_W+DATA_W+2+1+BEAT_TAG_W-1:0] r_held = '0;
  bit b_waiting = 1'b0;
  bit [ID_W+1:0] b_held = '0;

  always @(posedge clk) begin
    if (clk_up_now()) begin
      if (r_waiting && (!axi_rvalid || {axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_ruser} != r_held)) begin
        fail("AXI R changed before it was taken");
      end
      if (b_waiting && (!axi_bvalid || {axi_bid, axi_bresp} != b_held)) begin
        fail("AXI B changed before it was taken");
      end
    end
    r_waiting <= clk_up_now() && axi_rvalid && !axi_rready;
    r_held <= {axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_ruser};
    b_waiting <= clk_up_now() && axi_bvalid && !axi_bready;
    b_held <= {axi_bid, axi_bresp};
  end
