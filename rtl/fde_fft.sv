// 512-point transform of one block, two samples or bins per advance.
//
// The forward transform runs the even and the odd samples through two lockstep
// 256-point delay-feedback pipelines (delays 128 down to 1) and combines their
// bins with W512^k, giving bins k and k+256 in bit-reversed order. The inverse
// transform splits the bin pair first and runs two decimation-in-time pipelines
// (delays 1 up to 128) that give samples 2m and 2m+1 in natural order. Every
// register runs on the gated clock, so the unit moves only on an advance.
module fde_fft
  import fde_pkg::*;
#(
  parameter bit INVERSE = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic [8:0]             scale,
  input  logic                   in_first,
  input  logic [SAMPLE_BITS-1:0] in_low,
  input  logic [SAMPLE_BITS-1:0] in_high,
  output logic                   out_first,
  output logic [SAMPLE_BITS-1:0] out_low,
  output logic [SAMPLE_BITS-1:0] out_high
);

  // register stages of fde_twiddle_multiplier
  localparam int MULTIPLY_LATENCY = 3;
  localparam int COMBINE_LATENCY = MULTIPLY_LATENCY + 1;

  // advances from the transform input to the input of pipeline stage 1 to 8,
  // and to the pipeline output for stage 9
  function automatic int stage_latency(int stage);
    int latency;
    latency = INVERSE ? COMBINE_LATENCY : 0;
    for (int s = 1; s < stage; s++) begin
      latency += (INVERSE ? (1 << (s - 1)) : (256 >> s)) + 1;
      if (s == 2 || s == 4 || s == 6) begin
        latency += MULTIPLY_LATENCY;
      end
    end
    return latency;
  endfunction

  localparam int LATENCY = INVERSE ? stage_latency(9) : stage_latency(9) + COMBINE_LATENCY;

  logic gated_clk;
  logic [7:0] position;
  logic [7:0] input_position;
  logic started;
  logic primed;
  logic [2*SAMPLE_BITS-1:0] link [9];
  logic [2*SAMPLE_BITS-1:0] out_data;

  fde_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance | rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Block position. The counter follows in_first, which moves it only in the
  // inverse transform, whose blocks start at their own phase. The stages decode
  // the counter one or two advances ahead, so in the advance in which the first
  // in_first arrives they see a stale position, but then only samples from
  // before the first block are in the pipeline. The split, which sees the block
  // at once, takes the input position itself.
  assign input_position = in_first ? 8'd0 : position;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      position <= 8'd0;
    end else begin
      position <= input_position + 8'd1;
    end
  end

  // The latency is longer than a block, so out_first waits for the second in_first.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      started <= 1'b0;
      primed <= 1'b0;
      out_first <= 1'b0;
    end else begin
      started <= started | in_first;
      primed <= primed | (started & in_first);
      out_first <= primed && (input_position == 8'(LATENCY - 1));
    end
  end

  // pipeline stages
  for (genvar s = 1; s <= 8; s++) begin : g_stage
    localparam int DELAY = INVERSE ? (1 << (s - 1)) : (256 >> s);
    localparam bit ROTATE = INVERSE ? (s % 2 == 1) : (s % 2 == 0);

    logic [2*SAMPLE_BITS-1:0] stage_output;

    fde_feedback_stage #(
      .DELAY(DELAY),
      .INVERSE(INVERSE),
      .ROTATE(ROTATE),
      .LATENCY(stage_latency(s))
    ) u_stage (
      .clk(gated_clk),
      .position(position),
      .halve(scale[INVERSE ? s : s - 1]),
      .in_data(link[s-1]),
      .out_data(stage_output)
    );

    if (s == 2 || s == 4 || s == 6) begin : g_twiddle
      fde_twiddle_stage #(
        .SIZE(INVERSE ? (1 << (s + 2)) : (1 << (10 - s))),
        .INVERSE(INVERSE),
        .LATENCY(stage_latency(s) + DELAY + 1)
      ) u_twiddle (
        .clk(gated_clk),
        .position(position),
        .in_data(stage_output),
        .out_data(link[s])
      );
    end else begin : g_no_twiddle
      assign link[s] = stage_output;
    end
  end

  // combine or split
  if (!INVERSE) begin : g_forward
    assign link[0] = {in_high, in_low};

    fde_combine_stage #(
      .INVERSE(1'b0),
      .LATENCY(stage_latency(9)),
      .MULTIPLY_LATENCY(MULTIPLY_LATENCY)
    ) u_combine (
      .clk(gated_clk),
      .position(position),
      .halve(scale[8]),
      .in_data(link[8]),
      .out_data(out_data)
    );
  end else begin : g_inverse
    fde_combine_stage #(
      .INVERSE(1'b1),
      .LATENCY(0),
      .MULTIPLY_LATENCY(MULTIPLY_LATENCY)
    ) u_split (
      .clk(gated_clk),
      .position(input_position),
      .halve(scale[0]),
      .in_data({in_high, in_low}),
      .out_data(link[0])
    );

    assign out_data = link[8];
  end

  assign out_low = out_data[SAMPLE_BITS-1:0];
  assign out_high = out_data[2*SAMPLE_BITS-1:SAMPLE_BITS];

endmodule
