// Twiddle factor of the sample at a multiplier input, from its stream position,
// as the radix-4 Booth digits that the multiplier takes
module fde_twiddle_table
  import fde_pkg::*;
#(
  parameter int SIZE = 256,
  parameter bit INVERSE = 0,
  // advances from the transform input to the multiplier input
  parameter int LATENCY = 2
) (
  input  logic                      clk,
  input  logic [7:0]                position,
  output logic [3*TWIDDLE_BITS-1:0] twiddle
);

  localparam int ADDRESS_BITS = (SIZE == 512) ? 8 : $clog2(SIZE);
  localparam int DIGITS = TWIDDLE_BITS / 2;

  logic [ADDRESS_BITS-1:0] address;
  logic [2*TWIDDLE_BITS-1:0] factor;

  // digits {two, one, negative}, lowest digit first
  function automatic logic [3*DIGITS-1:0] booth(input logic [TWIDDLE_BITS-1:0] w);
    logic [TWIDDLE_BITS:0] bits;
    logic [3*DIGITS-1:0] digits;
    bits = {w, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      digits[3*k] = bits[2*k+2];
      digits[3*k+1] = bits[2*k+1] ^ bits[2*k];
      digits[3*k+2] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    end
    return digits;
  endfunction

  // position of the sample that meets the twiddle, one advance ahead
  if (LATENCY == 1) begin : g_address_direct
    assign address = position[ADDRESS_BITS-1:0];
  end else begin : g_address_registered
    always_ff @(posedge clk) begin
      address <= ADDRESS_BITS'(position + 8'(2 - LATENCY));
    end
  end

  fde_twiddle_rom_generated #(
    .SIZE(SIZE),
    .INVERSE(INVERSE),
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_rom (
    .address(address),
    .twiddle(factor)
  );

  always_ff @(posedge clk) begin
    twiddle <= {booth(factor[2*TWIDDLE_BITS-1:TWIDDLE_BITS]), booth(factor[TWIDDLE_BITS-1:0])};
  end

endmodule
