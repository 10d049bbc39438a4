// Per-block constants of a decision-feedback engine, worked out in the
// engine's setup steps. One time-shared multiplier forms A*B and S*B for every
// tap, four adder lanes round the candidate products of each tap into its
// table (tap 1 three times, once per slicer threshold), and two small sums
// fold the guard terms of taps 1 and 2 into tap 3's first two operands.
// Table slot {x, y} holds -round(lx*U - ly*V) for the levels lx, ly of codes
// x and y, so the I part of a candidate (a, b) is slot {a, b} and its Q part
// slot {b, ~a}. All but the pre-roll operands run on the setup clock, which
// stops once the last table row is in.
module fde_dfe_constants
  import fde_pkg::*;
#(
  parameter int DECISION_STEP = 48,
  localparam int ENTRY_BITS = TAP_BITS + 1
) (
  input  logic                                           clk,
  input  logic                                           setup_clk,
  input  logic [8:0]                                     step,
  input  logic                                           bpsk,
  input  logic [SCALE_BITS-1:0]                          table_scale,
  input  logic [SCALE_BITS-1:0]                          guard_scale,
  input  logic [TAP_COUNT*2*TAP_BITS-1:0]                taps,
  input  logic [15:0]                                    guard,
  output logic [TAP_COUNT-2:0][15:0][ENTRY_BITS-1:0]     tap_table,
  output logic [2:0][15:0][ENTRY_BITS-1:0]               threshold,
  output logic [TAP_COUNT-3:0][1:0][SUM_BITS-1:0]        preroll_operand
);

  localparam int PRODUCT_BITS = SCALE_BITS + TAP_BITS;
  localparam int TRIPLE_BITS = PRODUCT_BITS + 2;
  localparam int LANE_BITS = ENTRY_BITS + 10;
  localparam int GUARD_BITS = PRODUCT_BITS - 9;
  localparam int LANES = 4;

  // schedule, in steps from the block take
  localparam int ISSUE_STEPS = 4 * TAP_COUNT;
  localparam int PRODUCT_DELAY = 3;
  localparam int GENERATE_START = 6;
  localparam int TABLE_STEPS = 4 * (TAP_COUNT - 1);
  localparam int THRESHOLD_STEPS = 12;

  typedef logic signed [2:0] level_t;

  function automatic level_t level(input logic [1:0] code, input logic bpsk_mode);
    level_t value;
    case (code)
      2'd0: value = bpsk_mode ? 3'sd0 : -3'sd3;
      2'd1: value = -3'sd1;
      2'd2: value = 3'sd1;
      default: value = bpsk_mode ? 3'sd0 : 3'sd3;
    endcase
    return value;
  endfunction

  // Rotation index of a guard chip seen through tap i, then the part of
  // S*B rotated by it: 0 is W, 1 is X, 2 is -W, 3 is -X.
  function automatic logic [1:0] guard_part(input logic [1:0] code, input logic [1:0] chip, input logic [1:0] tap_index,
                                            input logic bpsk_mode, input logic quadrature);
    logic [1:0] rotation;
    rotation = code - (bpsk_mode ? chip + tap_index : 2'd0);
    return quadrature ? 2'd1 - rotation : 2'd0 - rotation;
  endfunction

  // issue
  logic [8:0] product_step;
  logic [2:0] issue_tap;
  logic       product_live;
  logic [2:0] product_tap;

  assign issue_tap = 3'(TAP_COUNT - 1) - step[4:2];
  assign product_step = step - 9'(PRODUCT_DELAY);
  assign product_live = step >= 9'(PRODUCT_DELAY) && product_step < 9'(ISSUE_STEPS);
  assign product_tap = 3'(TAP_COUNT - 1) - product_step[4:2];

  // The guard and operand register enables are decoded from the next step
  // and registered. The setup clock runs on every step of the setup.
  logic [8:0] ahead_step;
  logic [8:0] ahead_product_step;
  logic [8:0] ahead_triple_step;
  logic       guard_store;
  logic [2:0] guard_tap;
  logic       guard_slot;
  logic       operand_load;

  assign ahead_step = step + 9'd1;
  assign ahead_product_step = ahead_step - 9'(PRODUCT_DELAY);
  assign ahead_triple_step = ahead_step - 9'(PRODUCT_DELAY + 1);

  always_ff @(posedge setup_clk) begin
    guard_store <= ahead_step >= 9'(PRODUCT_DELAY) && ahead_product_step < 9'(ISSUE_STEPS) && ahead_product_step[1];
    guard_tap <= 3'(TAP_COUNT - 1) - ahead_product_step[4:2];
    guard_slot <= ahead_product_step[0];
    operand_load <= ahead_step >= 9'(PRODUCT_DELAY + 1) && ahead_triple_step < 9'(ISSUE_STEPS)
                    && ahead_triple_step[1:0] == 2'd1;
  end

  logic [SCALE_BITS-1:0]      issue_scale;
  logic signed [TAP_BITS-1:0] issue_operand;

  always_ff @(posedge setup_clk) begin
    issue_scale <= step[1] ? guard_scale : table_scale;
    issue_operand <= taps[(2 * int'(issue_tap) + int'(step[0])) * TAP_BITS +: TAP_BITS];
  end

  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [TRIPLE_BITS-1:0]  triple;

  fde_dfe_multiplier u_multiplier (
    .clk(setup_clk),
    .scale(issue_scale),
    .tap(issue_operand),
    .product(product)
  );

  always_ff @(posedge setup_clk) begin
    triple <= TRIPLE_BITS'(product) + (TRIPLE_BITS'(product) <<< 1);
  end

  // guard products, rounded and negated
  logic [TAP_COUNT-1:0][1:0][GUARD_BITS-1:0] guard_value;
  logic [TAP_COUNT-1:0][1:0]                 guard_half;
  logic signed [PRODUCT_BITS:0]              guard_sum;

  assign guard_sum = (PRODUCT_BITS + 1)'(511) - (PRODUCT_BITS + 1)'(product);

  always_ff @(posedge setup_clk) begin
    if (guard_store) begin
      guard_value[guard_tap][guard_slot] <= GUARD_BITS'(guard_sum >>> 10);
      guard_half[guard_tap][guard_slot] <= product[9:0] == 10'd512;
    end
  end

  // Lane operands, held for the four steps of one tap. A tap's A*BI and
  // A*BQ leave the multiplier in its first two product steps, so in the
  // third they sit two and one stages back in these delays.
  logic [1:0][PRODUCT_BITS-1:0]   product_delay;
  logic signed [TRIPLE_BITS-1:0]  triple_delay;
  logic signed [PRODUCT_BITS-1:0] operand_i;
  logic signed [TRIPLE_BITS-1:0]  operand_i3;
  logic signed [PRODUCT_BITS-1:0] operand_q;
  logic signed [TRIPLE_BITS-1:0]  operand_q3;

  always_ff @(posedge setup_clk) begin
    product_delay <= {product_delay[0], product};
    triple_delay <= triple;
    if (operand_load) begin
      operand_i <= product_delay[1];
      operand_i3 <= triple_delay;
      operand_q <= product_delay[0];
      operand_q3 <= triple;
    end
  end

  // Generation step: taps 8 down to 2, then tap 1 once per threshold. The
  // lane weights and the threshold offset are decoded from the next step and
  // registered, so the lanes start from registers.
  logic [8:0] generate_step;
  logic       table_live;
  logic       threshold_live;
  logic [2:0] generate_tap;
  logic [1:0] threshold_index;

  assign generate_step = ahead_step - 9'(GENERATE_START);
  assign table_live = ahead_step >= 9'(GENERATE_START) && generate_step < 9'(TABLE_STEPS);
  assign threshold_live = ahead_step >= 9'(GENERATE_START + TABLE_STEPS)
                          && generate_step < 9'(TABLE_STEPS + THRESHOLD_STEPS);
  assign generate_tap = table_live ? 3'(TAP_COUNT - 1) - generate_step[4:2] : 3'd0;

  // threshold passes in the order 0, -2A, +2A
  always_comb begin
    case (4'(generate_step - 9'(TABLE_STEPS)) >> 2)
      4'd0: threshold_index = 2'd1;
      4'd1: threshold_index = 2'd0;
      default: threshold_index = 2'd2;
    endcase
  end

  logic [1:0]                   generate_row;
  logic [1:0]                   rotation;
  logic signed [LANE_BITS-12:0] offset_high;

  assign generate_row = generate_step[1:0];
  assign rotation = bpsk ? 2'(generate_tap + 3'd1) : 2'd0;

  // threshold offset above the rounding bits: 0, +2A or -2A
  always_ff @(posedge setup_clk) begin
    offset_high <= '0;
    if (threshold_live && threshold_index == 2'd0) begin
      offset_high <= (LANE_BITS - 11)'(table_scale);
    end
    if (threshold_live && threshold_index == 2'd2) begin
      offset_high <= -(LANE_BITS - 11)'(table_scale);
    end
  end

  logic [LANES-1:0][ENTRY_BITS-1:0] lane_entry;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    level_t                      level_x;
    level_t                      level_y;
    level_t                      next_weight_i;
    level_t                      next_weight_q;
    level_t                      weight_i;
    level_t                      weight_q;
    logic signed [LANE_BITS-1:0] term_i;
    logic signed [LANE_BITS-1:0] term_q;

    assign level_x = level(generate_row, bpsk);
    assign level_y = level(2'(l), bpsk);

    // weights of A*BI and A*BQ after the pi/2-BPSK tap rotation
    always_comb begin
      case (rotation)
        2'd0: begin
          next_weight_i = -level_x;
          next_weight_q = level_y;
        end
        2'd1: begin
          next_weight_i = -level_y;
          next_weight_q = -level_x;
        end
        2'd2: begin
          next_weight_i = level_x;
          next_weight_q = -level_y;
        end
        default: begin
          next_weight_i = level_y;
          next_weight_q = level_x;
        end
      endcase
    end

    always_ff @(posedge setup_clk) begin
      weight_i <= next_weight_i;
      weight_q <= next_weight_q;
    end

    always_comb begin
      term_i = '0;
      if (weight_i == 3'sd1 || weight_i == -3'sd1) begin
        term_i = LANE_BITS'(operand_i);
      end
      if (weight_i == 3'sd3 || weight_i == -3'sd3) begin
        term_i = LANE_BITS'(operand_i3);
      end
      if (weight_i[2]) begin
        term_i = ~term_i;
      end
      term_q = '0;
      if (weight_q == 3'sd1 || weight_q == -3'sd1) begin
        term_q = LANE_BITS'(operand_q);
      end
      if (weight_q == 3'sd3 || weight_q == -3'sd3) begin
        term_q = LANE_BITS'(operand_q3);
      end
      if (weight_q[2]) begin
        term_q = ~term_q;
      end
    end

    // Terms and offset are reduced to carry-save form in the term step, with
    // the carry out of the ten bits that the rounding drops, so the row step
    // holds one 13-bit add. A negated term is its complement plus one, and
    // both ones go into the offset, whose low bits are 511 and never carry.
    logic signed [LANE_BITS-1:0] offset;
    logic [LANE_BITS-1:0]        save_sum;
    logic [LANE_BITS-1:0]        save_carry;
    logic                        low_carry;
    logic [ENTRY_BITS-1:0]       held_sum;
    logic [ENTRY_BITS-1:0]       held_carry;
    logic                        held_low;

    // The two ones are widened by concatenation, because Yosys sign-extends
    // a size cast of a bit-select of the signed level type.
    assign offset = {offset_high, 11'd511 + {10'd0, weight_i[2]} + {10'd0, weight_q[2]}};
    assign save_sum = term_i ^ term_q ^ offset;
    assign save_carry = {(term_i[LANE_BITS-2:0] & term_q[LANE_BITS-2:0])
                         | (term_i[LANE_BITS-2:0] & offset[LANE_BITS-2:0])
                         | (term_q[LANE_BITS-2:0] & offset[LANE_BITS-2:0]), 1'b0};
    assign low_carry = 1'(({1'b0, save_sum[9:0]} + {1'b0, save_carry[9:0]}) >> 10);

    always_ff @(posedge setup_clk) begin
      held_sum <= save_sum[10 +: ENTRY_BITS];
      held_carry <= save_carry[10 +: ENTRY_BITS];
      held_low <= low_carry;
    end

    // the carry enters through a doubled low bit
    assign lane_entry[l] = ENTRY_BITS'(({held_sum, held_low} + {held_carry, held_low}) >> 1);
  end

  // The lanes shift their rows into one chain of table rows, so the row begun
  // at generation step g ends in row g: taps 8 down to 2, then tap 1 for the
  // thresholds 0, -2A and +2A. The chain shifts on every setup clock edge.
  // The rows shifted in before the first generation step fall out at the far
  // end, and the setup clock stops once the last row is in, which holds the
  // table without an enable.
  localparam int ROWS = TABLE_STEPS + THRESHOLD_STEPS;

  logic [ROWS-1:0][LANES-1:0][ENTRY_BITS-1:0] row;

  always_ff @(posedge setup_clk) begin
    row <= {lane_entry, row[ROWS-1:1]};
  end

  for (genvar n = 0; n < TAP_COUNT - 1; n++) begin : g_tap_table
    for (genvar m = 0; m < 16; m++) begin : g_slot
      assign tap_table[n][m] = row[4 * (TAP_COUNT - 2 - n) + m / 4][m % 4];
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_threshold_slot
    assign threshold[0][m] = row[TABLE_STEPS + 4 + m / 4][m % 4];
    assign threshold[1][m] = row[TABLE_STEPS + m / 4][m % 4];
    assign threshold[2][m] = row[TABLE_STEPS + 8 + m / 4][m % 4];
  end

  // Guard terms of taps 1 and 2 less what their selects add at the previous
  // decision's reset value (code 0, 0), for tap 3 to add to symbols 0 and 1.
  // Each term is registered before it is added, so a guard part lands one
  // step after the multiplier delivers it, and the slot-0 rows of tap 2 and
  // tap 1 land in the step after the lanes make them. The two never meet.
  localparam int TAP2_ROW_STEP = GENERATE_START + TABLE_STEPS - 2;
  localparam int THRESHOLD_ROW_STEP = GENERATE_START + TABLE_STEPS + 2;

  logic [1:0][1:0][SUM_BITS-1:0] fold;
  logic [1:0][1:0][SUM_BITS-1:0] fold_term;
  logic [1:0][1:0]               fold_carry;
  logic                          fold_load;

  for (genvar x = 0; x < 2; x++) begin : g_fold
    for (genvar c = 0; c < 2; c++) begin : g_part
      localparam int SLOT = c ? 3 : 0;

      logic [1:0] chip;
      logic [1:0] part;
      logic       tap_live;

      // symbol 0 takes chips 61, 62, 63 of taps 3, 2, 1, symbol 1 chips 62, 63 of taps 3, 2
      assign chip = 2'(3 + x - int'(product_tap));
      assign tap_live = product_tap <= 3'd2 && !(x == 1 && product_tap == 3'd0);
      assign part = guard_part(guard[2 * (4 + int'(chip)) +: 2], chip, 2'(product_tap + 3'd1), bpsk, c[0]);

      always_ff @(posedge setup_clk) begin
        fold_term[x][c] <= '0;
        fold_carry[x][c] <= 1'b0;
        if (step == 9'(TAP2_ROW_STEP - 1) || (x == 0 && step == 9'(THRESHOLD_ROW_STEP - 1))) begin
          fold_term[x][c] <= ~SUM_BITS'($signed(lane_entry[SLOT]));
          fold_carry[x][c] <= 1'b1;
        end else if (product_live && product_step[1] && tap_live && part[0] == product_step[0]) begin
          fold_term[x][c] <= SUM_BITS'($signed(guard_sum[PRODUCT_BITS:10])) ^ {SUM_BITS{part[1]}};
          fold_carry[x][c] <= part[1] & ~(product[9:0] == 10'd512);
        end
      end
    end
  end

  always_ff @(posedge setup_clk) begin
    fold_load <= step == 9'(GENERATE_START - 1);
  end

  // the carry enters through a doubled low bit
  always_ff @(posedge setup_clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int c = 0; c < 2; c++) begin
        fold[x][c] <= SUM_BITS'(({fold_load ? '0 : fold[x][c], fold_carry[x][c]} + {fold_term[x][c], fold_carry[x][c]}) >> 1);
      end
    end
  end

  // Pre-roll operands of taps 3 to 8. The guard part is decoded two steps
  // ahead and the operand, negation included, is registered one step ahead,
  // so the chain sees a plain register.
  logic [2:0]                              chip;
  logic [TAP_COUNT-3:0][1:0][1:0]          preroll_part;
  logic                                    preroll_symbol0;
  logic                                    preroll_symbol1;
  logic [TAP_COUNT-3:0][1:0][SUM_BITS-1:0] preroll_next;

  assign chip = 3'(step + 9'd9 - 9'(DECISION_STEP));

  always_ff @(posedge clk) begin
    for (int n = 0; n < TAP_COUNT - 2; n++) begin
      for (int c = 0; c < 2; c++) begin
        preroll_part[n][c] <= guard_part(guard[2 * int'(chip) +: 2], chip[1:0], 2'(n + 3), bpsk, c[0]);
      end
    end
    preroll_symbol0 <= step + 9'd1 == 9'(DECISION_STEP - 3);
    preroll_symbol1 <= step + 9'd1 == 9'(DECISION_STEP - 2);
  end

  always_comb begin
    for (int n = 0; n < TAP_COUNT - 2; n++) begin
      for (int c = 0; c < 2; c++) begin
        preroll_next[n][c] = SUM_BITS'($signed(guard_value[n + 2][preroll_part[n][c][0]]));
        if (preroll_part[n][c][1]) begin
          preroll_next[n][c] = ~preroll_next[n][c] + SUM_BITS'(!guard_half[n + 2][preroll_part[n][c][0]]);
        end
      end
    end
    if (preroll_symbol0) begin
      preroll_next[0] = fold[0];
    end
    if (preroll_symbol1) begin
      preroll_next[0] = fold[1];
    end
  end

  always_ff @(posedge clk) begin
    preroll_operand <= preroll_next;
  end

endmodule
