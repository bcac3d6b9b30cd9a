// Home of the downstream link: memory, credits, responses and snoops

  localparam int HOME_LINES = 1024;
  localparam int HOME_LATENCY = 12;
  localparam int QUEUE = 256;

  bit [511:0] home_mem [HOME_LINES];
  bit [63:0] home_tags [HOME_LINES / 4];

  // write requests by txnid, waiting for their data
  bit [39:0] write_address [256];
  bit [3:0] write_opcode [256];

  // responses waiting for their time: RXRSP and RXDAT
  bit [7:0] rsp_txnid [QUEUE];
  longint rsp_ready [QUEUE];
  int rsp_head = 0;
  int rsp_tail = 0;
  bit [7:0] dat_txnid [QUEUE];
  bit [3:0] dat_request [QUEUE];
  bit [39:0] dat_address [QUEUE];
  longint dat_ready [QUEUE];
  int dat_head = 0;
  int dat_tail = 0;
  bit second_beat = 1'b0;

  // snoops: waiting to be sent, and sent without an answer
  bit [3:0] snp_opcode [QUEUE];
  bit [39:0] snp_address [QUEUE];
  bit [7:0] snp_txnid [QUEUE];
  int snp_head = 0;
  int snp_tail = 0;
  longint snoop_sent [256];
  bit snoop_open [256];
  int snoop_next = 0;
  longint snoops_answered = 0;
  longint snoops_answered_data = 0;

  // credits
  int txreq_owed = 0;
  int txrsp_owed = 0;
  int txdat_owed = 0;
  int txreq_held = 0;
  int txrsp_held = 0;
  int txdat_held = 0;
  int rxdat_credits = 0;
  int rxrsp_credits = 0;
  int rxsnp_credits = 0;

  longint requests [16];

  // Contents before any write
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

  initial begin
    for (int line = 0; line < HOME_LINES; line++) begin
      for (int word = 0; word < 16; word++) begin
        home_mem[line][32*word +: 32] = mix({line, word});
      end
    end
    for (int block = 0; block < HOME_LINES / 4; block++) begin
      home_tags[block] = {16{4'(mix({32'h7a6c0000, block}))}};
    end
  end

  function automatic int line_index(bit [39:0] address);
    return int'(address[15:6]);
  endfunction

  // Tags of the two granules of one beat of a line, as the home holds them
  function automatic bit [7:0] beat_tags(int line, int beat);
    bit [63:0] word;
    int granule;
    word = home_tags[line / 4];
    granule = (line % 4) * 4 + beat * 2;
    return {word[4*(granule+1) +: 4], word[4*granule +: 4]};
  endfunction

  // Take a request from TXREQ
  task automatic take_request(bit [REQ_FLIT_W-1:0] flit);
    bit [3:0] opcode;
    bit [7:0] txnid;
    bit [39:0] address;
    opcode = flit[3:0];
    txnid = flit[11:4];
    address = flit[51:12];
    requests[opcode]++;
    if (address[39:16] != 0) begin
      fail($sformatf("request %0d for address %h outside the home's memory", opcode, address));
    end
    case (opcode)
      REQ_READ_ONCE, REQ_READ_UNIQUE, REQ_READ_TAG_SHARED, REQ_READ_TAG_UNIQUE: begin
        dat_txnid[dat_tail % QUEUE] = txnid;
        dat_request[dat_tail % QUEUE] = opcode;
        dat_address[dat_tail % QUEUE] = address;
        dat_ready[dat_tail % QUEUE] = cycle + HOME_LATENCY;
        dat_tail++;
      end
      REQ_WRITE_UNIQUE_FULL, REQ_WRITE_UNIQUE_PTL, REQ_WRITE_BACK_FULL, REQ_WRITE_BACK_TAG: begin
        write_address[txnid] = address;
        write_opcode[txnid] = opcode;
        rsp_txnid[rsp_tail % QUEUE] = txnid;
        rsp_ready[rsp_tail % QUEUE] = cycle + HOME_LATENCY;
        rsp_tail++;
      end
      default: fail($sformatf("unknown request opcode %0d", opcode));
    endcase
  endtask

  // Take a beat from TXDAT
  task automatic take_data(bit [DAT_FLIT_W-1:0] flit);
    bit [3:0] opcode;
    bit [7:0] txnid;
    bit beat;
    bit [255:0] data;
    bit [31:0] enables;
    int line;
    opcode = flit[3:0];
    txnid = flit[11:4];
    beat = flit[12];
    data = flit[270:15];
    enables = flit[302:271];
    case (opcode)
      DAT_NON_COPY_BACK, DAT_COPY_BACK: begin
        line = line_index(write_address[txnid]);
        if (write_opcode[txnid] == REQ_WRITE_BACK_TAG) begin
          home_tags[line / 4] = data[63:0];
        end else begin
          for (int byte_index = 0; byte_index < 32; byte_index++) begin
            if (enables[byte_index]) begin
              home_mem[line][256*beat + 8*byte_index +: 8] = data[8*byte_index +: 8];
            end
          end
        end
      end
      DAT_SNP_RESP_DATA: begin
        if (!snoop_open[txnid]) begin
          fail($sformatf("snoop data for txnid %02h, which no snoop has", txnid));
        end
        snoop_open[txnid] = 1'b0;
        snoops_answered_data++;
      end
      DAT_WRITE_CANCEL: ;
      default: fail($sformatf("unknown data opcode %0d", opcode));
    endcase
  endtask

  // Queue a snoop; the home sends it when it holds a credit
  task automatic snoop(bit [3:0] opcode, bit [39:0] address);
    snp_opcode[snp_tail % QUEUE] = opcode;
    snp_address[snp_tail % QUEUE] = address;
    snp_txnid[snp_tail % QUEUE] = 8'hc0 + 8'(snoop_next % 64);
    snp_tail++;
    snoop_next++;
  endtask

  function automatic bit home_idle();
    return rsp_head == rsp_tail && dat_head == dat_tail && !second_beat && snp_head == snp_tail;
  endfunction

  // Drive at the falling edge what was chosen a cycle before, then take what the bridge sent
  bit next_txreq_lcrdv = 1'b0;
  bit next_txrsp_lcrdv = 1'b0;
  bit next_txdat_lcrdv = 1'b0;
  always @(negedge clk) begin
    chi_txreq_lcrdv = next_txreq_lcrdv;
    chi_txrsp_lcrdv = next_txrsp_lcrdv;
    chi_txdat_lcrdv = next_txdat_lcrdv;
    chi_rxrsp_flitv = 1'b0;
    chi_rxdat_flitv = 1'b0;
    chi_rxsnp_flitv = 1'b0;
    if (rst_n !== 1'b1) begin
      txreq_owed = 15;
      txrsp_owed = 15;
      txdat_owed = 15;
      txreq_held = 0;
      txrsp_held = 0;
      txdat_held = 0;
      rxdat_credits = 0;
      rxrsp_credits = 0;
      rxsnp_credits = 0;
      next_txreq_lcrdv = 1'b0;
      next_txrsp_lcrdv = 1'b0;
      next_txdat_lcrdv = 1'b0;
    end else begin
      int line;
      int beat;

      // send a second beat, a data line or tag line, a response and a snoop
      if (second_beat) begin
        chi_rxdat_flitv = 1'b1;
        chi_rxdat_flit[12] = 1'b1;
        line = line_index(dat_address[dat_head % QUEUE]);
        chi_rxdat_flit[270:15] = home_mem[line][511:256];
        chi_rxdat_flit[310:303] = beat_tags(line, 1);
        rxdat_credits--;
        second_beat = 1'b0;
        dat_head++;
      end else if (dat_head != dat_tail && dat_ready[dat_head % QUEUE] <= cycle && rxdat_credits >= 2) begin
        chi_rxdat_flitv = 1'b1;
        chi_rxdat_flit = '0;
        chi_rxdat_flit[3:0] = DAT_COMP_DATA;
        chi_rxdat_flit[11:4] = dat_txnid[dat_head % QUEUE];
        chi_rxdat_flit[302:271] = '1;
        line = line_index(dat_address[dat_head % QUEUE]);
        case (dat_request[dat_head % QUEUE])
          REQ_READ_TAG_SHARED, REQ_READ_TAG_UNIQUE: begin
            chi_rxdat_flit[14:13] = dat_request[dat_head % QUEUE] == REQ_READ_TAG_SHARED ? STATE_SC : STATE_UC;
            chi_rxdat_flit[78:15] = home_tags[line / 4];
            dat_head++;
          end
          default: begin
            chi_rxdat_flit[14:13] = dat_request[dat_head % QUEUE] == REQ_READ_UNIQUE ? STATE_UC : STATE_I;
            chi_rxdat_flit[270:15] = home_mem[line][255:0];
            chi_rxdat_flit[310:303] = beat_tags(line, 0);
            second_beat = 1'b1;
          end
        endcase
        rxdat_credits--;
      end
      if (rsp_head != rsp_tail && rsp_ready[rsp_head % QUEUE] <= cycle && rxrsp_credits > 0) begin
        chi_rxrsp_flitv = 1'b1;
        chi_rxrsp_flit = {STATE_I, rsp_txnid[rsp_head % QUEUE], RSP_COMP_DBID};
        rxrsp_credits--;
        rsp_head++;
      end
      if (snp_head != snp_tail && rxsnp_credits > 0) begin
        chi_rxsnp_flitv = 1'b1;
        chi_rxsnp_flit = {snp_address[snp_head % QUEUE], snp_txnid[snp_head % QUEUE], snp_opcode[snp_head % QUEUE]};
        snoop_sent[snp_txnid[snp_head % QUEUE]] = cycle;
        snoop_open[snp_txnid[snp_head % QUEUE]] = 1'b1;
        rxsnp_credits--;
        snp_head++;
      end

      // take flits and credits
      #0.1;
      if (chi_txreq_flitv === 1'b1) begin
        if (txreq_held == 0) fail("TXREQ flit without a credit");
        txreq_held--;
        txreq_owed++;
        take_request(chi_txreq_flit);
      end
      if (chi_txrsp_flitv === 1'b1) begin
        if (txrsp_held == 0) fail("TXRSP flit without a credit");
        txrsp_held--;
        txrsp_owed++;
        if (chi_txrsp_flit[3:0] != RSP_SNP_RESP || !snoop_open[chi_txrsp_flit[11:4]]) begin
          fail($sformatf("TXRSP flit %h answers no snoop", chi_txrsp_flit));
        end
        snoop_open[chi_txrsp_flit[11:4]] = 1'b0;
        snoops_answered++;
      end
      if (chi_txdat_flitv === 1'b1) begin
        if (txdat_held == 0) fail("TXDAT flit without a credit");
        txdat_held--;
        txdat_owed++;
        take_data(chi_txdat_flit);
      end
      if (chi_rxdat_lcrdv === 1'b1) rxdat_credits++;
      if (chi_rxrsp_lcrdv === 1'b1) rxrsp_credits++;
      if (chi_rxsnp_lcrdv === 1'b1) rxsnp_credits++;
      if (rxdat_credits > 15 || rxrsp_credits > 8 || rxsnp_credits > 4) begin
        fail($sformatf("bridge granted too many credits: RXDAT %0d, RXRSP %0d, RXSNP %0d", rxdat_credits, rxrsp_credits, rxsnp_credits));
      end

      // return credits, one a cycle on each channel
      next_txreq_lcrdv = txreq_owed > 0;
      next_txrsp_lcrdv = txrsp_owed > 0;
      next_txdat_lcrdv = txdat_owed > 0;
      txreq_owed -= next_txreq_lcrdv;
      txrsp_owed -= next_txrsp_lcrdv;
      txdat_owed -= next_txdat_lcrdv;
      txreq_held += next_txreq_lcrdv;
      txrsp_held += next_txrsp_lcrdv;
      txdat_held += next_txdat_lcrdv;

      // every snoop is answered in time
      for (int txnid = 8'hc0; txnid < 256; txnid++) begin
        if (snoop_open[txnid] && cycle - snoop_sent[txnid] > 500) begin
          fail($sformatf("snoop %02h not answered in 500 cycles", txnid));
          snoop_open[txnid] = 1'b0;
        end
      end
    end
  end
