// Coefficient multiply. Each advance brings bins k and k+256, and we read
// C[k] and C[k+256] from the coefficient RAM at address k, the bit-reversed
// stream position. The bins wait four advances for the read, then three
// pipeline stages form Y = sat(round(X*C, 10), WORD_BITS) per component,
// one for the products by coefficient half, one for their sum and one for
// the saturation.
module fde_coef_mult
  import fde_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       in_first,
  input  logic [SAMPLE_BITS-1:0]     in_low,
  input  logic [SAMPLE_BITS-1:0]     in_high,
  input  logic                       ram_write,
  input  logic [7:0]                 ram_address,
  input  logic [2*2*COEF_BITS-1:0]   ram_data,
  output logic                       out_first,
  output logic [SAMPLE_BITS-1:0]     out_low,
  output logic [SAMPLE_BITS-1:0]     out_high
);

  localparam int COEF_WORD = 2 * COEF_BITS;
  localparam int HALF_BITS = COEF_BITS / 2;
  localparam int PART_BITS = WORD_BITS + HALF_BITS;
  localparam int FULL_BITS = WORD_BITS + COEF_BITS + 1;
  localparam int FRACTION = 10;
  localparam int SCALED_BITS = FULL_BITS - FRACTION;
  localparam int READ_ADVANCES = 4;
  localparam int LATENCY = READ_ADVANCES + 3;
  localparam logic signed [FULL_BITS-1:0] ROUND = FULL_BITS'(1) <<< (FRACTION - 1);

  // Clocks. The multiply runs only on advances, while the RAM has its own
  // gate that also opens for the two edges of each write. Writes come only
  // while the chain stands holding flush blocks or blocks from before a
  // reset, so the extra RAM edges disturb no read of a valid block, and three
  // advances later the read pipeline is back in step with advance time.
  logic stream_clk;
  logic ram_clk;
  logic write_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_hold <= 1'b0;
    end else begin
      write_hold <= ram_write;
    end
  end

  fde_clock_gate u_stream_gate (
    .clk(clk),
    .enable(advance | rst),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  fde_clock_gate u_ram_gate (
    .clk(clk),
    .enable(advance | rst | ram_write | write_hold),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  // read address
  logic [7:0] position;
  logic [7:0] read_position;
  logic [7:0] read_address;
  logic [LATENCY-1:0] first_delay;

  assign read_position = in_first ? 8'd0 : position;

  for (genvar b = 0; b < 8; b++) begin : g_bitrev
    assign read_address[b] = read_position[7-b];
  end

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      position <= 8'd0;
      first_delay <= '0;
    end else begin
      position <= read_position + 8'd1;
      first_delay <= {first_delay[LATENCY-2:0], in_first};
    end
  end

  assign out_first = first_delay[LATENCY-1];

  // coefficient RAM
  logic [2*COEF_WORD-1:0] coef_read;
  logic [2*COEF_WORD-1:0] coef;
  logic [63-2*COEF_WORD:0] coef_unused;

  fde_ram_1p u_ram (
    .clk(ram_clk),
    .enable(1'b1),
    .write(ram_write),
    .address(ram_write ? ram_address : read_address),
    .write_data({(64 - 2 * COEF_WORD)'(0), ram_data}),
    .read_data({coef_unused, coef_read})
  );

  // The read register sits by the macro, so we take the coefficients again
  // next to the multipliers before the first product stage.
  always_ff @(posedge stream_clk) begin
    coef <= coef_read;
  end

  // Bins wait for their coefficients, and meanwhile we form 3X, so that the
  // first multiply stage only selects 0, X, 2X or 3X for each coefficient
  // digit pair and adds three or four rows.
  logic [READ_ADVANCES-1:0][2*SAMPLE_BITS-1:0] bin_delay;
  logic [3:0][WORD_BITS+1:0]                   triple;

  always_ff @(posedge stream_clk) begin
    bin_delay <= {bin_delay[READ_ADVANCES-2:0], in_high, in_low};
    for (int c = 0; c < 4; c++) begin
      triple[c] <= 3 * (WORD_BITS+2)'($signed(bin_delay[READ_ADVANCES-2][c*WORD_BITS +: WORD_BITS]));
    end
  end

  function automatic logic signed [PART_BITS-1:0] pick(
    input logic [1:0]                  digit,
    input logic signed [WORD_BITS-1:0] x,
    input logic signed [WORD_BITS+1:0] x3
  );
    case (digit)
      2'd0: return '0;
      2'd1: return PART_BITS'(x);
      2'd2: return PART_BITS'(x) <<< 1;
      default: return PART_BITS'(x3);
    endcase
  endfunction

  // low half of the coefficient, unsigned
  function automatic logic signed [PART_BITS-1:0] times_low(
    input logic [HALF_BITS-1:0]        c,
    input logic signed [WORD_BITS-1:0] x,
    input logic signed [WORD_BITS+1:0] x3
  );
    return pick(c[1:0], x, x3) + (pick(c[3:2], x, x3) <<< 2) + (pick(c[5:4], x, x3) <<< 4);
  endfunction

  // high half, signed, as unsigned digits less the sign weight
  function automatic logic signed [PART_BITS-1:0] times_high(
    input logic [HALF_BITS-1:0]        c,
    input logic signed [WORD_BITS-1:0] x,
    input logic signed [WORD_BITS+1:0] x3
  );
    return pick(c[1:0], x, x3) + (pick(c[3:2], x, x3) <<< 2) + (pick(c[5:4], x, x3) <<< 4)
         - (c[5] ? (PART_BITS'(x) <<< HALF_BITS) : '0);
  endfunction

  function automatic logic [WORD_BITS-1:0] saturate(input logic [SCALED_BITS-1:0] value);
    logic [SCALED_BITS-WORD_BITS:0] top;
    top = value[SCALED_BITS-1:WORD_BITS-1];
    if ((&top) || !(|top)) begin
      return value[WORD_BITS-1:0];
    end
    return {value[SCALED_BITS-1], {(WORD_BITS - 1){~value[SCALED_BITS-1]}}};
  endfunction

  logic [2*SAMPLE_BITS-1:0] result;

  for (genvar bin = 0; bin < 2; bin++) begin : g_bin
    logic signed [WORD_BITS-1:0] x_i;
    logic signed [WORD_BITS-1:0] x_q;
    logic signed [WORD_BITS+1:0] x3_i;
    logic signed [WORD_BITS+1:0] x3_q;
    logic [COEF_BITS-1:0]        c_i;
    logic [COEF_BITS-1:0]        c_q;

    assign x_i = bin_delay[READ_ADVANCES-1][bin*SAMPLE_BITS +: WORD_BITS];
    assign x_q = bin_delay[READ_ADVANCES-1][bin*SAMPLE_BITS+WORD_BITS +: WORD_BITS];
    assign x3_i = triple[2*bin];
    assign x3_q = triple[2*bin+1];
    assign c_i = coef[bin*COEF_WORD +: COEF_BITS];
    assign c_q = coef[bin*COEF_WORD+COEF_BITS +: COEF_BITS];

    // products by coefficient half
    logic signed [PART_BITS-1:0] ii_high;
    logic signed [PART_BITS-1:0] ii_low;
    logic signed [PART_BITS-1:0] qq_high;
    logic signed [PART_BITS-1:0] qq_low;
    logic signed [PART_BITS-1:0] iq_high;
    logic signed [PART_BITS-1:0] iq_low;
    logic signed [PART_BITS-1:0] qi_high;
    logic signed [PART_BITS-1:0] qi_low;

    always_ff @(posedge stream_clk) begin
      ii_high <= times_high(c_i[COEF_BITS-1:HALF_BITS], x_i, x3_i);
      ii_low <= times_low(c_i[HALF_BITS-1:0], x_i, x3_i);
      qq_high <= times_high(c_q[COEF_BITS-1:HALF_BITS], x_q, x3_q);
      qq_low <= times_low(c_q[HALF_BITS-1:0], x_q, x3_q);
      iq_high <= times_high(c_q[COEF_BITS-1:HALF_BITS], x_i, x3_i);
      iq_low <= times_low(c_q[HALF_BITS-1:0], x_i, x3_i);
      qi_high <= times_high(c_i[COEF_BITS-1:HALF_BITS], x_q, x3_q);
      qi_low <= times_low(c_i[HALF_BITS-1:0], x_q, x3_q);
    end

    // sum and round
    logic [SCALED_BITS-1:0] real_sum;
    logic [SCALED_BITS-1:0] imag_sum;
    logic [SCALED_BITS-1:0] real_rounded;
    logic [SCALED_BITS-1:0] imag_rounded;
    logic [FRACTION-1:0]    real_unused;
    logic [FRACTION-1:0]    imag_unused;

    assign {real_rounded, real_unused} = (FULL_BITS'(ii_high) <<< HALF_BITS) - (FULL_BITS'(qq_high) <<< HALF_BITS)
                     + FULL_BITS'(ii_low) - FULL_BITS'(qq_low) + ROUND;
    assign {imag_rounded, imag_unused} = (FULL_BITS'(iq_high) <<< HALF_BITS) + (FULL_BITS'(qi_high) <<< HALF_BITS)
                     + FULL_BITS'(iq_low) + FULL_BITS'(qi_low) + ROUND;

    always_ff @(posedge stream_clk) begin
      real_sum <= real_rounded;
      imag_sum <= imag_rounded;
      result[bin*SAMPLE_BITS +: SAMPLE_BITS] <= {saturate(imag_sum), saturate(real_sum)};
    end
  end

  assign out_low = result[SAMPLE_BITS-1:0];
  assign out_high = result[2*SAMPLE_BITS-1:SAMPLE_BITS];

endmodule
