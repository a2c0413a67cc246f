// ======================================================================
// scripts/scan_shift_tb.sv
// Shift of a known pattern through every scan chain
// ======================================================================

module scan_shift_tb;

  localparam int Chains    = 8;
  localparam int HalfCycle = 5;
  localparam int Margin    = 64;

  logic              clock   = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int          length   [Chains];
  bit          inverts  [Chains];
  logic [31:0] lfsr     [Chains];
  bit          sent     [Chains][$];
  int          checked  [Chains];
  int          mismatch [Chains];
  int          cycles;
  int          failed;

  // ----------------------------------------------------------------------
  // Design in shift mode
  // ----------------------------------------------------------------------
  // Both clock ports run from one 100 MHz source and both resets are held
  // inactive. Data inputs stay open, since with scan_en high no flop
  // takes them.
  /* verilator lint_off PINMISSING */
  tubeworm_kf dut (
    .clk       (clock),
    .axi_clk   (clock),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  /* verilator lint_on PINMISSING */

  always #HalfCycle clock = ~clock;

  // ----------------------------------------------------------------------
  // Chain table
  // ----------------------------------------------------------------------
  initial begin
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("inverts%0d=%%d", chain), value)) begin
        $fatal(1, "no polarity for chain %0d", chain);
      end
      inverts[chain] = value[0];
      lfsr[chain]    = 32'h1ace_0001 + 32'(chain) * 32'h0101_0101;
      if (length[chain] > cycles) cycles = length[chain];
    end
    cycles = 2 * cycles + Margin;
  end

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------
  // Each falling edge first reads scan_out, which holds the bit sent
  // exactly length edges earlier, then drives the next bit of the chain's
  // own pseudo-random sequence, so that crossed chains differ too.
  initial begin
    failed = 0;
    for (int shift = 0; shift < cycles; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < Chains; chain++) begin
        if (shift >= length[chain]) begin
          bit expected;
          expected = sent[chain][shift - length[chain]] ^ inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatch[chain] == 0) begin
              $display("chain %0d: bit %0d read %b after %0d shifts, %b expected",
                       chain, shift - length[chain], scan_out[chain], length[chain], expected);
            end
            mismatch[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d flops, %0d bits read, %0d wrong", chain, length[chain], checked[chain], mismatch[chain]);
      if (mismatch[chain] != 0 || checked[chain] < length[chain]) failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, Chains);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
