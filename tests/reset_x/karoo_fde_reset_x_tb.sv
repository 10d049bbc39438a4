// Four-state reset check: every control output is 0 or 1 after both resets
`timescale 1ns/1ps

module karoo_fde_reset_x_tb;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic smp_valid;
  logic smp_block;
  logic smp_last;
  logic [1:0] smp_mod;
  logic [5:0] smp_i0;
  logic [5:0] smp_q0;
  logic [5:0] smp_i1;
  logic [5:0] smp_q1;
  logic coef_valid;
  logic coef_first;
  logic [47:0] coef_data;
  logic ring_in;
  logic ring_shift;
  logic ring_update;
  logic ring_capture;
  logic scan_en;
  logic [8:0] scan_in;

  wire coef_ready;
  wire sym0_valid;
  wire sym0_first;
  wire sym0_last;
  wire sym0_packet;
  wire [1:0] sym0_mod;
  wire [7:0] sym0_i;
  wire [7:0] sym0_q;
  wire sym1_valid;
  wire sym1_first;
  wire sym1_last;
  wire sym1_packet;
  wire [1:0] sym1_mod;
  wire [7:0] sym1_i;
  wire [7:0] sym1_q;
  wire ring_out;
  wire [8:0] scan_out;

  karoo_fde dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_block    (smp_block),
    .smp_last     (smp_last),
    .smp_mod      (smp_mod),
    .smp_i0       (smp_i0),
    .smp_q0       (smp_q0),
    .smp_i1       (smp_i1),
    .smp_q1       (smp_q1),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_first   (coef_first),
    .coef_data    (coef_data),
    .sym0_valid   (sym0_valid),
    .sym0_first   (sym0_first),
    .sym0_last    (sym0_last),
    .sym0_packet  (sym0_packet),
    .sym0_mod     (sym0_mod),
    .sym0_i       (sym0_i),
    .sym0_q       (sym0_q),
    .sym1_valid   (sym1_valid),
    .sym1_first   (sym1_first),
    .sym1_last    (sym1_last),
    .sym1_packet  (sym1_packet),
    .sym1_mod     (sym1_mod),
    .sym1_i       (sym1_i),
    .sym1_q       (sym1_q),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );


  integer unknown_samples;
  integer samples;
  bit checking;

  // clocks start unknown and run once the resets are applied
  initial begin
    clk = 1'bx;
    #2.0;
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  initial begin
    ring_clk = 1'bx;
    #3.3;
    ring_clk = 1'b0;
    forever #5.0 ring_clk = ~ring_clk;
  end

  task automatic report_unknown;
    $display("RESET_X unknown at %0.3f ns: coef_ready %b sym0 valid %b first %b last %b packet %b sym1 valid %b first %b last %b packet %b ring_out %b scan_out %b",
             $realtime, coef_ready, sym0_valid, sym0_first, sym0_last, sym0_packet, sym1_valid, sym1_first,
             sym1_last, sym1_packet, ring_out, scan_out);
  endtask

  // sampled mid-cycle in each domain once both resets have acted
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if ($isunknown({coef_ready, sym0_valid, sym0_first, sym0_last, sym0_packet, sym1_valid, sym1_first,
                      sym1_last, sym1_packet, scan_out})) begin
        unknown_samples = unknown_samples + 1;
        if (unknown_samples <= 5)
          report_unknown();
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out)) begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= 5)
        report_unknown();
    end
  end

  initial begin
    unknown_samples = 0;
    samples = 0;
    checking = 1'b0;

    // everything unknown, inputs included
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    {smp_valid, smp_block, smp_last, smp_mod, smp_i0, smp_q0, smp_i1, smp_q1} = 'x;
    {coef_valid, coef_first, coef_data} = 'x;
    {ring_in, ring_shift, ring_update, ring_capture} = 'x;
    {scan_en, scan_in} = 'x;
    #1.0;

    // both resets, the other inputs idle
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    {smp_valid, smp_block, smp_last, smp_mod, smp_i0, smp_q0, smp_i1, smp_q1} = '0;
    {coef_valid, coef_first, coef_data} = '0;
    {ring_in, ring_shift, ring_update, ring_capture} = '0;
    {scan_en, scan_in} = '0;

    // 64 clk and 4 ring_clk cycles at least
    repeat (80) @(negedge clk);
    repeat (2) @(negedge ring_clk);
    checking = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // idle, then one capture read out of the ring
    repeat (300) @(negedge clk);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    repeat (64) @(negedge ring_clk);
    ring_shift = 1'b0;
    repeat (200) @(negedge clk);

    if (unknown_samples == 0 && samples > 0) begin
      $display("RESET_X PASS: no control output unknown in %0d cycles after reset", samples);
      $finish;
    end else begin
      $display("RESET_X FAIL: %0d samples with an unknown control output", unknown_samples);
      $fatal(1);
    end
  end

endmodule
