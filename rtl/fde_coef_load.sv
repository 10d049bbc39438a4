// Coefficient load. We take beats on the valid/ready port whenever no packet
// is in flight, count them from the beat with coef_first, and write beat j
// below 256 to the coefficient RAM at address j and beats 256 to 259 to the
// feedback taps. The set is valid once a whole load has landed.
module fde_coef_load
  import fde_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                reset_n_now,
  input  logic                                busy,
  input  logic                                packet_starting,
  input  logic                                coef_valid,
  input  logic                                coef_first,
  input  logic [2*2*COEF_BITS-1:0]            coef_data,
  output logic                                coef_ready,
  output logic                                ram_write,
  output logic [7:0]                          ram_address,
  output logic [2*2*COEF_BITS-1:0]            ram_data,
  output logic [TAP_COUNT*2*TAP_BITS-1:0]     taps,
  output logic                                set_valid,
  output logic                                load_active,
  output logic                                flag_partial
);

  localparam int BEAT_BITS = $clog2(LOAD_BEATS);
  localparam int TAP_BEATS = TAP_COUNT / 2;
  localparam int BEAT_DATA_BITS = 2 * 2 * COEF_BITS;

  logic                 ready_q;
  logic                 active_q;
  logic [BEAT_BITS-1:0] beat;
  logic                 write_q;
  logic [BEAT_BITS-1:0] index_q;

  logic taken;
  logic taken_first;
  logic taken_last;

  // The synchronizer output pulls ready low in the first cycle of a reset.
  assign coef_ready = ready_q & reset_n_now;
  assign taken = coef_valid & coef_ready;
  assign taken_first = taken & coef_first;
  assign taken_last = taken & ~coef_first & active_q & (beat == BEAT_BITS'(LOAD_BEATS - 1));

  // A first beat taken in this cycle already counts as a load, so that a
  // strobe in the same cycle does not start a packet.
  assign load_active = active_q | taken_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      active_q <= 1'b0;
      set_valid <= 1'b0;
      beat <= '0;
      write_q <= 1'b0;
      flag_partial <= 1'b0;
    end else begin
      ready_q <= ~busy & ~packet_starting;
      if (taken_first) begin
        active_q <= 1'b1;
        set_valid <= 1'b0;
        beat <= BEAT_BITS'(1);
      end else if (taken & active_q) begin
        beat <= beat + 1'b1;
      end
      if (taken_last) begin
        active_q <= 1'b0;
        set_valid <= 1'b1;
      end
      write_q <= taken & (coef_first | active_q);
      flag_partial <= taken & (coef_first ? active_q : ~active_q);
    end
  end

  // beat data, written one cycle after it was taken
  always_ff @(posedge clk) begin
    ram_data <= coef_data;
    index_q <= coef_first ? '0 : beat;
  end

  assign ram_write = write_q & (index_q < BEAT_BITS'(BLOCK_PAIRS));
  assign ram_address = index_q[7:0];

  for (genvar pair = 0; pair < TAP_BEATS; pair++) begin : g_tap_pair
    always_ff @(posedge clk) begin
      if (write_q && index_q == BEAT_BITS'(BLOCK_PAIRS + pair)) begin
        taps[pair*BEAT_DATA_BITS +: BEAT_DATA_BITS] <= ram_data;
      end
    end
  end

endmodule
