// Karoo-FDE frequency-domain and decision-feedback equalizer
module karoo_fde
  import fde_pkg::*;
(
  input  logic                  smp_valid,
  input  logic                  smp_block,
  input  logic                  smp_last,
  input  logic [1:0]            smp_mod,
  input  logic [INPUT_BITS-1:0] smp_i0,
  input  logic [INPUT_BITS-1:0] smp_q0,
  input  logic [INPUT_BITS-1:0] smp_i1,
  input  logic [INPUT_BITS-1:0] smp_q1,
  input  logic                  coef_valid,
  output logic                  coef_ready,
  input  logic                  coef_first,
  input  logic [47:0]           coef_data,
  output logic                  sym0_valid,
  output logic                  sym0_first,
  output logic                  sym0_last,
  output logic                  sym0_packet,
  output logic [1:0]            sym0_mod,
  output logic [SOFT_BITS-1:0]  sym0_i,
  output logic [SOFT_BITS-1:0]  sym0_q,
  output logic                  sym1_valid,
  output logic                  sym1_first,
  output logic                  sym1_last,
  output logic                  sym1_packet,
  output logic [1:0]            sym1_mod,
  output logic [SOFT_BITS-1:0]  sym1_i,
  output logic [SOFT_BITS-1:0]  sym1_q,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in,
  output logic                  ring_out,
  input  logic                  ring_shift,
  input  logic                  ring_update,
  input  logic                  ring_capture,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]            scan_out
);

  localparam int TAPS_BITS = TAP_COUNT * 2 * TAP_BITS;

  // resets
  logic reset_n;
  logic rst;
  logic ring_reset_n;
  logic ring_rst;

  fde_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(reset_n)
  );

  fde_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .reset_n_out(ring_reset_n)
  );

  assign rst = ~reset_n;
  assign ring_rst = ~ring_reset_n;

  // configuration and status
  logic [8:0]            fft_scale;
  logic [8:0]            ifft_scale;
  logic [SCALE_BITS-1:0] scale_bpsk;
  logic [SCALE_BITS-1:0] scale_qpsk;
  logic [SCALE_BITS-1:0] scale_qam16;
  logic [15:0]           guard;
  logic                  config_loaded;
  logic                  flag_misaligned;
  logic                  flag_timeout;
  logic                  flag_partial;
  logic                  flag_dropped;

  // coefficients
  logic                  ram_write;
  logic [7:0]            ram_address;
  logic [47:0]           ram_data;
  logic [TAPS_BITS-1:0]  taps;
  logic                  set_valid;
  logic                  load_active;

  // stream
  logic                   advance;
  logic                   pair_first;
  logic [SAMPLE_BITS-1:0] pair_even;
  logic [SAMPLE_BITS-1:0] pair_odd;
  logic                   bins_first;
  logic [SAMPLE_BITS-1:0] bins_low;
  logic [SAMPLE_BITS-1:0] bins_high;
  logic                   equalized_first;
  logic [SAMPLE_BITS-1:0] equalized_low;
  logic [SAMPLE_BITS-1:0] equalized_high;
  logic                   samples_first;
  logic [SAMPLE_BITS-1:0] samples_even;
  logic [SAMPLE_BITS-1:0] samples_odd;

  // block tags
  logic       tag_push;
  logic       tag_valid;
  logic       tag_packet;
  logic [1:0] tag_mod;

  // engines
  logic [1:0]                 block_ready;
  logic [1:0]                 block_packet;
  logic [1:0][1:0]            block_mod;
  logic [1:0]                 block_take;
  logic [1:0]                 read_enable;
  logic [1:0][7:0]            read_word;
  logic [1:0][PAIR_BITS-1:0]  read_data;
  logic [1:0]                 block_done;
  logic [1:0]                 engine_idle;

  // a packet is in flight
  logic input_busy;
  logic packet_starting;
  logic buffer_idle;
  logic busy;

  assign busy = input_busy | ~buffer_idle | ~engine_idle[0] | ~engine_idle[1];

  fde_input u_input (
    .clk(clk),
    .rst(rst),
    .smp_valid(smp_valid),
    .smp_block(smp_block),
    .smp_last(smp_last),
    .smp_mod(smp_mod),
    .smp_i0(smp_i0),
    .smp_q0(smp_q0),
    .smp_i1(smp_i1),
    .smp_q1(smp_q1),
    .config_loaded(config_loaded),
    .coef_set_valid(set_valid),
    .coef_load_active(load_active),
    .advance(advance),
    .pair_first(pair_first),
    .pair_even(pair_even),
    .pair_odd(pair_odd),
    .tag_push(tag_push),
    .tag_valid(tag_valid),
    .tag_packet(tag_packet),
    .tag_mod(tag_mod),
    .busy(input_busy),
    .packet_starting(packet_starting),
    .flag_misaligned(flag_misaligned),
    .flag_timeout(flag_timeout),
    .flag_dropped(flag_dropped)
  );

  fde_fft #(
    .INVERSE(1'b0)
  ) u_fft (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .scale(fft_scale),
    .in_first(pair_first),
    .in_low(pair_even),
    .in_high(pair_odd),
    .out_first(bins_first),
    .out_low(bins_low),
    .out_high(bins_high)
  );

  fde_coef_mult u_coef_mult (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .in_first(bins_first),
    .in_low(bins_low),
    .in_high(bins_high),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_data(ram_data),
    .out_first(equalized_first),
    .out_low(equalized_low),
    .out_high(equalized_high)
  );

  fde_coef_load u_coef_load (
    .clk(clk),
    .rst(rst),
    .reset_n_now(reset_n),
    .busy(busy),
    .packet_starting(packet_starting),
    .coef_valid(coef_valid),
    .coef_first(coef_first),
    .coef_data(coef_data),
    .coef_ready(coef_ready),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_data(ram_data),
    .taps(taps),
    .set_valid(set_valid),
    .load_active(load_active),
    .flag_partial(flag_partial)
  );

  fde_fft #(
    .INVERSE(1'b1)
  ) u_ifft (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .scale(ifft_scale),
    .in_first(equalized_first),
    .in_low(equalized_low),
    .in_high(equalized_high),
    .out_first(samples_first),
    .out_low(samples_even),
    .out_high(samples_odd)
  );

  fde_block_buffer u_block_buffer (
    .clk(clk),
    .rst(rst),
    .advance(advance),
    .in_first(samples_first),
    .in_low(samples_even),
    .in_high(samples_odd),
    .tag_push(tag_push),
    .tag_valid(tag_valid),
    .tag_packet(tag_packet),
    .tag_mod(tag_mod),
    .block_ready(block_ready),
    .block_packet(block_packet),
    .block_mod(block_mod),
    .block_take(block_take),
    .read_enable(read_enable),
    .read_word(read_word),
    .read_data(read_data),
    .block_done(block_done),
    .idle(buffer_idle)
  );

  fde_dfe_engine u_dfe0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .block_ready(block_ready[0]),
    .block_packet(block_packet[0]),
    .block_mod(block_mod[0]),
    .block_take(block_take[0]),
    .read_enable(read_enable[0]),
    .read_word(read_word[0]),
    .read_data(read_data[0]),
    .block_done(block_done[0]),
    .taps(taps),
    .scale_bpsk(scale_bpsk),
    .scale_qpsk(scale_qpsk),
    .scale_qam16(scale_qam16),
    .guard(guard),
    .sym_valid(sym0_valid),
    .sym_first(sym0_first),
    .sym_last(sym0_last),
    .sym_packet(sym0_packet),
    .sym_mod(sym0_mod),
    .sym_i(sym0_i),
    .sym_q(sym0_q),
    .idle(engine_idle[0])
  );

  fde_dfe_engine u_dfe1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .block_ready(block_ready[1]),
    .block_packet(block_packet[1]),
    .block_mod(block_mod[1]),
    .block_take(block_take[1]),
    .read_enable(read_enable[1]),
    .read_word(read_word[1]),
    .read_data(read_data[1]),
    .block_done(block_done[1]),
    .taps(taps),
    .scale_bpsk(scale_bpsk),
    .scale_qpsk(scale_qpsk),
    .scale_qam16(scale_qam16),
    .guard(guard),
    .sym_valid(sym1_valid),
    .sym_first(sym1_first),
    .sym_last(sym1_last),
    .sym_packet(sym1_packet),
    .sym_mod(sym1_mod),
    .sym_i(sym1_i),
    .sym_q(sym1_q),
    .idle(engine_idle[1])
  );

  // The ring's take waits on the same condition as the coefficient port.
  fde_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_out),
    .clk(clk),
    .rst(rst),
    .busy(~coef_ready),
    .flag_misaligned(flag_misaligned),
    .flag_timeout(flag_timeout),
    .flag_partial(flag_partial),
    .flag_dropped(flag_dropped),
    .fft_scale(fft_scale),
    .ifft_scale(ifft_scale),
    .scale_bpsk(scale_bpsk),
    .scale_qpsk(scale_qpsk),
    .scale_qam16(scale_qam16),
    .guard(guard),
    .config_loaded(config_loaded)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
