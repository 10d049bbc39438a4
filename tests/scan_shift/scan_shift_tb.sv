// Scan shift through every chain of the placed netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_BITS = 8192;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  karoo_fde dut (
    .smp_valid(1'b0),
    .smp_block(1'b0),
    .smp_last(1'b0),
    .smp_mod(2'b00),
    .smp_i0(6'd0),
    .smp_q0(6'd0),
    .smp_i1(6'd0),
    .smp_q1(6'd0),
    .coef_valid(1'b0),
    .coef_ready(),
    .coef_first(1'b0),
    .coef_data(48'd0),
    .sym0_valid(),
    .sym0_first(),
    .sym0_last(),
    .sym0_packet(),
    .sym0_mod(),
    .sym0_i(),
    .sym0_q(),
    .sym1_valid(),
    .sym1_first(),
    .sym1_last(),
    .sym1_packet(),
    .sym1_mod(),
    .sym1_i(),
    .sym1_q(),
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_out(),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 100 MHz. The ring clock runs 3 ns behind, since the two
  // are asynchronous in operation.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3.0;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // chain lengths and patterns
  int length [CHAINS];
  int bits [CHAINS];
  logic pattern [CHAINS][MAX_BITS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];
  int finished = 0;

  initial begin
    int seed;
    int given;
    seed = 7;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), given)) begin
        $display("FAIL no length given for chain %0d", n);
        $finish;
      end
      length[n] = given;
      bits[n] = length[n] + 16;
      if (bits[n] > MAX_BITS) begin
        $display("FAIL chain %0d is longer than the bench allows", n);
        $finish;
      end
      for (int k = 0; k < bits[n]; k++) begin
        pattern[n][k] = $random(seed);
      end
      errors[n] = 0;
      first_error[n] = -1;
      checked[n] = 0;
    end
  end

  // Bit k enters before shift edge k. Every flop inverts, so after edge k
  // scan_out shows bit k - length + 1, inverted for an odd length.
  task automatic shift_edge(input int n, input int k);
    int index;
    logic expected;
    index = k - length[n] + 1;
    if (index >= 0 && index < bits[n]) begin
      expected = pattern[n][index] ^ (length[n] % 2 == 1);
      checked[n]++;
      if (scan_out[n] !== expected) begin
        errors[n]++;
        if (first_error[n] < 0) begin
          first_error[n] = index;
        end
      end
    end
    if (index == bits[n] - 1) begin
      finished++;
    end
    scan_in[n] = (k + 1 < bits[n]) ? pattern[n][k + 1] : 1'b0;
  endtask

  int core_edge = 0;
  int ring_edge = 0;

  initial begin
    #1.0;
    for (int n = 0; n < CHAINS; n++) begin
      scan_in[n] = pattern[n][0];
    end
  end

  // check and drive at the falling edge, half a period after each shift
  always @(negedge clk) begin
    for (int n = 0; n < CHAINS - 1; n++) begin
      shift_edge(n, core_edge);
    end
    core_edge++;
  end

  always @(negedge ring_clk) begin
    shift_edge(CHAINS - 1, ring_edge);
    ring_edge++;
  end

  initial begin
    int failed;
    wait (finished == CHAINS);
    failed = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (errors[n] == 0 && checked[n] == bits[n]) begin
        $display("PASS chain %0d: %0d bits through %0d flops, %0s at scan_out",
                 n, bits[n], length[n], (length[n] % 2 == 1) ? "inverted" : "true");
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong, the first at bit %0d",
                 n, errors[n], bits[n], first_error[n]);
        failed++;
      end
    end
    if (failed) begin
      $display("FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS all %0d chains", CHAINS);
    $finish;
  end

endmodule
