// ======================================================================
// hough_seeder_tb.sv
// Hough seeder against its twin with open clock gates
// ======================================================================

`timescale 1ns / 1ps

module hough_seeder_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5208 clk = !clk;

  // ====================================================================
  // Design, and a twin whose gates are held open
  // ====================================================================

  // The twin's registers clock on every edge, as without gates, so its
  // outputs must equal the design's in every cycle after the first reset.
  // The vote itself is checked against the model by the front-end test.
  logic              scan_en = 1'b0;
  logic              vote_start = 1'b0;
  logic [23:0][15:0] layer_z;
  logic [23:0][15:0] layer_stagger;
  logic [23:0][3:0]  vote_count;
  logic [31:0]       vote_rdata;
  logic              scan_read = 1'b0;
  logic [3:0]        scan_addr = '0;

  logic [1:0]        vote_done;
  logic [1:0]        seeder_idle;
  logic [1:0]        vote_read;
  logic [1:0][7:0]   vote_addr;
  logic [1:0][63:0]  bank0_rdata;
  logic [1:0][63:0]  bank1_rdata;
  logic [1:0][15:0]  touched0;
  logic [1:0][15:0]  touched1;

  for (genvar d = 0; d < 2; d++) begin : g_dut
    hough_seeder u_seeder (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (d == 1 ? 1'b1 : scan_en),
      .vote_start    (vote_start),
      .vote_done     (vote_done[d]),
      .seeder_idle   (seeder_idle[d]),
      .layer_z       (layer_z),
      .layer_stagger (layer_stagger),
      .vote_count    (vote_count),
      .vote_read     (vote_read[d]),
      .vote_addr     (vote_addr[d]),
      .vote_rdata    (vote_rdata),
      .scan_read     (scan_read),
      .scan_addr     (scan_addr),
      .bank0_rdata   (bank0_rdata[d]),
      .bank1_rdata   (bank1_rdata[d]),
      .touched0      (touched0[d]),
      .touched1      (touched1[d])
    );
  end

  // ====================================================================
  // Hit buffer stand-in
  // ====================================================================

  // A read returns its hit two cycles later for one cycle; every other
  // cycle carries noise, which a register loaded out of turn would take.
  logic [31:0] hits [256];
  logic        read_q [2];
  logic [7:0]  addr_q [2];

  always @(posedge clk) begin
    read_q[0] <= vote_read[0];
    addr_q[0] <= vote_addr[0];
    read_q[1] <= read_q[0];
    addr_q[1] <= addr_q[0];
  end

  always @(negedge clk) begin
    vote_rdata = read_q[1] ? hits[addr_q[1]] : $urandom;
  end

  // ====================================================================
  // Comparison
  // ====================================================================

  int  errors = 0;
  int  compared = 0;
  bit  twin_on = 1'b0;
  int  scan_pct = 0;

  always @(negedge clk) begin
    if (twin_on && !reset) begin
      compared++;
      if (vote_done[0] !== vote_done[1] || seeder_idle[0] !== seeder_idle[1] || vote_read[0] !== vote_read[1]
          || (vote_read[0] && vote_addr[0] !== vote_addr[1])
          || bank0_rdata[0] !== bank0_rdata[1] || bank1_rdata[0] !== bank1_rdata[1]
          || touched0[0] !== touched0[1] || touched1[0] !== touched1[1]) begin
        if (errors < 10)
          $display("ERROR at %0t: outputs differ from the open-gate twin: done %b idle %b read %b words %h %h",
                   $time, vote_done, seeder_idle, vote_read, bank0_rdata[0] ^ bank0_rdata[1],
                   bank1_rdata[0] ^ bank1_rdata[1]);
        errors++;
      end
    end
    if (scan_pct > 0) scan_en = $urandom_range(99) < scan_pct;
  end

  // ====================================================================
  // Events
  // ====================================================================

  task automatic new_event(int most);
    for (int l = 0; l < 24; l++) begin
      vote_count[l]    = 4'($urandom_range(most));
      layer_z[l]       = 16'($urandom);
      layer_stagger[l] = 16'($urandom_range(255));
    end
    for (int a = 0; a < 256; a++) begin
      hits[a] = $urandom;
    end
  endtask

  // Vote one event, optionally started in the current cycle, then read
  // every word of both banks as the peak scan does.
  task automatic vote(string name, bit start_now, int most);
    int cycles;
    new_event(most);
    if (!start_now) @(negedge clk);
    vote_start = 1'b1;
    @(negedge clk);
    vote_start = 1'b0;
    cycles = 0;
    while (!seeder_idle[0] && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 4000) begin
      $display("ERROR %s: vote never ends", name);
      errors++;
    end
    for (int w = 0; w < 16; w++) begin
      scan_read = 1'b1;
      scan_addr = 4'(w);
      @(negedge clk);
      scan_read = 1'b0;
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    $display("- %s: %0d cycles", name, cycles);
  endtask

  task automatic apply_reset(int length);
    reset = 1'b1;
    repeat (length) @(negedge clk);
    reset = 1'b0;
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  initial begin
    int seed;
    int reset_lengths [2] = '{24, 1};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    new_event(8);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    twin_on = 1'b1;
    vote("first", 1'b0, 8);

    // Reset of the minimum length (24 cycles) and of one cycle with every
    // gate shut, then a vote started in the first cycle after it
    foreach (reset_lengths[i]) begin
      repeat (6) @(negedge clk);
      apply_reset(reset_lengths[i]);
      vote($sformatf("after a reset of %0d, gates shut", reset_lengths[i]), 1'b1, 8);
    end

    // Scan shift with the gates shut, then a vote in the first functional
    // cycle, and the test enable pulsed during votes
    repeat (6) @(negedge clk);
    scan_en = 1'b1;
    repeat (64) @(negedge clk);
    scan_en = 1'b0;
    vote("after scan shift", 1'b1, 8);
    scan_pct = 30;
    for (int r = 0; r < 4; r++) begin
      vote($sformatf("test enable pulsed %0d", r), 1'b0, 8);
    end
    scan_pct = 0;
    scan_en = 1'b0;

    // Reset in mid-vote at every offset in the first 40 cycles, and later
    // in steps of 37, then a whole vote
    for (int offset = 0; offset < 400; offset += offset < 40 ? 1 : 37) begin
      new_event(8);
      @(negedge clk);
      vote_start = 1'b1;
      @(negedge clk);
      vote_start = 1'b0;
      repeat (offset) @(negedge clk);
      apply_reset(offset % 2 ? 1 : 24);
      vote($sformatf("after a reset at %0d", offset), 1'b1, 3);
    end

    // sparse and full buffers
    for (int r = 0; r < 12; r++) begin
      vote($sformatf("random %0d", r), 1'b0, r % 3 == 0 ? 1 : 8);
    end

    $display("hough_seeder: %0d cycles compared, %0d errors", compared, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
