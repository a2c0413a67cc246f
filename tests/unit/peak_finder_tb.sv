// ======================================================================
// peak_finder_tb.sv
// Peak scan and seed positions against the model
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
  logic        scan_en = 1'b0;

  peak_finder u_peak_finder (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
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

  // Twin with every gate held open, so that its registers clock on every
  // edge as without gates. Its outputs must equal the design's in every
  // cycle after the first reset.
  logic        open_banks_free;
  logic        open_scan_done;
  logic        open_finder_idle;
  logic        open_scan_read;
  logic [3:0]  open_scan_addr;
  logic [4:0]  open_seed_count;
  logic [4:0]  open_seed_angle;
  logic [3:0]  open_seed_bin;
  logic        open_cnt_peak_drop;
  bit          twin_on = 1'b0;
  int          twin_errors = 0;

  peak_finder u_open_twin (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b1),
    .thresh        (thresh),
    .scan_start    (scan_start),
    .banks_free    (open_banks_free),
    .scan_done     (open_scan_done),
    .finder_idle   (open_finder_idle),
    .scan_read     (open_scan_read),
    .scan_addr     (open_scan_addr),
    .bank0_rdata   (bank0_rdata),
    .bank1_rdata   (bank1_rdata),
    .touched0      (touched0),
    .touched1      (touched1),
    .seed_count    (open_seed_count),
    .seed_index    (seed_index),
    .seed_angle    (open_seed_angle),
    .seed_bin      (open_seed_bin),
    .cnt_peak_drop (open_cnt_peak_drop)
  );

  always @(posedge clk) begin
    if (twin_on && !reset
        && ({open_banks_free, open_scan_done, open_finder_idle, open_scan_read, open_seed_count,
             open_seed_angle, open_seed_bin, open_cnt_peak_drop}
            !== {banks_free, scan_done, finder_idle, scan_read, seed_count, seed_angle, seed_bin, cnt_peak_drop}
            || (scan_read && open_scan_addr !== scan_addr))) begin
      if (twin_errors < 10)
        $display("ERROR outputs differ from the open-gate twin at %0t: seeds %0d/%0d entry %0d,%0d/%0d,%0d",
                 $time, seed_count, open_seed_count, seed_angle, seed_bin, open_seed_angle, open_seed_bin);
      twin_errors++;
    end
  end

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
  // Vectors
  // ====================================================================

  // Each case holds a histogram, its touched words and the model's seeds
  // of both releases. Untouched words hold garbage that must read as zero.
  localparam int MAX_CASES = 1024;

  string       case_name [MAX_CASES];
  logic [3:0]  case_thresh [MAX_CASES];
  logic [31:0] case_touched [MAX_CASES];
  logic [63:0] case_words [MAX_CASES][32];
  int          case_seeds [MAX_CASES];
  int          case_drops [MAX_CASES];
  int          case_angle [MAX_CASES][16];
  int          case_bin [MAX_CASES][16];
  int          cases;

  task automatic read_vectors(string path, bit old_release);
    int    file;
    int    items;
    int    value;
    int    angle_old;
    int    bin_old;
    int    angle_new;
    int    bin_new;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    items = $fscanf(file, "cases %d\n", cases);
    for (int c = 0; c < cases; c++) begin
      items = $fscanf(file, "case %s\n", word);
      case_name[c] = word;
      items = $fscanf(file, "thresh %d touched %h\n", value, case_touched[c]);
      case_thresh[c] = 4'(value);
      for (int a = 0; a < 32; a++) begin
        items = $fscanf(file, "%h\n", case_words[c][a]);
      end
      items = $fscanf(file, "seeds %d %d\n", case_seeds[c], case_drops[c]);
      for (int k = 0; k < case_seeds[c]; k++) begin
        items = $fscanf(file, "%d %d %d %d\n", angle_old, bin_old, angle_new, bin_new);
        case_angle[c][k] = old_release ? angle_old : angle_new;
        case_bin[c][k]   = old_release ? bin_old : bin_new;
      end
    end
    $fclose(file);
  endtask

  task automatic load_case(int c);
    thresh = case_thresh[c];
    for (int a = 0; a < 32; a++) begin
      bank[a & 1][a >> 1] = case_words[c][a];
      if (a[0]) touched1[a >> 1] = case_touched[c][a];
      else      touched0[a >> 1] = case_touched[c][a];
    end
  endtask

  // ====================================================================
  // One scan
  // ====================================================================

  // Every scan frees the banks and ends in fixed cycles after its start,
  // and the seed entries hold their final values from the cycle after.
  localparam int BANKS_FREE  = 33;
  localparam int SCAN_CYCLES = 37;

  int errors;
  int drops;
  int longest;
  int scans;
  bit start_now = 1'b0;
  int scan_pct = 0;

  // test enable pulsed at random while scan_pct is set
  always @(negedge clk) begin
    if (scan_pct > 0) scan_en = $urandom_range(99) < scan_pct;
  end

  always @(posedge clk) begin
    if (cnt_peak_drop) drops <= drops + 1;
  end

  task automatic read_entries(int c, output bit same);
    same = 1'b1;
    for (int k = 0; k < case_seeds[c]; k++) begin
      seed_index = 4'(k);
      #0.001;
      same = same && int'(seed_angle) == case_angle[c][k] && int'(seed_bin) == case_bin[c][k];
    end
  endtask

  // Times are cycles after the start: banks freed, scan done (D), and the
  // first cycle from which every seed entry holds its final value.
  task automatic scan(int c);
    string name;
    int    cycles;
    int    free_cycle;
    int    done_cycle;
    int    final_cycle;
    bit    final_now;
    logic [8:0] previous [16];
    name = case_name[c];
    drops = 0;
    load_case(c);
    if (!start_now) @(negedge clk);
    for (int k = 0; k < 16; k++) begin
      seed_index = 4'(k);
      #0.001;
      previous[k] = {seed_angle, seed_bin};
    end
    scan_start = 1'b1;
    @(negedge clk);
    scan_start  = 1'b0;
    cycles      = 1;
    free_cycle  = 0;
    done_cycle  = 0;
    final_cycle = -1;
    while (done_cycle == 0 || cycles < done_cycle + 3) begin
      if (banks_free) free_cycle = cycles;
      if (free_cycle > 0 && scan_read) begin
        $display("ERROR %s: bank read after the banks were freed", name);
        errors++;
      end
      if (scan_done) begin
        if (done_cycle != 0) begin
          $display("ERROR %s: scan done twice", name);
          errors++;
        end
        done_cycle = cycles;
        if (int'(seed_count) != case_seeds[c]) begin
          $display("ERROR %s: %0d seeds at scan done, model %0d", name, seed_count, case_seeds[c]);
          errors++;
        end
      end
      read_entries(c, final_now);
      final_now = final_now && int'(seed_count) == case_seeds[c];
      if (!final_now) final_cycle = -1;
      else if (final_cycle < 0) final_cycle = cycles;
      @(negedge clk);
      cycles++;
      if (cycles > 400) begin
        $display("ERROR %s: scan never ends", name);
        errors++;
        return;
      end
    end
    if (free_cycle != BANKS_FREE) begin
      $display("ERROR %s: banks freed in cycle %0d, not %0d", name, free_cycle, BANKS_FREE);
      errors++;
    end
    if (done_cycle != SCAN_CYCLES) begin
      $display("ERROR %s: scan done in cycle %0d, not %0d", name, done_cycle, SCAN_CYCLES);
      errors++;
    end
    if (final_cycle < 0 || final_cycle > SCAN_CYCLES + 1) begin
      $display("ERROR %s: seed entries final from cycle %0d, later than %0d", name, final_cycle,
               SCAN_CYCLES + 1);
      errors++;
    end
    if (int'(seed_count) != case_seeds[c]) begin
      $display("ERROR %s: %0d seeds, model %0d", name, seed_count, case_seeds[c]);
      errors++;
    end
    for (int k = 0; k < case_seeds[c]; k++) begin
      seed_index = 4'(k);
      #0.001;
      if (int'(seed_angle) != case_angle[c][k] || int'(seed_bin) != case_bin[c][k]) begin
        $display("ERROR %s: seed %0d at (%0d, %0d), model (%0d, %0d)", name, k,
                 seed_angle, seed_bin, case_angle[c][k], case_bin[c][k]);
        errors++;
      end
    end
    // entries past the seeds keep what they held
    for (int k = case_seeds[c]; k < 16; k++) begin
      seed_index = 4'(k);
      #0.001;
      if ({seed_angle, seed_bin} != previous[k]) begin
        $display("ERROR %s: entry %0d past the seeds changed", name, k);
        errors++;
      end
    end
    while (!finder_idle) @(negedge clk);
    @(negedge clk);
    if (drops != case_drops[c]) begin
      $display("ERROR %s: %0d drops, model %0d", name, drops, case_drops[c]);
      errors++;
    end
    if (done_cycle > longest) longest = done_cycle;
    scans++;
    $display("- timing %0s seeds %0d free %0d done %0d final %0d", name, case_seeds[c],
             free_cycle, done_cycle, final_cycle);
  endtask

  function automatic int find_case(string name);
    for (int c = 0; c < cases; c++) begin
      if (case_name[c] == name) return c;
    end
    $display("ERROR no case %s", name);
    return 0;
  endfunction

  // ====================================================================
  // Cases
  // ====================================================================

  initial begin
    string path;
    int    seed;
    int    busy;
    int    clean;
    int    reset_lengths [2] = '{24, 1};
    if (!$value$plusargs("vectors=%s", path)) path = "build/unit_front/peak_vectors_1.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors     = 0;
    longest    = 0;
    scans      = 0;
    scan_start = 1'b0;
    seed_index = '0;
    thresh     = '0;
    touched0   = '0;
    touched1   = '0;
    read_vectors(path, $test$plusargs("release_1_0"));
    repeat (4) @(negedge clk);
    reset = 1'b0;
    twin_on = 1'b1;
    @(negedge clk);

    // Clock gates: a reset of the minimum length (24 cycles) and of one
    // cycle with every gate shut, then a scan started in the first cycle
    // after it; scan shift with the gates shut, then a scan in the first
    // functional cycle; the test enable pulsed during scans.
    busy = find_case("dense_start");
    foreach (reset_lengths[i]) begin
      scan(busy);
      repeat (6) @(negedge clk);
      reset = 1'b1;
      repeat (reset_lengths[i]) @(negedge clk);
      reset = 1'b0;
      start_now = 1'b1;
      scan(i == 0 ? busy : int'($urandom_range(cases - 1)));
      start_now = 1'b0;
    end
    repeat (6) @(negedge clk);
    scan_en = 1'b1;
    repeat (64) @(negedge clk);
    scan_en = 1'b0;
    start_now = 1'b1;
    scan(busy);
    start_now = 1'b0;
    scan_pct = 30;
    for (int r = 0; r < 8; r++) begin
      scan(int'($urandom_range(cases - 1)));
    end
    scan_pct = 0;
    scan_en = 1'b0;

    // every case in order, then again in a shuffled order
    for (int c = 0; c < cases && !$test$plusargs("only=gates"); c++) begin
      scan(c);
    end
    for (int r = 0; r < cases && !$test$plusargs("only=gates"); r++) begin
      scan(int'($urandom_range(cases - 1)));
    end

    // Reset in each cycle of a scan, from its start to two cycles after
    // it is done, then a clean scan of another histogram.
    busy  = find_case("dense_start");
    clean = find_case("u_shape_right");
    for (int offset = 0; offset <= SCAN_CYCLES + 2 && !$test$plusargs("only=gates"); offset++) begin
      load_case(busy);
      @(negedge clk);
      scan_start = 1'b1;
      @(negedge clk);
      scan_start = 1'b0;
      repeat (offset) @(negedge clk);
      reset = 1'b1;
      repeat (4) @(negedge clk);
      reset = 1'b0;
      if (seed_count != 0 || !finder_idle || cnt_peak_drop || scan_done) begin
        $display("ERROR reset at %0d: finder not cleared", offset);
        errors++;
      end
      scan(offset % 2 == 0 ? clean : int'($urandom_range(cases - 1)));
    end

    $display("peak_finder: %0d scans, longest %0d cycles, %0d twin mismatches", scans, longest, twin_errors);
    if (errors == 0 && twin_errors == 0) $display("PASS");
    else $display("FAIL: %0d errors, %0d twin mismatches", errors, twin_errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
