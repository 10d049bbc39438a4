// Register ring. The ring_clk side holds the 64-bit chain and the shadow
// configuration, and toggles a request whenever the shadow is ready to cross.
// The clk side takes the held shadow into its own copy while no packet is in
// flight, and returns the request as its acknowledge. Status flags are
// sticky on the clk side and cross back one synchronizer each.
module fde_ring
  import fde_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  ring_in,
  input  logic                  ring_shift,
  input  logic                  ring_update,
  input  logic                  ring_capture,
  output logic                  ring_out,
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  busy,
  input  logic                  flag_misaligned,
  input  logic                  flag_timeout,
  input  logic                  flag_partial,
  input  logic                  flag_dropped,
  output logic [8:0]            fft_scale,
  output logic [8:0]            ifft_scale,
  output logic [SCALE_BITS-1:0] scale_bpsk,
  output logic [SCALE_BITS-1:0] scale_qpsk,
  output logic [SCALE_BITS-1:0] scale_qam16,
  output logic [15:0]           guard,
  output logic                  config_loaded
);

  localparam int STATUS_BITS = RING_BITS - CONFIG_BITS;
  localparam int FLAG_COUNT = 4;

  // ring_clk side
  logic [RING_BITS-1:0]   chain;
  logic [CONFIG_BITS-1:0] shadow;
  logic                   request;
  logic                   update_lost;
  logic [1:0]             startup;
  logic                   acknowledge_seen;
  logic                   core_request_seen;
  logic                   core_request_held;
  logic                   pending;
  logic                   pending_held;
  logic [FLAG_COUNT-1:0]  flags_seen;
  logic                   update;
  logic                   answer;

  // clk side
  logic                   acknowledge;
  logic                   request_seen;
  logic [FLAG_COUNT-1:0]  flags;
  logic                   take;

  assign pending = (startup != 2'd0) | (request != acknowledge_seen);
  assign update = ring_update & ~ring_capture;

  // The core's request line and its acknowledge change on the same clk edge
  // but may cross one ring_clk cycle apart, so we answer the line only when
  // it and a settled acknowledge agree over two cycles.
  assign answer = core_request_seen & core_request_held & ~pending & ~pending_held;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain <= {STATUS_BITS'(0), CONFIG_RESET};
    end else if (ring_capture) begin
      chain <= {flags_seen, update_lost, pending, shadow};
    end else if (ring_shift & ~ring_update) begin
      chain <= {ring_in, chain[RING_BITS-1:1]};
    end
  end

  assign ring_out = chain[0];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shadow <= CONFIG_RESET;
      update_lost <= 1'b0;
      startup <= 2'd3;
      core_request_held <= 1'b0;
      pending_held <= 1'b1;
    end else begin
      if (update & pending) begin
        update_lost <= 1'b1;
      end
      if (update & ~pending) begin
        shadow <= chain[CONFIG_BITS-1:0];
      end
      if (startup != 2'd0) begin
        startup <= startup - 2'd1;
      end
      core_request_held <= core_request_seen;
      pending_held <= pending;
    end
  end

  // Three cycles after a ring reset we restart the transfer against a
  // settled acknowledge. A transfer that the reset cut short is never
  // completed with a mix, because the core takes only agreeing samples.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else begin
      if (startup == 2'd1) begin
        request <= ~acknowledge_seen;
      end else if ((update & ~pending) | answer) begin
        request <= ~request;
      end
    end
  end

  fde_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  fde_sync u_core_request_sync (
    .clk(ring_clk),
    .d(~config_loaded),
    .q(core_request_seen)
  );

  for (genvar f = 0; f < FLAG_COUNT; f++) begin : g_flag_sync
    fde_sync u_sync (
      .clk(ring_clk),
      .d(flags[f]),
      .q(flags_seen[f])
    );
  end

  // clk side
  fde_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // The shadow holds still while the request differs from the acknowledge,
  // except when a ring reset lands on a waiting transfer. We therefore take
  // a sample only when two successive samples agree, so a copy caught while
  // the shadow changes is never committed.
  logic [CONFIG_BITS-1:0] shadow_early;
  logic [CONFIG_BITS-1:0] shadow_late;

  logic       requested;
  logic [1:0] samples;

  assign requested = request_seen != acknowledge;

  always_ff @(posedge clk) begin
    if (requested) begin
      shadow_early <= shadow;
      shadow_late <= shadow_early;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~requested) begin
      samples <= 2'd0;
    end else if (samples != 2'd2) begin
      samples <= samples + 2'd1;
    end
  end

  assign take = requested & ~busy & (samples == 2'd2) & (shadow_early == shadow_late);

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      config_loaded <= 1'b0;
      flags <= '0;
      {guard, scale_qam16, scale_qpsk, scale_bpsk, ifft_scale, fft_scale} <= CONFIG_RESET;
    end else if (take) begin
      acknowledge <= request_seen;
      config_loaded <= 1'b1;
      flags <= {flag_dropped, flag_partial, flag_timeout, flag_misaligned};
      {guard, scale_qam16, scale_qpsk, scale_bpsk, ifft_scale, fft_scale} <= shadow_early;
    end else begin
      flags <= flags | {flag_dropped, flag_partial, flag_timeout, flag_misaligned};
    end
  end

endmodule
