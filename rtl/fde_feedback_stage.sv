// Delay-feedback butterfly stage of both transform paths.
//
// The stage takes its input stream in groups of 2*DELAY samples. During the
// first half of a group it stores the input and emits the stored difference of
// the previous group. During the second half it emits the sum of the stored and
// the incoming sample and stores their difference. The forward stage (ROTATE)
// turns the second input by -j, the inverse stage turns the difference by +j,
// wherever the position bit above the group bit is set.
module fde_feedback_stage
  import fde_pkg::*;
#(
  parameter int DELAY = 1,
  parameter bit INVERSE = 0,
  parameter bit ROTATE = 0,
  // advances from the transform input to this stage's input
  parameter int LATENCY = 1
) (
  input  logic                     clk,
  input  logic [7:0]               position,
  input  logic                     halve,
  input  logic [2*SAMPLE_BITS-1:0] in_data,
  output logic [2*SAMPLE_BITS-1:0] out_data
);

  localparam int GROUP_BIT = $clog2(DELAY);
  localparam logic [7:0] OFFSET = 8'(1 - LATENCY);

  logic second;
  logic rotate;
  logic [2*SAMPLE_BITS-1:0] delay_input;
  logic [2*SAMPLE_BITS-1:0] delay_output;
  logic [2*SAMPLE_BITS-1:0] sum;
  logic [2*SAMPLE_BITS-1:0] difference;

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

  // group control
  if (LATENCY == 0) begin : g_position_direct
    // only the first forward stage (delay 128, no trivial multiply) sits at the input
    assign second = position[GROUP_BIT];
    assign rotate = 1'b0;
  end else begin : g_position_registered
    // decoded one advance ahead from the input position
    always_ff @(posedge clk) begin
      second <= 1'((position + OFFSET) >> GROUP_BIT);
      rotate <= ROTATE && (2'((position + OFFSET) >> GROUP_BIT) == 2'b11);
    end
  end

  // butterflies
  for (genvar path = 0; path < 2; path++) begin : g_path
    localparam int BASE = path * SAMPLE_BITS;

    logic [WORD_BITS-1:0] a_i;
    logic [WORD_BITS-1:0] a_q;
    logic [WORD_BITS-1:0] b_i;
    logic [WORD_BITS-1:0] b_q;
    logic [WORD_BITS:0] sum_i;
    logic [WORD_BITS:0] sum_q;
    logic [WORD_BITS:0] difference_i;
    logic [WORD_BITS:0] difference_q;

    assign a_i = delay_output[BASE +: WORD_BITS];
    assign a_q = delay_output[BASE + WORD_BITS +: WORD_BITS];
    assign b_i = in_data[BASE +: WORD_BITS];
    assign b_q = in_data[BASE + WORD_BITS +: WORD_BITS];

    if (!INVERSE) begin : g_forward
      // -j on the second input
      always_comb begin
        if (rotate) begin
          sum_i = extend(a_i) + extend(b_q);
          sum_q = extend(a_q) - extend(b_i);
          difference_i = extend(a_i) - extend(b_q);
          difference_q = extend(a_q) + extend(b_i);
        end else begin
          sum_i = extend(a_i) + extend(b_i);
          sum_q = extend(a_q) + extend(b_q);
          difference_i = extend(a_i) - extend(b_i);
          difference_q = extend(a_q) - extend(b_q);
        end
      end
    end else begin : g_inverse
      // +j on the difference
      always_comb begin
        sum_i = extend(a_i) + extend(b_i);
        sum_q = extend(a_q) + extend(b_q);
        if (rotate) begin
          difference_i = extend(b_q) - extend(a_q);
          difference_q = extend(a_i) - extend(b_i);
        end else begin
          difference_i = extend(a_i) - extend(b_i);
          difference_q = extend(a_q) - extend(b_q);
        end
      end
    end

    assign sum[BASE +: SAMPLE_BITS] = {halve_saturate(sum_q, halve), halve_saturate(sum_i, halve)};
    assign difference[BASE +: SAMPLE_BITS] = {halve_saturate(difference_q, halve), halve_saturate(difference_i, halve)};
  end

  assign delay_input = second ? difference : in_data;

  always_ff @(posedge clk) begin
    out_data <= second ? sum : delay_output;
  end

  // delay
  if (DELAY >= 32) begin : g_memory
    logic [GROUP_BIT-1:0] slot;

    if (LATENCY == 0) begin : g_slot_direct
      assign slot = position[GROUP_BIT-1:0];
    end else begin : g_slot_registered
      always_ff @(posedge clk) begin
        slot <= GROUP_BIT'(position + OFFSET);
      end
    end

    // a slot written in advance t is read back in advance t + DELAY, so the read
    // address leads the write address by the three registers of the wrapper
    fde_ram_2p #(
      .DEPTH(DELAY)
    ) u_ram (
      .clk(clk),
      .read_address(slot + GROUP_BIT'(3)),
      .write_address(slot),
      .write_data(delay_input),
      .read_data(delay_output)
    );
  end else begin : g_flops
    fde_delay_line #(
      .WIDTH(2 * SAMPLE_BITS),
      .DEPTH(DELAY)
    ) u_delay (
      .clk(clk),
      .in_data(delay_input),
      .out_data(delay_output)
    );
  end

endmodule
