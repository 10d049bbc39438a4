// Radix-2 combine of the two 256-point paths, or the split that feeds them.
//
// Forward, the odd path's bin O[k] is turned by W512^k and the butterfly with
// the even path's E[k] gives the bin pair X[k] and X[k+256]. Inverse, the
// butterfly of Y[k] and Y[k+256] comes first and its difference is turned by
// the conjugate twiddle. The sample that skips the multiply waits in flops.
module fde_combine_stage
  import fde_pkg::*;
#(
  parameter bit INVERSE = 0,
  // advances from the transform input to this stage's input
  parameter int LATENCY = 0,
  // register stages of fde_twiddle_multiplier
  parameter int MULTIPLY_LATENCY = 3
) (
  input  logic                     clk,
  input  logic [7:0]               position,
  input  logic                     halve,
  input  logic [2*SAMPLE_BITS-1:0] in_data,
  output logic [2*SAMPLE_BITS-1:0] out_data
);

  logic [3*TWIDDLE_BITS-1:0] twiddle;
  logic [SAMPLE_BITS-1:0] multiplier_input;
  logic [SAMPLE_BITS-1:0] multiplier_output;
  logic [SAMPLE_BITS-1:0] bypass_input;
  logic [SAMPLE_BITS-1:0] bypass_output;
  logic [2*SAMPLE_BITS-1:0] butterfly;

  function automatic logic [WORD_BITS:0] extend(input logic [WORD_BITS-1:0] value);
    return {value[WORD_BITS-1], value};
  endfunction

  function automatic logic [WORD_BITS-1:0] halve_saturate(input logic [WORD_BITS:0] value, input logic halve_value);
    if (halve_value) begin
      return value[WORD_BITS:1];
    end
    if (value[WORD_BITS] != value[WORD_BITS-1]) begin
      return {value[WORD_BITS], {(WORD_BITS - 1){~value[WORD_BITS]}}};
    end
    return value[WORD_BITS-1:0];
  endfunction

  function automatic logic [2*SAMPLE_BITS-1:0] radix2(
    input logic [SAMPLE_BITS-1:0] a,
    input logic [SAMPLE_BITS-1:0] b,
    input logic halve_value
  );
    logic [WORD_BITS-1:0] a_i;
    logic [WORD_BITS-1:0] a_q;
    logic [WORD_BITS-1:0] b_i;
    logic [WORD_BITS-1:0] b_q;
    a_i = a[WORD_BITS-1:0];
    a_q = a[SAMPLE_BITS-1:WORD_BITS];
    b_i = b[WORD_BITS-1:0];
    b_q = b[SAMPLE_BITS-1:WORD_BITS];
    return {halve_saturate(extend(a_q) - extend(b_q), halve_value),
            halve_saturate(extend(a_i) - extend(b_i), halve_value),
            halve_saturate(extend(a_q) + extend(b_q), halve_value),
            halve_saturate(extend(a_i) + extend(b_i), halve_value)};
  endfunction

  fde_twiddle_table #(
    .SIZE(512),
    .INVERSE(INVERSE),
    .LATENCY(INVERSE ? LATENCY + 1 : LATENCY)
  ) u_table (
    .clk(clk),
    .position(position),
    .twiddle(twiddle)
  );

  fde_twiddle_multiplier u_multiplier (
    .clk(clk),
    .in_sample(multiplier_input),
    .twiddle(twiddle),
    .out_sample(multiplier_output)
  );

  fde_delay_line #(
    .WIDTH(SAMPLE_BITS),
    .DEPTH(MULTIPLY_LATENCY)
  ) u_bypass (
    .clk(clk),
    .in_data(bypass_input),
    .out_data(bypass_output)
  );

  if (!INVERSE) begin : g_combine
    assign multiplier_input = in_data[2*SAMPLE_BITS-1:SAMPLE_BITS];
    assign bypass_input = in_data[SAMPLE_BITS-1:0];
    assign butterfly = radix2(bypass_output, multiplier_output, halve);

    always_ff @(posedge clk) begin
      out_data <= butterfly;
    end
  end else begin : g_split
    logic [SAMPLE_BITS-1:0] butterfly_low;
    logic [SAMPLE_BITS-1:0] butterfly_high;

    assign butterfly = radix2(in_data[SAMPLE_BITS-1:0], in_data[2*SAMPLE_BITS-1:SAMPLE_BITS], halve);

    always_ff @(posedge clk) begin
      butterfly_low <= butterfly[SAMPLE_BITS-1:0];
      butterfly_high <= butterfly[2*SAMPLE_BITS-1:SAMPLE_BITS];
    end

    assign bypass_input = butterfly_low;
    assign multiplier_input = butterfly_high;
    assign out_data = {multiplier_output, bypass_output};
  end

endmodule
