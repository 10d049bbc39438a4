// Decision-feedback engine. It takes one block at a time from the block
// buffer, works out the block's constants, then decides one data symbol a
// cycle. Taps 8 to 3 form a transposed chain in which every stage adds its
// table entry, selected by the latest decision, to the sum of a later symbol.
// Tap 2 is added in the candidate cycle, which compares the sum against tap 1
// and the slicer thresholds for all 16 previous decisions, so the decision
// cycle is only a select by the previous decision.
module fde_dfe_engine
  import fde_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            block_ready,
  input  logic                            block_packet,
  input  logic [1:0]                      block_mod,
  output logic                            block_take,
  output logic                            read_enable,
  output logic [7:0]                      read_word,
  input  logic [PAIR_BITS-1:0]            read_data,
  output logic                            block_done,
  input  logic [TAP_COUNT*2*TAP_BITS-1:0] taps,
  input  logic [SCALE_BITS-1:0]           scale_bpsk,
  input  logic [SCALE_BITS-1:0]           scale_qpsk,
  input  logic [SCALE_BITS-1:0]           scale_qam16,
  input  logic [15:0]                     guard,
  output logic                            sym_valid,
  output logic                            sym_first,
  output logic                            sym_last,
  output logic                            sym_packet,
  output logic [1:0]                      sym_mod,
  output logic [SOFT_BITS-1:0]            sym_i,
  output logic [SOFT_BITS-1:0]            sym_q,
  output logic                            idle
);

  localparam int ENTRY_BITS = TAP_BITS + 1;
  localparam int INPUT_BITS_ROTATED = WORD_BITS + 1;

  // Steps from the block take. The constants are complete at step 47, so
  // symbol 0 is decided at step 48 and enters the chain eight steps earlier.
  localparam int DECISION_STEP = 48;
  localparam int ENTRY_STEP = DECISION_STEP - 8;
  localparam int FIRST_READ_STEP = ENTRY_STEP - BUFFER_READ_LATENCY;
  localparam int LAST_READ_STEP = FIRST_READ_STEP + DATA_SYMBOLS - 2;
  localparam int LAST_DECISION_STEP = DECISION_STEP + DATA_SYMBOLS - 1;
  localparam int DONE_STEP = ENTRY_STEP + DATA_SYMBOLS;

  // The last table row shifts in at the end of this step.
  localparam int SETUP_LAST_STEP = DECISION_STEP - 2;

  logic engine_clk;
  logic setup_clk;
  logic active;
  logic setup;

  fde_clock_gate u_clock_gate (
    .clk(clk),
    .enable(active | block_ready | rst),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // The constants' registers change only in the setup steps, so they run on
  // their own clock and need no hold multiplexers.
  fde_clock_gate u_setup_clock_gate (
    .clk(clk),
    .enable(setup | rst),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  // block control
  logic [8:0] step;
  logic [8:0] next_step;
  logic [8:0] read_offset;
  logic       decide;
  logic       packet;
  logic [1:0] mode;
  logic       bpsk;
  logic       qam;

  assign next_step = step + 9'd1;
  assign read_offset = next_step - 9'(FIRST_READ_STEP);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      active <= 1'b0;
      setup <= 1'b0;
      block_take <= 1'b0;
      step <= '0;
      read_enable <= 1'b0;
      block_done <= 1'b0;
      decide <= 1'b0;
    end else if (!active) begin
      active <= block_ready;
      setup <= block_ready;
      block_take <= block_ready;
      step <= '0;
      decide <= 1'b0;
    end else begin
      block_take <= 1'b0;
      step <= next_step;
      read_enable <= next_step >= 9'(FIRST_READ_STEP) && next_step <= 9'(LAST_READ_STEP) && !read_offset[0];
      block_done <= next_step == 9'(DONE_STEP);
      if (step == 9'(SETUP_LAST_STEP)) begin
        setup <= 1'b0;
      end
      if (next_step == 9'(DECISION_STEP)) begin
        decide <= 1'b1;
      end
      if (step == 9'(LAST_DECISION_STEP)) begin
        decide <= 1'b0;
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!active) begin
      packet <= block_packet;
      mode <= block_mod;
    end
    read_word <= 8'(FIRST_DATA_WORD) + read_offset[8:1];
  end

  assign bpsk = mode == MOD_BPSK;
  assign qam = mode[1];

  // per-block constants
  logic [TAP_COUNT-2:0][15:0][ENTRY_BITS-1:0] tap_table;
  logic [2:0][15:0][ENTRY_BITS-1:0]           threshold;
  logic [TAP_COUNT-3:0][1:0][SUM_BITS-1:0]    preroll_operand;

  fde_dfe_constants #(
    .DECISION_STEP(DECISION_STEP)
  ) u_constants (
    .clk(engine_clk),
    .setup_clk(setup_clk),
    .step(step),
    .bpsk(bpsk),
    .table_scale(bpsk ? scale_bpsk : qam ? scale_qam16 : scale_qpsk),
    .guard_scale(scale_bpsk),
    .taps(taps),
    .guard(guard),
    .tap_table(tap_table),
    .threshold(threshold),
    .preroll_operand(preroll_operand)
  );

  // Decision register, one copy per consumer. Each holds {I code, Q code},
  // codes 0 to 3 for the levels -3, -1, +1, +3 (0, -1, +1, 0 in pi/2-BPSK),
  // and returns to code 0, 0 between blocks. All but the loop copy are one-hot
  // slots. Taps 3 and 2 have a slot set per axis for each pair of comparator
  // groups and the soft symbol one per axis. Each chain stage has one set for
  // both axes, and the Q axis takes its slots in the order of the Q slot
  // index. A chain or tap 3 slot set is empty outside the decisions, and its
  // extra slot then picks the pre-roll operand.
  localparam int COPIES = 2;
  localparam int GROUPS = 4;
  localparam int SLOTS = 17;
  localparam int PREROLL_SLOT = 16;

  (* keep *) logic [3:0]                             decision_loop;
  (* keep *) logic [TAP_COUNT-3:1][SLOTS-1:0]        decision_chain;
  (* keep *) logic [COPIES-1:0][1:0][SLOTS-1:0]      decision_tap3;
  (* keep *) logic [COPIES-1:0][1:0][15:0]           decision_tap2;
  (* keep *) logic [1:0][15:0]                       decision_soft;

  // input sample, derotated for pi/2-BPSK
  logic [1:0]                           entry_index;
  logic signed [WORD_BITS-1:0]          sample_i;
  logic signed [WORD_BITS-1:0]          sample_q;
  logic signed [INPUT_BITS_ROTATED-1:0] entry_i;
  logic signed [INPUT_BITS_ROTATED-1:0] entry_q;

  assign entry_index = 2'(step - 9'(ENTRY_STEP));
  assign sample_i = entry_index[0] ? read_data[2*SAMPLE_BITS-WORD_BITS-1 -: WORD_BITS] : read_data[WORD_BITS-1:0];
  assign sample_q = entry_index[0] ? read_data[PAIR_BITS-1 -: WORD_BITS] : read_data[SAMPLE_BITS-1 -: WORD_BITS];

  always_ff @(posedge engine_clk) begin
    case (bpsk ? entry_index : 2'd0)
      2'd0: begin
        entry_i <= INPUT_BITS_ROTATED'(sample_i);
        entry_q <= INPUT_BITS_ROTATED'(sample_q);
      end
      2'd1: begin
        entry_i <= INPUT_BITS_ROTATED'(sample_q);
        entry_q <= -INPUT_BITS_ROTATED'(sample_i);
      end
      2'd2: begin
        entry_i <= -INPUT_BITS_ROTATED'(sample_i);
        entry_q <= -INPUT_BITS_ROTATED'(sample_q);
      end
      default: begin
        entry_i <= -INPUT_BITS_ROTATED'(sample_q);
        entry_q <= INPUT_BITS_ROTATED'(sample_i);
      end
    endcase
  end

  // One-hot select of a table entry or the pre-roll operand
  function automatic logic [SUM_BITS-1:0] pick(input logic [15:0][ENTRY_BITS-1:0] entries,
                                               input logic [SUM_BITS-1:0] preroll, input logic [SLOTS-1:0] hot);
    logic [SUM_BITS-1:0] value;
    value = preroll & {SUM_BITS{hot[PREROLL_SLOT]}};
    for (int m = 0; m < 16; m++) begin
      value = value | (SUM_BITS'($signed(entries[m])) & {SUM_BITS{hot[m]}});
    end
    return value;
  endfunction

  // chain of taps 8 down to 4
  logic [TAP_COUNT-3:1][1:0][SUM_BITS-1:0] chain;
  logic [TAP_COUNT-3:1][1:0][SUM_BITS-1:0] chain_operand;

  // Q slot {y, ~x} of the decision {x, y} as a permutation of one-hot slots
  function automatic logic [SLOTS-1:0] quadrature(input logic [SLOTS-1:0] hot);
    logic [SLOTS-1:0] permuted;
    permuted[PREROLL_SLOT] = hot[PREROLL_SLOT];
    for (int m = 0; m < 16; m++) begin
      permuted[5'({2'(m), ~2'(m >> 2)})] = hot[m];
    end
    return permuted;
  endfunction

  for (genvar n = 1; n < TAP_COUNT - 2; n++) begin : g_chain_operand
    assign chain_operand[n][0] = pick(tap_table[n + 1], preroll_operand[n][0], decision_chain[n]);
    assign chain_operand[n][1] = pick(tap_table[n + 1], preroll_operand[n][1], quadrature(decision_chain[n]));
  end

  always_ff @(posedge engine_clk) begin
    chain[TAP_COUNT-3][0] <= SUM_BITS'(entry_i) + chain_operand[TAP_COUNT-3][0];
    chain[TAP_COUNT-3][1] <= SUM_BITS'(entry_q) + chain_operand[TAP_COUNT-3][1];
    for (int n = 1; n < TAP_COUNT - 3; n++) begin
      for (int c = 0; c < 2; c++) begin
        chain[n][c] <= chain[n + 1][c] + chain_operand[n][c];
      end
    end
  end

  // tap 3, one copy for each comparator group
  logic [COPIES-1:0][1:0][SUM_BITS-1:0]      tap3_operand;
  (* keep *) logic [GROUPS-1:0][1:0][SUM_BITS-1:0] chain_last;

  for (genvar k = 0; k < COPIES; k++) begin : g_tap3
    for (genvar c = 0; c < 2; c++) begin : g_axis
      assign tap3_operand[k][c] = pick(tap_table[1], preroll_operand[0][c], decision_tap3[k][c]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_chain_last
    (* keep *) always_ff @(posedge engine_clk) begin
      for (int c = 0; c < 2; c++) begin
        chain_last[g][c] <= chain[1][c] + tap3_operand[g * COPIES / GROUPS][c];
      end
    end
  end

  // Candidate cycle: add tap 2 and compare against every candidate's
  // thresholds. Each comparison is one three-operand add, so the sum with
  // tap 2 is kept in carry-save form and every comparison reduces it with its
  // threshold and takes the sign of one carry chain. Each group of four
  // candidates has its own copy of the carry-save sum.
  logic [COPIES-1:0][1:0][ENTRY_BITS-1:0] tap2_entry;
  logic [1:0][15:0][1:0]                  candidate_code;
  logic [1:0][SUM_BITS-1:0]               chain_held;
  logic [1:0][ENTRY_BITS-1:0]             tap2_held;

  for (genvar k = 0; k < COPIES; k++) begin : g_tap2
    for (genvar c = 0; c < 2; c++) begin : g_axis
      always_comb begin
        tap2_entry[k][c] = '0;
        for (int m = 0; m < 16; m++) begin
          tap2_entry[k][c] = tap2_entry[k][c] | (tap_table[0][m] & {ENTRY_BITS{decision_tap2[k][c][m]}});
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int COPY = g * COPIES / GROUPS;

    for (genvar c = 0; c < 2; c++) begin : g_axis
      logic [SUM_BITS-1:0] half_sum;
      logic [SUM_BITS-2:0] half_carry;

      assign half_sum = chain_last[g][c] ^ SUM_BITS'($signed(tap2_entry[COPY][c]));
      assign half_carry = chain_last[g][c][SUM_BITS-2:0] & (SUM_BITS - 1)'($signed(tap2_entry[COPY][c]));

      for (genvar m = g * 16 / GROUPS; m < (g + 1) * 16 / GROUPS; m++) begin : g_candidate
        logic [2:0] at_least;

        for (genvar k = 0; k < 3; k++) begin : g_threshold
          logic [SUM_BITS-1:0] bound;
          logic [SUM_BITS-1:0] save_sum;
          logic [SUM_BITS-1:0] save_carry;
          logic [SUM_BITS-1:0] margin;

          assign bound = SUM_BITS'($signed(threshold[k][m]));
          assign save_sum = half_sum ^ bound;
          assign save_carry = {half_carry | (half_sum[SUM_BITS-2:0] & bound[SUM_BITS-2:0]), 1'b0};
          assign margin = save_sum + save_carry;
          assign at_least[k] = !margin[SUM_BITS-1];
        end

        always_ff @(posedge engine_clk) begin
          if (c == 1 && bpsk) begin
            candidate_code[c][m] <= 2'd0;
          end else if (qam) begin
            candidate_code[c][m] <= {at_least[1], at_least[1] ? at_least[2] : at_least[0]};
          end else begin
            candidate_code[c][m] <= {at_least[1], !at_least[1]};
          end
        end
      end
    end
  end

  // the soft symbol adds the two parts in the next cycle
  always_ff @(posedge engine_clk) begin
    chain_held <= chain_last[0];
    tap2_held <= tap2_entry[0];
  end

  // decision cycle
  logic [3:0] decision_next;

  assign decision_next = decide ? {candidate_code[0][decision_loop], candidate_code[1][{decision_loop[1:0], ~decision_loop[3:2]}]} : 4'd0;

  (* keep *) always_ff @(posedge engine_clk) begin
    decision_loop <= decision_next;
  end

  // One-hot slots of the next decision, per axis. The chain and tap 3 slots
  // are empty outside the decisions, the others keep code 0, 0 there.
  logic [1:0][15:0]      decision_slot;
  logic [1:0][SLOTS-1:0] decision_hot;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      decision_slot[0][m] = decision_next == 4'(m);
      decision_slot[1][m] = {decision_next[1:0], ~decision_next[3:2]} == 4'(m);
    end
    for (int c = 0; c < 2; c++) begin
      decision_hot[c] = {!decide, decision_slot[c] & {16{decide}}};
    end
  end

  for (genvar n = 1; n < TAP_COUNT - 2; n++) begin : g_decision_chain
    (* keep *) always_ff @(posedge engine_clk) begin
      decision_chain[n] <= decision_hot[0];
    end
  end

  for (genvar k = 0; k < COPIES; k++) begin : g_decision_tap3
    (* keep *) always_ff @(posedge engine_clk) begin
      decision_tap3[k] <= decision_hot;
    end
  end

  (* keep *) always_ff @(posedge engine_clk) begin
    for (int c = 0; c < 2; c++) begin
      decision_soft[c] <= decision_slot[c];
    end
  end

  for (genvar k = 0; k < COPIES; k++) begin : g_decision_tap2
    (* keep *) always_ff @(posedge engine_clk) begin
      decision_tap2[k] <= decision_slot;
    end
  end

  // Soft symbol: the sum less tap 1 at the previous decision. The sum is
  // registered on the free clock and saturated in the next cycle, so the lane
  // outputs follow the decision by two cycles.
  logic [1:0][SUM_BITS-1:0] engine_sum;

  for (genvar c = 0; c < 2; c++) begin : g_engine_sum
    assign engine_sum[c] = chain_held[c] + SUM_BITS'($signed(tap2_held[c])) + pick(threshold[1], '0, {1'b0, decision_soft[c]});
  end

  // soft stage on the free clock
  logic                                           soft_valid;
  logic                                           soft_first;
  logic                                           soft_last;
  logic                                           soft_packet;
  logic [1:0]                                     soft_mod;
  logic [1:0][SUM_BITS-1:WORD_BITS-SOFT_BITS]     soft_sum;
  logic [1:0][SOFT_BITS-1:0]                      soft_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= decide;
    end
  end

  // The engine is idle once its last symbol has left the soft stage.
  assign idle = !active && !soft_valid;

  always_ff @(posedge clk) begin
    if (decide) begin
      soft_first <= step == 9'(DECISION_STEP);
      soft_last <= step == 9'(LAST_DECISION_STEP);
      soft_packet <= packet && step == 9'(DECISION_STEP);
      soft_mod <= mode;
      soft_sum[0] <= engine_sum[0][SUM_BITS-1:WORD_BITS-SOFT_BITS];
      soft_sum[1] <= engine_sum[1][SUM_BITS-1:WORD_BITS-SOFT_BITS];
    end
  end

  // saturation
  for (genvar c = 0; c < 2; c++) begin : g_soft
    logic [SUM_BITS-1:WORD_BITS-SOFT_BITS] shifted;

    assign shifted = soft_sum[c];

    always_comb begin
      if (shifted[SUM_BITS-1] && !(&shifted[SUM_BITS-2:SOFT_BITS-1+WORD_BITS-SOFT_BITS])) begin
        soft_symbol[c] = {1'b1, {(SOFT_BITS - 1){1'b0}}};
      end else if (!shifted[SUM_BITS-1] && (|shifted[SUM_BITS-2:SOFT_BITS-1+WORD_BITS-SOFT_BITS])) begin
        soft_symbol[c] = {1'b0, {(SOFT_BITS - 1){1'b1}}};
      end else begin
        soft_symbol[c] = shifted[SOFT_BITS-1+WORD_BITS-SOFT_BITS:WORD_BITS-SOFT_BITS];
      end
    end
  end

  // lane outputs on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
      sym_last <= 1'b0;
      sym_packet <= 1'b0;
      sym_mod <= '0;
      sym_i <= '0;
      sym_q <= '0;
    end else begin
      sym_valid <= soft_valid;
      if (soft_valid) begin
        sym_first <= soft_first;
        sym_last <= soft_last;
        sym_packet <= soft_packet;
        sym_mod <= soft_mod;
        sym_i <= soft_symbol[0];
        sym_q <= soft_symbol[1];
      end
    end
  end

endmodule
