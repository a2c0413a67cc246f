// ======================================================================
// peak_finder_tb.sv
// Peak scan on hand-made and random histograms
// ======================================================================

`timescale 1ns / 1ps

module peak_finder_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5208 clk = !clk;

  // ====================================================================
  // Design under test and bank stand-ins
  // ====================================================================

  logic        scan_start;
  logic        banks_free;
  logic        scan_done;
  logic        finder_idle;
  logic        scan_read;
  logic [3:0]  scan_addr;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic [15:0] touched0;
  logic [15:0] touched1;
  logic [4:0]  seed_count;
  logic [3:0]  seed_index;
  logic [4:0]  seed_angle;
  logic [3:0]  seed_bin;
  logic        cnt_peak_drop;
  logic [3:0]  thresh;

  peak_finder u_peak_finder (
    .clk           (clk),
    .reset         (reset),
    .thresh        (thresh),
    .scan_start    (scan_start),
    .banks_free    (banks_free),
    .scan_done     (scan_done),
    .finder_idle   (finder_idle),
    .scan_read     (scan_read),
    .scan_addr     (scan_addr),
    .bank0_rdata   (bank0_rdata),
    .bank1_rdata   (bank1_rdata),
    .touched0      (touched0),
    .touched1      (touched1),
    .seed_count    (seed_count),
    .seed_index    (seed_index),
    .seed_angle    (seed_angle),
    .seed_bin      (seed_bin),
    .cnt_peak_drop (cnt_peak_drop)
  );

  // A read gives its word two cycles later and holds it until the next.
  logic [63:0] bank [2][16];
  logic [63:0] read_word [2];
  logic        read_q;

  always @(posedge clk) begin
    read_q <= scan_read;
    if (scan_read) begin
      read_word[0] <= bank[0][scan_addr];
      read_word[1] <= bank[1][scan_addr];
    end
    if (read_q) begin
      bank0_rdata <= read_word[0];
      bank1_rdata <= read_word[1];
    end
  end

  // ====================================================================
  // Reference
  // ====================================================================

  int counts [32][16];
  int expected_angle [128];
  int expected_bin [128];
  int expected_peaks;
  int errors;
  int drops;
  int longest;
  bit verbose;

  function automatic int neighbour(int a, int j);
    if (a < 0 || a > 31 || j < 0 || j > 15) return -1;
    return counts[a][j];
  endfunction

  function automatic void find_peaks();
    expected_peaks = 0;
    for (int a = 0; a < 32; a++) begin
      for (int j = 0; j < 16; j++) begin
        int c;
        c = counts[a][j];
        if (c >= int'(thresh)
            && c > neighbour(a - 1, j - 1) && c > neighbour(a - 1, j)
            && c > neighbour(a - 1, j + 1) && c > neighbour(a, j - 1)
            && c >= neighbour(a, j + 1) && c >= neighbour(a + 1, j - 1)
            && c >= neighbour(a + 1, j) && c >= neighbour(a + 1, j + 1)) begin
          expected_angle[expected_peaks] = a;
          expected_bin[expected_peaks]   = j;
          expected_peaks++;
        end
      end
    end
  endfunction

  // Untouched words hold garbage that must read as zero.
  function automatic void load_banks(int touched_percent);
    for (int a = 0; a < 32; a++) begin
      logic touched;
      touched = int'($urandom_range(99)) < touched_percent;
      if (a[0]) touched1[a >> 1] = touched;
      else      touched0[a >> 1] = touched;
      for (int j = 0; j < 16; j++) begin
        if (!touched) counts[a][j] = 0;
        bank[a & 1][a >> 1][4*j +: 4] = touched ? 4'(counts[a][j]) : 4'($urandom_range(15));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (cnt_peak_drop) drops <= drops + 1;
  end

  // ====================================================================
  // One scan
  // ====================================================================

  task automatic scan(string name);
    int cycles;
    int free_cycle;
    int seeds;
    find_peaks();
    drops = 0;
    @(negedge clk);
    scan_start = 1'b1;
    @(negedge clk);
    scan_start = 1'b0;
    cycles     = 1;
    free_cycle = 0;
    while (!scan_done) begin
      if (banks_free) free_cycle = cycles;
      if (free_cycle > 0 && scan_read) begin
        $display("ERROR %s: bank read after the banks were freed", name);
        errors++;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 400) begin
        $display("ERROR %s: scan never ends", name);
        errors++;
        return;
      end
    end
    if (free_cycle == 0) begin
      $display("ERROR %s: banks never freed", name);
      errors++;
    end
    seeds = expected_peaks < 16 ? expected_peaks : 16;
    if (int'(seed_count) != seeds) begin
      $display("ERROR %s: %0d seeds, reference %0d", name, seed_count, seeds);
      errors++;
    end
    for (int k = 0; k < seeds; k++) begin
      seed_index = 4'(k);
      #0.01;
      if (int'(seed_angle) != expected_angle[k] || int'(seed_bin) != expected_bin[k]) begin
        $display("ERROR %s: seed %0d at (%0d, %0d), reference (%0d, %0d)", name, k,
                 seed_angle, seed_bin, expected_angle[k], expected_bin[k]);
        errors++;
      end
    end
    while (!finder_idle) @(negedge clk);
    @(negedge clk);
    if (drops != expected_peaks - seeds) begin
      $display("ERROR %s: %0d drops, reference %0d", name, drops, expected_peaks - seeds);
      errors++;
    end
    if (cycles > longest) longest = cycles;
    if (verbose) $display("%-12s peaks %3d  banks free %2d  scan %3d cycles", name, expected_peaks, free_cycle, cycles);
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    verbose    = $test$plusargs("verbose");
    errors     = 0;
    longest    = 0;
    scan_start = 1'b0;
    seed_index = '0;
    thresh     = 4'd8;
    touched0   = '0;
    touched1   = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // empty histogram: a plateau of zeros has one peak at thresh 0
    foreach (counts[a, j]) counts[a][j] = 0;
    thresh = 4'd0;
    load_banks(0);
    scan("empty");
    thresh = 4'd1;
    scan("empty_t1");

    // one saturated plateau
    foreach (counts[a, j]) counts[a][j] = 15;
    thresh = 4'd15;
    load_banks(100);
    scan("saturated");

    // isolated maxima on every other row and bin: 128 peaks
    foreach (counts[a, j]) counts[a][j] = (a % 2 == 0 && j % 2 == 0) ? 3 : 1;
    thresh = 4'd2;
    load_banks(100);
    scan("checkerboard");

    // corners and edges, and plateaus at the edges
    foreach (counts[a, j]) counts[a][j] = 2;
    counts[0][0] = 9; counts[0][15] = 9; counts[31][0] = 9; counts[31][15] = 9;
    counts[15][0] = 7; counts[16][0] = 7; counts[10][15] = 6; counts[10][14] = 6;
    counts[20][7] = 5; counts[20][8] = 5; counts[21][7] = 5; counts[21][8] = 5;
    counts[5][5] = 4; counts[6][6] = 5;
    thresh = 4'd4;
    load_banks(100);
    scan("edges");

    // a later neighbour higher than a plateau start
    foreach (counts[a, j]) counts[a][j] = 0;
    counts[3][3] = 6; counts[3][4] = 6; counts[4][5] = 7;
    counts[8][8] = 6; counts[9][7] = 6;
    thresh = 4'd1;
    load_banks(100);
    scan("plateaus");

    // twenty peaks in the first rows, so the queue fills early
    foreach (counts[a, j]) counts[a][j] = 0;
    for (int k = 0; k < 20; k++) counts[2 * (k / 8)][2 * (k % 8)] = 5;
    thresh = 4'd3;
    load_banks(100);
    scan("early_full");

    // random histograms with many ties
    for (int r = 0; r < 200; r++) begin
      int top;
      top = r % 3 == 0 ? 15 : (r % 3 == 1 ? 3 : 1);
      foreach (counts[a, j]) counts[a][j] = int'($urandom_range(top));
      thresh = 4'($urandom_range(top));
      load_banks(r % 4 == 0 ? 50 : 100);
      scan($sformatf("random_%0d", r));
    end

    // reset in the middle of a scan, then a clean scan
    foreach (counts[a, j]) counts[a][j] = int'($urandom_range(15));
    thresh = 4'd5;
    load_banks(100);
    @(negedge clk);
    scan_start = 1'b1;
    @(negedge clk);
    scan_start = 1'b0;
    repeat (9) @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    if (seed_count != 0 || !finder_idle || cnt_peak_drop) begin
      $display("ERROR reset: finder not cleared");
      errors++;
    end
    scan("after_reset");

    $display("peak_finder: longest scan %0d cycles", longest);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
