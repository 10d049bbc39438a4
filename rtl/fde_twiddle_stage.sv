// Twiddle multiply of both transform paths between two stage pairs
module fde_twiddle_stage
  import fde_pkg::*;
#(
  parameter int SIZE = 256,
  parameter bit INVERSE = 0,
  // advances from the transform input to this stage's input
  parameter int LATENCY = 2
) (
  input  logic                     clk,
  input  logic [7:0]               position,
  input  logic [2*SAMPLE_BITS-1:0] in_data,
  output logic [2*SAMPLE_BITS-1:0] out_data
);

  logic [3*TWIDDLE_BITS-1:0] twiddle;

  fde_twiddle_table #(
    .SIZE(SIZE),
    .INVERSE(INVERSE),
    .LATENCY(LATENCY)
  ) u_table (
    .clk(clk),
    .position(position),
    .twiddle(twiddle)
  );

  for (genvar path = 0; path < 2; path++) begin : g_path
    fde_twiddle_multiplier u_multiplier (
      .clk(clk),
      .in_sample(in_data[path*SAMPLE_BITS +: SAMPLE_BITS]),
      .twiddle(twiddle),
      .out_sample(out_data[path*SAMPLE_BITS +: SAMPLE_BITS])
    );
  end

endmodule
