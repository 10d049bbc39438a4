// Input stage. We register the sample ports, count 256 pairs a block from a
// packet's first strobe and hand one pair to the forward transform on every
// advance. A packet ends with its last block or by the time-out, after which
// three blocks of zero pairs flush the chain. The first pair of every block
// carries a tag for the block buffer.
module fde_input
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   smp_valid,
  input  logic                   smp_block,
  input  logic                   smp_last,
  input  logic [1:0]             smp_mod,
  input  logic [INPUT_BITS-1:0]  smp_i0,
  input  logic [INPUT_BITS-1:0]  smp_q0,
  input  logic [INPUT_BITS-1:0]  smp_i1,
  input  logic [INPUT_BITS-1:0]  smp_q1,
  input  logic                   config_loaded,
  input  logic                   coef_set_valid,
  input  logic                   coef_load_active,
  output logic                   advance,
  output logic                   pair_first,
  output logic [SAMPLE_BITS-1:0] pair_even,
  output logic [SAMPLE_BITS-1:0] pair_odd,
  output logic                   tag_push,
  output logic                   tag_valid,
  output logic                   tag_packet,
  output logic [1:0]             tag_mod,
  output logic                   busy,
  output logic                   packet_starting,
  output logic                   flag_misaligned,
  output logic                   flag_timeout,
  output logic                   flag_dropped
);

  localparam int PAD_BITS = WORD_BITS - INPUT_BITS;
  localparam int QUIET_BITS = $clog2(TIMEOUT_CYCLES);
  localparam int FLUSH_BLOCKS = FLUSH_PAIRS / BLOCK_PAIRS;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    COMPLETE,
    FLUSH
  } state_t;

  // port registers
  logic                  port_valid;
  logic                  port_block;
  logic                  port_last;
  logic [1:0]            port_mod;
  logic [INPUT_BITS-1:0] port_i0;
  logic [INPUT_BITS-1:0] port_q0;
  logic [INPUT_BITS-1:0] port_i1;
  logic [INPUT_BITS-1:0] port_q1;
  logic                  port_allowed;

  // The coefficient port and the configuration are judged as they stand when
  // the strobe is at the pins, so that a beat and a strobe in the same cycle
  // resolve the same way at the ports and here.
  logic allowed;

  assign allowed = config_loaded & coef_set_valid & ~coef_load_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_block <= smp_block;
    port_last <= smp_last;
    port_mod <= smp_mod;
    port_i0 <= smp_i0;
    port_q0 <= smp_q0;
    port_i1 <= smp_i1;
    port_q1 <= smp_q1;
    port_allowed <= allowed;
  end

  // framing
  state_t                state;
  state_t                state_next;
  logic [7:0]            position;
  logic [1:0]            flush_block;
  logic [QUIET_BITS-1:0] quiet;
  logic                  packet_last;
  logic [1:0]            block_mod;

  logic strobe;
  logic start;
  logic take_pair;
  logic emit;
  logic block_end;
  logic timeout;
  logic misaligned;
  logic dropped;

  assign strobe = port_valid & port_block;
  assign start = (state == IDLE) & strobe & port_allowed;
  assign block_end = position == 8'(BLOCK_PAIRS - 1);
  assign busy = (state != IDLE) | start;

  always_comb begin
    state_next = state;
    take_pair = 1'b0;
    emit = 1'b0;
    timeout = 1'b0;
    misaligned = 1'b0;
    dropped = 1'b0;
    case (state)
      IDLE: begin
        take_pair = start;
        dropped = strobe & ~port_allowed;
        if (start) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        take_pair = port_valid;
        misaligned = port_valid & (strobe != (position == 8'd0));
        timeout = ~port_valid & (&quiet);
        if (port_valid & block_end & (packet_last | (strobe & port_last))) begin
          state_next = FLUSH;
        end
        if (timeout) begin
          state_next = (position == 8'd0) ? FLUSH : COMPLETE;
        end
      end
      COMPLETE: begin
        emit = 1'b1;
        dropped = strobe;
        if (block_end) begin
          state_next = FLUSH;
        end
      end
      default: begin
        emit = 1'b1;
        dropped = strobe;
        if (block_end & (flush_block == 2'(FLUSH_BLOCKS - 1))) begin
          state_next = IDLE;
        end
      end
    endcase
    emit = emit | take_pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      position <= 8'd0;
      flush_block <= 2'd0;
      quiet <= '0;
      packet_last <= 1'b0;
      advance <= 1'b0;
      pair_first <= 1'b0;
      tag_valid <= 1'b0;
      tag_packet <= 1'b0;
      flag_misaligned <= 1'b0;
      flag_timeout <= 1'b0;
      flag_dropped <= 1'b0;
    end else begin
      state <= state_next;
      position <= position + 8'(emit);
      flush_block <= (state == FLUSH) ? flush_block + 2'(block_end) : 2'd0;
      quiet <= (state == OPEN && !port_valid) ? quiet + 1'b1 : '0;
      packet_last <= ((state != IDLE) & packet_last) | (take_pair & strobe & port_last);
      advance <= emit;
      pair_first <= emit & (position == 8'd0);
      tag_valid <= take_pair;
      tag_packet <= state == IDLE;
      flag_misaligned <= misaligned;
      flag_timeout <= timeout;
      flag_dropped <= dropped;
    end
  end

  // modulation of the current block
  always_ff @(posedge clk) begin
    if (take_pair & strobe & (position == 8'd0)) begin
      block_mod <= port_mod;
    end
  end

  // a packet starts here next cycle, so the coefficient port closes then
  assign packet_starting = smp_valid & smp_block & allowed & (state_next == IDLE);

  assign tag_push = pair_first;
  assign tag_mod = block_mod;

  // samples enter at the top of the transform word
  always_ff @(posedge clk) begin
    pair_even <= take_pair ? {port_q0, PAD_BITS'(0), port_i0, PAD_BITS'(0)} : '0;
    pair_odd <= take_pair ? {port_q1, PAD_BITS'(0), port_i1, PAD_BITS'(0)} : '0;
  end

endmodule
