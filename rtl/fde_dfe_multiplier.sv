// Two-stage product of an unsigned slicer scale and a signed feedback tap
module fde_dfe_multiplier
  import fde_pkg::*;
(
  input  logic                                  clk,
  input  logic [SCALE_BITS-1:0]                 scale,
  input  logic signed [TAP_BITS-1:0]            tap,
  output logic signed [SCALE_BITS+TAP_BITS-1:0] product
);

  localparam int HALF = SCALE_BITS / 2;
  localparam int PRODUCT_BITS = SCALE_BITS + TAP_BITS;

  // half products
  logic signed [HALF+TAP_BITS-1:0] low;
  logic signed [HALF+TAP_BITS-1:0] high;

  always_ff @(posedge clk) begin
    low <= $signed({1'b0, scale[HALF-1:0]}) * tap;
    high <= $signed({1'b0, scale[SCALE_BITS-1:HALF]}) * tap;
  end

  // final add
  always_ff @(posedge clk) begin
    product <= PRODUCT_BITS'(low) + (PRODUCT_BITS'(high) <<< HALF);
  end

endmodule
