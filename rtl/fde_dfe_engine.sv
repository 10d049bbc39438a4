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
  logic       history_valid;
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
      history_valid <= 1'b0;
      decide <= 1'b0;
    end else if (!active) begin
      active <= block_ready;
      setup <= block_ready;
      block_take <= block_ready;
      step <= '0;
      history_valid <= 1'b0;
      decide <= 1'b0;
    end else begin
      block_take <= 1'b0;
      step <= next_step;
      read_enable <= next_step >= 9'(FIRST_READ_STEP) && next_step <= 9'(LAST_READ_STEP) && !read_offset[0];
      block_done <= next_step == 9'(DONE_STEP);
      if (step == 9'(SETUP_LAST_STEP)) begin
        setup <= 1'b0;
      end
      if (step == 9'(DECISION_STEP)) begin
        history_valid <= 1'b1;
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
  assign idle = !active;

  // per-block constants
  logic [TAP_COUNT-2:0][15:0][ENTRY_BITS-1:0] tap_table;
  logic [2:0][15:0][ENTRY_BITS-1:0]           threshold;
  logic [TAP_COUNT-3:0][1:0][SUM_BITS-1:0]    preroll_operand;
  logic [TAP_COUNT-3:0][1:0]                  preroll_carry;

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
    .preroll_operand(preroll_operand),
    .preroll_carry(preroll_carry)
  );

  // Decision register, one copy per consumer. Each holds {I code, Q code},
  // codes 0 to 3 for the levels -3, -1, +1, +3 (0, -1, +1, 0 in pi/2-BPSK),
  // and returns to code 0, 0 between blocks. Tap 2 gets its copies as one-hot
  // slots, one set for each half of the comparators.
  localparam int GROUPS = 2;

  (* keep *) logic [3:0]                     decision_loop;
  (* keep *) logic [3:0]                     decision_chain;
  (* keep *) logic [3:0]                     decision_soft;
  (* keep *) logic [GROUPS-1:0][1:0][15:0]   decision_tap2;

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

  // chain of taps 8 down to 3
  logic [TAP_COUNT-3:1][1:0][SUM_BITS-1:0] chain;
  logic [TAP_COUNT-3:0][1:0][SUM_BITS-1:0] chain_operand;
  logic [1:0][3:0]                         chain_slot;

  assign chain_slot[0] = decision_chain;
  assign chain_slot[1] = {decision_chain[1:0], ~decision_chain[3:2]};

  always_comb begin
    for (int n = 0; n < TAP_COUNT - 2; n++) begin
      for (int c = 0; c < 2; c++) begin
        chain_operand[n][c] = history_valid ? SUM_BITS'($signed(tap_table[n + 1][chain_slot[c]])) : preroll_operand[n][c];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    chain[TAP_COUNT-3][0] <= SUM_BITS'(entry_i) + chain_operand[TAP_COUNT-3][0]
                             + SUM_BITS'(!history_valid && preroll_carry[TAP_COUNT-3][0]);
    chain[TAP_COUNT-3][1] <= SUM_BITS'(entry_q) + chain_operand[TAP_COUNT-3][1]
                             + SUM_BITS'(!history_valid && preroll_carry[TAP_COUNT-3][1]);
    for (int n = 1; n < TAP_COUNT - 3; n++) begin
      for (int c = 0; c < 2; c++) begin
        chain[n][c] <= chain[n + 1][c] + chain_operand[n][c] + SUM_BITS'(!history_valid && preroll_carry[n][c]);
      end
    end
  end

  // tap 3, one copy for each comparator half
  (* keep *) logic [GROUPS-1:0][1:0][SUM_BITS-1:0] chain_last;

  for (genvar g = 0; g < GROUPS; g++) begin : g_chain_last
    (* keep *) always_ff @(posedge engine_clk) begin
      for (int c = 0; c < 2; c++) begin
        chain_last[g][c] <= chain[1][c] + chain_operand[0][c] + SUM_BITS'(!history_valid && preroll_carry[0][c]);
      end
    end
  end

  // candidate cycle: add tap 2, compare against every candidate's thresholds
  logic [GROUPS-1:0][1:0][SUM_BITS-1:0] shared_sum;
  logic [1:0][15:0][1:0]                candidate_code;
  logic [1:0][SUM_BITS-1:0]             shared_sum_held;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar c = 0; c < 2; c++) begin : g_axis
      logic [ENTRY_BITS-1:0] tap2_entry;

      always_comb begin
        tap2_entry = '0;
        for (int m = 0; m < 16; m++) begin
          tap2_entry = tap2_entry | (tap_table[0][m] & {ENTRY_BITS{decision_tap2[g][c][m]}});
        end
      end

      assign shared_sum[g][c] = chain_last[g][c] + SUM_BITS'($signed(tap2_entry));

      for (genvar m = g * 16 / GROUPS; m < (g + 1) * 16 / GROUPS; m++) begin : g_candidate
        logic [2:0]          at_least;
        logic [SUM_BITS-1:0] margin [3];

        for (genvar k = 0; k < 3; k++) begin : g_threshold
          assign margin[k] = shared_sum[g][c] + SUM_BITS'($signed(threshold[k][m]));
          assign at_least[k] = !margin[k][SUM_BITS-1];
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

  always_ff @(posedge engine_clk) begin
    shared_sum_held <= shared_sum[0];
  end

  // decision cycle
  logic [3:0] decision_next;

  assign decision_next = decide ? {candidate_code[0][decision_loop], candidate_code[1][{decision_loop[1:0], ~decision_loop[3:2]}]} : 4'd0;

  (* keep *) always_ff @(posedge engine_clk) begin
    decision_loop <= decision_next;
  end

  (* keep *) always_ff @(posedge engine_clk) begin
    decision_chain <= decision_next;
  end

  (* keep *) always_ff @(posedge engine_clk) begin
    decision_soft <= decision_next;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_decision_tap2
    (* keep *) always_ff @(posedge engine_clk) begin
      for (int m = 0; m < 16; m++) begin
        decision_tap2[g][0][m] <= decision_next == 4'(m);
        decision_tap2[g][1][m] <= {decision_next[1:0], ~decision_next[3:2]} == 4'(m);
      end
    end
  end

  // soft symbol: the sum less tap 1 at the previous decision
  logic [1:0][3:0]                      soft_slot;
  logic [1:0][SUM_BITS-1:0]             engine_sum;
  logic [1:0][SOFT_BITS-1:0]            soft_symbol;

  assign soft_slot[0] = decision_soft;
  assign soft_slot[1] = {decision_soft[1:0], ~decision_soft[3:2]};

  for (genvar c = 0; c < 2; c++) begin : g_soft
    logic [SUM_BITS-1:0] shifted;

    assign engine_sum[c] = shared_sum_held[c] + SUM_BITS'($signed(threshold[1][soft_slot[c]]));
    assign shifted = $signed(engine_sum[c]) >>> (WORD_BITS - SOFT_BITS);

    always_comb begin
      if (shifted[SUM_BITS-1] && !(&shifted[SUM_BITS-2:SOFT_BITS-1])) begin
        soft_symbol[c] = {1'b1, {(SOFT_BITS - 1){1'b0}}};
      end else if (!shifted[SUM_BITS-1] && (|shifted[SUM_BITS-2:SOFT_BITS-1])) begin
        soft_symbol[c] = {1'b0, {(SOFT_BITS - 1){1'b1}}};
      end else begin
        soft_symbol[c] = shifted[SOFT_BITS-1:0];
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
      sym_valid <= decide;
      if (decide) begin
        sym_first <= step == 9'(DECISION_STEP);
        sym_last <= step == 9'(LAST_DECISION_STEP);
        sym_packet <= packet && step == 9'(DECISION_STEP);
        sym_mod <= mode;
        sym_i <= soft_symbol[0];
        sym_q <= soft_symbol[1];
      end
    end
  end

endmodule
