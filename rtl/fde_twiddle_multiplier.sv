// Complex twiddle multiply, rounded and saturated, in three register stages.
//
// Each output component is the sum of two products, which we form as ten
// radix-4 Booth rows of the twiddle plus two rows of negation carries
// and the rounding constant. The first stage reduces the twelve rows to a
// carry-save pair, the second adds the pair above the rounding point and keeps
// the carry from below it, the third adds that carry and saturates. A single
// carry-propagate adder behind the products would not fit a cycle at the slow
// corner.
module fde_twiddle_multiplier
  import fde_pkg::*;
(
  input  logic                      clk,
  input  logic [SAMPLE_BITS-1:0]    in_sample,
  // radix-4 Booth digits of the twiddle, {Q, I}
  input  logic [3*TWIDDLE_BITS-1:0] twiddle,
  output logic [SAMPLE_BITS-1:0]    out_sample
);

  localparam int DIGITS = TWIDDLE_BITS / 2;
  // twiddle components lie within +-256, so a rounded product needs two bits above the word
  localparam int ROUNDED_BITS = WORD_BITS + 2;
  localparam int PRODUCT_BITS = ROUNDED_BITS + 8;

  typedef logic [PRODUCT_BITS-1:0] row_t;

  logic [WORD_BITS-1:0] x_i;
  logic [WORD_BITS-1:0] x_q;
  logic [3*DIGITS-1:0] digits_i;
  logic [3*DIGITS-1:0] digits_q;
  logic [3*DIGITS-1:0] digits_q_negated;

  row_t save_i;
  row_t carry_i;
  row_t save_q;
  row_t carry_q;
  logic [ROUNDED_BITS-1:0] upper_i;
  logic [ROUNDED_BITS-1:0] upper_q;
  logic round_carry_i;
  logic round_carry_q;

  // Booth row k of x without its negation carry
  function automatic row_t booth_row(input logic [WORD_BITS-1:0] x, input logic [2:0] digit, input int k);
    row_t multiple;
    multiple = '0;
    if (digit[1]) begin
      multiple = PRODUCT_BITS'(signed'(x));
    end
    if (digit[2]) begin
      multiple = PRODUCT_BITS'(signed'(x)) << 1;
    end
    if (digit[0]) begin
      multiple = ~multiple;
    end
    return multiple << (2 * k);
  endfunction

  function automatic logic [2*PRODUCT_BITS-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t save;
    row_t carry;
    save = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, save};
  endfunction

  // twelve rows of a * u + b * v, plus 128, to a carry-save pair
  function automatic logic [2*PRODUCT_BITS-1:0] product_pair(
    input logic [WORD_BITS-1:0] a,
    input logic [3*DIGITS-1:0] u,
    input logic [WORD_BITS-1:0] b,
    input logic [3*DIGITS-1:0] v
  );
    row_t rows [12];
    row_t level [8];
    for (int k = 0; k < DIGITS; k++) begin
      rows[k] = booth_row(a, u[3*k +: 3], k);
      rows[DIGITS+k] = booth_row(b, v[3*k +: 3], k);
    end
    rows[10] = PRODUCT_BITS'(128);
    rows[11] = '0;
    for (int k = 0; k < DIGITS; k++) begin
      rows[10][2*k] = u[3*k];
      rows[11][2*k] = v[3*k];
    end
    {level[1], level[0]} = compress(rows[0], rows[1], rows[2]);
    {level[3], level[2]} = compress(rows[3], rows[4], rows[5]);
    {level[5], level[4]} = compress(rows[6], rows[7], rows[8]);
    {level[7], level[6]} = compress(rows[9], rows[10], rows[11]);
    {rows[1], rows[0]} = compress(level[0], level[1], level[2]);
    {rows[3], rows[2]} = compress(level[3], level[4], level[5]);
    {rows[5], rows[4]} = compress(rows[0], rows[1], rows[2]);
    {rows[7], rows[6]} = compress(rows[3], level[6], level[7]);
    {rows[1], rows[0]} = compress(rows[4], rows[5], rows[6]);
    return compress(rows[0], rows[1], rows[7]);
  endfunction

  function automatic logic [WORD_BITS-1:0] saturate(input logic [ROUNDED_BITS-1:0] value);
    if (value[ROUNDED_BITS-1:WORD_BITS-1] != {(ROUNDED_BITS - WORD_BITS + 1){value[ROUNDED_BITS-1]}}) begin
      return {value[ROUNDED_BITS-1], {(WORD_BITS - 1){~value[ROUNDED_BITS-1]}}};
    end
    return value[WORD_BITS-1:0];
  endfunction

  assign x_i = in_sample[WORD_BITS-1:0];
  assign x_q = in_sample[SAMPLE_BITS-1:WORD_BITS];
  assign digits_i = twiddle[3*DIGITS-1:0];
  assign digits_q = twiddle[6*DIGITS-1:3*DIGITS];

  // the real part subtracts x_q * w_q, so its digits change sign
  for (genvar k = 0; k < DIGITS; k++) begin : g_negate
    assign digits_q_negated[3*k] = ~digits_q[3*k];
    assign digits_q_negated[3*k+2:3*k+1] = digits_q[3*k+2:3*k+1];
  end

  // partial products
  always_ff @(posedge clk) begin
    {carry_i, save_i} <= product_pair(x_i, digits_i, x_q, digits_q_negated);
    {carry_q, save_q} <= product_pair(x_i, digits_q, x_q, digits_i);
  end

  // add above the rounding point
  always_ff @(posedge clk) begin
    upper_i <= save_i[PRODUCT_BITS-1:8] + carry_i[PRODUCT_BITS-1:8];
    upper_q <= save_q[PRODUCT_BITS-1:8] + carry_q[PRODUCT_BITS-1:8];
    round_carry_i <= 1'((9'(save_i[7:0]) + 9'(carry_i[7:0])) >> 8);
    round_carry_q <= 1'((9'(save_q[7:0]) + 9'(carry_q[7:0])) >> 8);
  end

  // round and saturate
  always_ff @(posedge clk) begin
    out_sample <= {saturate(upper_q + ROUNDED_BITS'(round_carry_q)), saturate(upper_i + ROUNDED_BITS'(round_carry_i))};
  end

endmodule
