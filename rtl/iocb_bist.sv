// March BIST controller
module iocb_bist
  import iocb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // control
  input  logic        start,
  input  logic [10:0] mask,
  output logic        busy,
  output logic        done,
  output logic [10:0] fail,

  // march steps to the memory wrappers
  output logic        bist_active,
  output logic [10:0] bist_select,
  output logic [7:0]  bist_addr,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_pattern,
  output logic        bist_clear,
  input  logic [10:0] bist_fail
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_CLEAR,
    BIST_MARCH,
    BIST_DRAIN
  } bist_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  bist_state_t state;
  logic [10:0] selected;
  logic [10:0] remaining;
  logic [10:0] next_memory;
  logic [2:0]  element;
  logic [2:0]  element_next;
  logic [7:0]  last_address;
  logic        descending;
  logic        element_end;
  logic        read_then_write;
  logic [1:0]  drain_count;

  // lowest memory still to test
  assign next_memory = remaining & ~(remaining - 11'd1);

  // march C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign last_address = bist_select[10] ? 8'd31 : ((|bist_select[9:5]) ? 8'd63 : 8'd255);
  assign descending = element > 3'd2;
  assign element_end = descending ? (bist_addr == 8'd0) : (bist_addr == last_address);
  assign read_then_write = bist_read & (element != LAST_ELEMENT);
  assign element_next = element + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 11'd0;
      selected <= 11'd0;
      remaining <= 11'd0;
      drain_count <= 2'd0;
      bist_active <= 1'b0;
      bist_select <= 11'd0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      unique case (state)
        BIST_IDLE: begin
          if (start) begin
            state <= BIST_CLEAR;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 11'd0;
            selected <= mask;
            remaining <= mask;
            bist_clear <= 1'b1;
          end
        end
        BIST_CLEAR: begin
          bist_clear <= 1'b0;
          if (remaining == 11'd0) begin
            state <= BIST_DRAIN;
          end else begin
            state <= BIST_MARCH;
            remaining <= remaining & ~next_memory;
            bist_active <= 1'b1;
            bist_select <= next_memory;
            bist_write <= 1'b1;
          end
        end
        BIST_MARCH: begin
          if (read_then_write) begin
            bist_read <= 1'b0;
            bist_write <= 1'b1;
          end else if (~element_end) begin
            bist_read <= element != 3'd0;
            bist_write <= element == 3'd0;
          end else if (element != LAST_ELEMENT) begin
            bist_read <= 1'b1;
            bist_write <= 1'b0;
          end else if (remaining != 11'd0) begin
            remaining <= remaining & ~next_memory;
            bist_select <= next_memory;
            bist_read <= 1'b0;
            bist_write <= 1'b1;
          end else begin
            state <= BIST_DRAIN;
            bist_active <= 1'b0;
            bist_select <= 11'd0;
            bist_read <= 1'b0;
            bist_write <= 1'b0;
          end
        end
        BIST_DRAIN: begin
          // Wait for the last reads to reach the sticky fail flags, also through the tag partition's registers.
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state <= BIST_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            fail <= bist_fail & selected;
          end
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // address, element and pattern of the next step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= 3'd0;
      bist_addr <= 8'd0;
      bist_pattern <= 1'b0;
    end else if ((state == BIST_CLEAR) | ((state == BIST_MARCH) & element_end & ~read_then_write & (element == LAST_ELEMENT))) begin
      element <= 3'd0;
      bist_addr <= 8'd0;
      bist_pattern <= 1'b0;
    end else if (state == BIST_MARCH) begin
      if (read_then_write) begin
        bist_pattern <= element[0];
      end else if (~element_end) begin
        bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
        bist_pattern <= (element == 3'd0) ? 1'b0 : ~element[0];
      end else begin
        element <= element_next;
        bist_addr <= (element_next > 3'd2) ? last_address : 8'd0;
        bist_pattern <= element[0];
      end
    end
  end

endmodule
