// ======================================================================
// track_output_tb.sv
// Unit test of the track output and its record filter
// ======================================================================

module track_output_tb;

  localparam int E = 18;

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DONE   = 2'd2;
  localparam logic [1:0] DEAD   = 2'd3;

  // Bits 99:97 (miss), 91:80 (chi) and 31:0 (t, x) of an entry
  localparam logic [101:0] KEY_MASK = {2'b00, 3'b111, 5'b0, 12'hFFF, 48'h0, 32'hFFFF_FFFF};

  logic         clk;
  logic         reset;
  logic         readout_start;
  logic [7:0]   readout_event;
  logic         readout_done;
  logic         output_idle;
  logic         rd1_en;
  logic [4:0]   rd1_addr;
  logic [101:0] rd1_data;
  logic         cand_read_request;
  logic [4:0]   cand_read_entry;
  logic         cand_read_ack;
  logic [101:0] cand_read_data;
  logic         trk_valid;
  logic [63:0]  trk_data;
  logic         trk_ready;
  logic         cnt_track;
  logic         scan_en;

  track_output #(.E(E)) dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .readout_start     (readout_start),
    .readout_event     (readout_event),
    .readout_done      (readout_done),
    .output_idle       (output_idle),
    .rd1_en            (rd1_en),
    .rd1_addr          (rd1_addr),
    .rd1_data          (rd1_data),
    .cand_read_request (cand_read_request),
    .cand_read_entry   (cand_read_entry),
    .cand_read_ack     (cand_read_ack),
    .cand_read_data    (cand_read_data),
    .trk_valid         (trk_valid),
    .trk_data          (trk_data),
    .trk_ready         (trk_ready),
    .cnt_track         (cnt_track)
  );

  // ====================================================================
  // Twin with every gate held open
  // ====================================================================

  // The twin's registers clock on every edge, as without gates, so its
  // outputs must equal the design's in every cycle.
  logic         open_readout_done;
  logic         open_output_idle;
  logic         open_rd1_en;
  logic [4:0]   open_rd1_addr;
  logic         open_cand_read_ack;
  logic [101:0] open_cand_read_data;
  logic         open_trk_valid;
  logic [63:0]  open_trk_data;
  logic         open_cnt_track;

  track_output #(.E(E)) open_dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b1),
    .readout_start     (readout_start),
    .readout_event     (readout_event),
    .readout_done      (open_readout_done),
    .output_idle       (open_output_idle),
    .rd1_en            (open_rd1_en),
    .rd1_addr          (open_rd1_addr),
    .rd1_data          (rd1_data),
    .cand_read_request (cand_read_request),
    .cand_read_entry   (cand_read_entry),
    .cand_read_ack     (open_cand_read_ack),
    .cand_read_data    (open_cand_read_data),
    .trk_valid         (open_trk_valid),
    .trk_data          (open_trk_data),
    .trk_ready         (trk_ready),
    .cnt_track         (open_cnt_track)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  longint       cycle;
  int           errors;
  int           checks;
  logic [101:0] file [E];
  logic [63:0]  expected [$];
  int           sent_total;
  int           ready_pct;
  int           debug_pct;
  bit           monitor_on;
  bit           debug_window;
  longint       start_edge;
  longint       done_edge;
  int           done_count;
  longint       first_valid_edge;
  int           debug_reads;
  int           debug_served;
  int           port_reads;
  bit           twin_on;
  int           twin_errors;
  bit           start_now;
  longint       hold_from;
  longint       hold_to;
  int           scan_pct;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // A read-out that never ends stops the run.
  initial begin
    wait (cycle > 2000000);
    $display("FAIL watchdog at cycle %0d", cycle);
    $display("FAIL");
    $finish;
  end

  // Compared from the first edge after the first reset, and after the
  // twin has seen a reset of its own.
  always @(negedge clk) begin : twin_compare
    if (twin_on && !reset) begin
      if ({open_readout_done, open_output_idle, open_rd1_en, open_cand_read_ack, open_trk_valid, open_cnt_track}
          !== {readout_done, output_idle, rd1_en, cand_read_ack, trk_valid, cnt_track}
          || (rd1_en && open_rd1_addr !== rd1_addr)
          || (trk_valid && open_trk_data !== trk_data)
          || (cand_read_ack && open_cand_read_data !== cand_read_data)) begin
        twin_errors++;
        fail($sformatf("outputs differ from the open-gate twin: valid %b/%b data %h/%h rd1 %b %0d/%b %0d",
                       trk_valid, open_trk_valid, trk_data, open_trk_data, rd1_en, rd1_addr, open_rd1_en,
                       open_rd1_addr));
      end
    end
  end

  // ====================================================================
  // Read port 1 of the file: registered data, held while not enabled
  // ====================================================================

  always @(posedge clk) begin
    if (rd1_en) begin
      if (rd1_addr >= 5'(E))
        fail($sformatf("read of entry %0d", rd1_addr));
      rd1_data <= file[rd1_addr];
      port_reads <= port_reads + 1;
    end
  end

  // ====================================================================
  // Debug reads, held until acknowledged as the AXI core does
  // ====================================================================

  logic [4:0] debug_entry_q;

  always @(negedge clk) begin : debug_master
    if (!reset && cand_read_request && cand_read_ack) begin
      if (cand_read_data !== file[debug_entry_q])
        fail($sformatf("debug read of entry %0d: %h, expected %h", debug_entry_q, cand_read_data,
                       file[debug_entry_q]));
      debug_served++;
      cand_read_request = 1'b0;
    end else if (!cand_read_request && debug_window && $urandom_range(99) < debug_pct) begin
      debug_entry_q = 5'($urandom_range(E - 1));
      cand_read_entry = debug_entry_q;
      cand_read_request = 1'b1;
      debug_reads++;
    end
    if (reset)
      cand_read_request = 1'b0;
  end

  // ====================================================================
  // Track port
  // ====================================================================

  logic        held_valid;
  logic [63:0] held_data;

  // Ready is drawn first, so the values seen here are those that the next
  // edge takes.
  always @(negedge clk) begin : track_monitor
    trk_ready = $urandom_range(99) < ready_pct && !(cycle >= hold_from && cycle < hold_to);
    if (scan_pct > 0)
      scan_en = $urandom_range(99) < scan_pct;
    if (monitor_on && !reset) begin
      if (held_valid && (trk_valid !== 1'b1 || trk_data !== held_data))
        fail("held record changed or fell without a transfer");
      if (trk_valid === 1'b1 && first_valid_edge < 0)
        first_valid_edge = cycle - start_edge;
      if (trk_valid === 1'b1 && trk_ready) begin
        if (expected.size() == 0)
          fail($sformatf("unexpected record %h", trk_data));
        else begin
          if (trk_data !== expected[0])
            fail($sformatf("record %h, expected %h", trk_data, expected[0]));
          void'(expected.pop_front());
        end
        sent_total++;
      end
      held_valid = trk_valid === 1'b1 && !trk_ready;
      held_data = trk_data;
      if (readout_done === 1'b1) begin
        done_count++;
        if (done_edge < 0)
          done_edge = cycle - start_edge;
      end
    end
  end

  // ====================================================================
  // Reference
  // ====================================================================

  // Records of the file in entry order, each DONE entry sent unless an
  // earlier sent one is equal in bits 50:0, and the cycles that the
  // compares add: k + 1 for a DONE entry read after k records were sent.
  function automatic int reference(input logic [7:0] event_number);
    logic [101:0] sent [$];
    bit equal;
    int extra;
    extra = 0;
    for (int e = 0; e < E; e++) begin
      if (file[e][101:100] != DONE)
        continue;
      equal = 1'b0;
      foreach (sent[i])
        if ((sent[i] & KEY_MASK) == (file[e] & KEY_MASK))
          equal = 1'b1;
      if (sent.size() > 0)
        extra += sent.size() + 1;
      if (!equal) begin
        sent.push_back(file[e]);
        expected.push_back({event_number, 5'(e), file[e][99:97], file[e][91:80], 4'd0, file[e][31:0]});
      end
    end
    return extra;
  endfunction

  function automatic int first_done();
    for (int e = 0; e < E; e++)
      if (file[e][101:100] == DONE)
        return e;
    return -1;
  endfunction

  // ====================================================================
  // Entries
  // ====================================================================

  function automatic logic [101:0] entry(input logic [1:0] state, input logic [2:0] miss, input logic [11:0] chi,
                                         input logic [15:0] t, input logic [15:0] x);
    return {state, miss, 5'd24, chi, 16'($urandom), 16'($urandom), 16'($urandom), t, x};
  endfunction

  function automatic logic [101:0] random_entry(input int values);
    logic [1:0] state;
    int pick;
    pick = $urandom_range(9);
    state = pick < 6 ? DONE : pick < 8 ? DEAD : pick < 9 ? FREE : ACTIVE;
    return entry(state, 3'($urandom_range(values - 1)), 12'($urandom_range(values - 1)),
                 16'($urandom_range(values - 1)), 16'($urandom_range(values - 1)));
  endfunction

  // Only the compared bits of a DONE entry matter, so copies get new
  // values in every other field.
  function automatic logic [101:0] copy_of(input logic [101:0] source, input logic [1:0] state);
    logic [101:0] fresh;
    fresh = entry(state, 3'd0, 12'd0, 16'd0, 16'd0);
    return (source & KEY_MASK) | (fresh & ~KEY_MASK);
  endfunction

  task automatic fill(input logic [1:0] state);
    for (int e = 0; e < E; e++)
      file[e] = entry(state, 3'($urandom), 12'($urandom), 16'($urandom), 16'($urandom));
  endtask

  // ====================================================================
  // One read-out
  // ====================================================================

  // With the port always ready and no debug read, the read-out ends
  // exactly E + 1 + X edges after the start is taken, and the first record
  // shows d + 2 edges after it.
  task automatic read_out(input string name, input bit timed);
    int extra;
    int d;
    int sent_before;
    longint limit;
    logic [7:0] event_number;
    event_number = 8'($urandom);
    expected.delete();
    extra = reference(event_number);
    d = first_done();
    sent_before = sent_total;
    done_edge = -1;
    done_count = 0;
    first_valid_edge = -1;

    if (!start_now)
      @(negedge clk);
    readout_start = 1'b1;
    readout_event = event_number;
    monitor_on = 1'b1;
    debug_window = 1'b1;
    @(posedge clk);
    start_edge = cycle + 1;
    @(negedge clk);
    readout_start = 1'b0;
    readout_event = 8'($urandom);

    limit = cycle + 4000;
    while (done_count == 0 && cycle < limit)
      @(negedge clk);
    debug_window = 1'b0;
    while ((expected.size() > 0 || output_idle !== 1'b1 || cand_read_request) && cycle < limit)
      @(negedge clk);
    repeat (3) @(negedge clk);
    if (cycle >= limit)
      fail($sformatf("%s: read-out did not end: done %0d, %0d records missing, idle %b", name, done_count,
                     expected.size(), output_idle));
    if (done_count != 1)
      fail($sformatf("%s: readout_done high in %0d cycles", name, done_count));
    if (expected.size() != 0)
      fail($sformatf("%s: %0d records not sent", name, expected.size()));
    if (timed && done_edge != E + 1 + extra)
      fail($sformatf("%s: read-out ended %0d edges after its start, expected %0d (X = %0d)", name, done_edge,
                     E + 1 + extra, extra));
    if (timed && d >= 0 && first_valid_edge != d + 2)
      fail($sformatf("%s: first record after %0d edges, expected %0d", name, first_valid_edge, d + 2));
    if (timed && d < 0 && first_valid_edge >= 0)
      fail($sformatf("%s: a record from a file without DONE entries", name));
    checks++;
    $display("- %s: %0d records, X = %0d, ended after %0d edges", name, sent_total - sent_before, extra, done_edge);
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    reset = 1'b1;
    monitor_on = 1'b0;
    debug_window = 1'b0;
    repeat (length) @(negedge clk);
    reset = 1'b0;
    held_valid = 1'b0;
  endtask

  // ====================================================================
  // Directed cases
  // ====================================================================

  task automatic equal_runs();
    // two, three and eighteen equal records
    fill(FREE);
    file[3] = entry(DONE, 3'd0, 12'd100, 16'h0123, 16'h4567);
    file[9] = copy_of(file[3], DONE);
    read_out("two equal", 1'b1);

    fill(DEAD);
    file[0] = entry(DONE, 3'd1, 12'd7, 16'hFFF0, 16'h8000);
    file[1] = copy_of(file[0], DONE);
    file[17] = copy_of(file[0], DONE);
    read_out("three equal", 1'b1);

    file[0] = entry(DONE, 3'd2, 12'd4095, 16'h7FFF, 16'h0001);
    for (int e = 1; e < E; e++)
      file[e] = copy_of(file[0], DONE);
    read_out("eighteen equal", 1'b1);

    // a DEAD entry between equal ones, and DEAD or FREE copies that must
    // neither be sent nor stop a later DONE entry
    fill(FREE);
    file[2] = entry(DONE, 3'd0, 12'd33, 16'h0100, 16'h2000);
    file[3] = copy_of(file[2], DEAD);
    file[4] = copy_of(file[2], DONE);
    file[5] = entry(DEAD, 3'd3, 12'd1, 16'h0002, 16'h0003);
    file[6] = copy_of(file[5], DONE);
    file[7] = copy_of(file[5], FREE);
    file[8] = copy_of(file[5], DONE);
    read_out("DEAD entries", 1'b1);

    // forks land above their parent
    fill(DEAD);
    file[0] = entry(DONE, 3'd0, 12'd50, 16'h0040, 16'h1000);
    file[1] = entry(DONE, 3'd0, 12'd60, 16'h0041, 16'h1001);
    file[16] = copy_of(file[1], DONE);
    file[17] = copy_of(file[0], DONE);
    read_out("forks", 1'b1);

    // no DONE entry, as after an event without seeds
    fill(FREE);
    read_out("no DONE entry", 1'b1);
    fill(DEAD);
    read_out("all DEAD", 1'b1);

    // first DONE entry last
    fill(DEAD);
    file[E - 1] = entry(DONE, 3'd0, 12'd1, 16'd1, 16'd1);
    read_out("last entry alone", 1'b1);
    file[E - 2] = copy_of(file[E - 1], DONE);
    read_out("equal pair at the top", 1'b1);
  endtask

  // One compared bit apart is a new record; the same compared bits with
  // any other field apart is not.
  task automatic bit_runs();
    logic [101:0] base;
    int positions [$];
    for (int b = 0; b < 102; b++)
      if (KEY_MASK[b])
        positions.push_back(b);
    foreach (positions[i]) begin
      fill(FREE);
      base = entry(DONE, 3'($urandom), 12'($urandom), 16'($urandom), 16'($urandom));
      file[1] = base;
      file[4] = base;
      file[4][positions[i]] = ~base[positions[i]];
      file[5] = copy_of(base, DONE);
      file[9] = copy_of(file[4], DONE);
      file[10] = base;
      file[10][positions[i]] = ~base[positions[i]];
      file[10][(positions[i] + 7) % 32] = ~base[(positions[i] + 7) % 32];
      read_out($sformatf("bit %0d", positions[i]), 1'b1);
    end
  endtask

  // The track FIFO fills while entries are compared
  task automatic full_runs();
    fill(DONE);
    for (int e = 10; e < E; e += 2)
      file[e] = copy_of(file[e - 9], DONE);
    ready_pct = 0;
    fork
      read_out("FIFO full", 1'b0);
      begin
        repeat (120) @(negedge clk);
        ready_pct = 15;
      end
    join
    ready_pct = 100;
  endtask

  // Debug reads wait for the read-out and return the entry
  task automatic debug_runs();
    debug_pct = 30;
    for (int run = 0; run < 6; run++) begin
      for (int e = 0; e < E; e++)
        file[e] = random_entry(3);
      read_out($sformatf("debug reads %0d", run), 1'b0);
    end
    debug_pct = 0;
    repeat (100) @(negedge clk);
    if (debug_reads != debug_served)
      fail($sformatf("%0d debug reads, %0d answered", debug_reads, debug_served));
  endtask

  // A reset in each cycle of a read-out: nothing is sent after it, and
  // the next read-out is whole. A reset of one cycle, shorter than the
  // specification's minimum, must clear the unit too, since every control
  // flop takes it at the first edge.
  task automatic reset_runs();
    int length;
    for (int offset = 1; offset < 60; offset++) begin
      length = offset % 2 ? 1 : 2;
      fill(DONE);
      for (int e = 1; e < E; e += 3)
        file[e] = copy_of(file[0], DONE);
      expected.delete();
      void'(reference(8'd0));
      @(negedge clk);
      readout_start = 1'b1;
      readout_event = 8'd0;
      @(negedge clk);
      readout_start = 1'b0;
      monitor_on = 1'b1;
      repeat (offset) @(negedge clk);
      apply_reset(length);

      // from the first edge after the reset, any record or done is wrong
      expected.delete();
      done_count = 0;
      monitor_on = 1'b1;
      if (trk_valid !== 1'b0 || readout_done !== 1'b0 || output_idle !== 1'b1)
        fail($sformatf("reset after %0d cycles: valid %b done %b idle %b", offset, trk_valid, readout_done,
                       output_idle));
      repeat (40) begin
        @(negedge clk);
        if (trk_valid !== 1'b0 || output_idle !== 1'b1)
          fail($sformatf("reset after %0d cycles: valid %b idle %b after the reset", offset, trk_valid,
                         output_idle));
      end
      if (done_count != 0)
        fail($sformatf("reset after %0d cycles: readout_done after the reset", offset));
      monitor_on = 1'b0;
      for (int e = 0; e < E; e++)
        file[e] = random_entry(4);
      read_out($sformatf("after a reset of %0d at %0d", length, offset), 1'b1);
    end
  endtask

  task automatic random_runs(input int count);
    for (int run = 0; run < count; run++) begin
      for (int e = 0; e < E; e++)
        file[e] = random_entry(run % 3 + 2);
      for (int e = 1; e < E; e++)
        if ($urandom_range(3) == 0)
          file[e] = copy_of(file[$urandom_range(e - 1)], $urandom_range(3) == 0 ? DEAD : DONE);
      ready_pct = run % 2 ? 100 : $urandom_range(100, 10);
      debug_pct = run % 4 == 3 ? 10 : 0;
      read_out($sformatf("random %0d", run), ready_pct == 100 && debug_pct == 0);
    end
    ready_pct = 100;
    debug_pct = 0;
  endtask

  // ====================================================================
  // Clock gates
  // ====================================================================

  // Distinct DONE entries, so that every entry sends a record and the
  // store fills while the port is held
  task automatic distinct_fill();
    for (int e = 0; e < E; e++)
      file[e] = entry(DONE, 3'(e), 12'(e * 37 + 1), 16'($urandom), 16'($urandom));
  endtask

  task automatic gate_runs();
    // A reset of the minimum length (24 cycles) and of one cycle, both
    // with every gate shut, then a read-out in the first cycle after it.
    int lengths [2] = '{24, 1};
    foreach (lengths[i]) begin
      int length = lengths[i];
      repeat (5) @(negedge clk);
      if (output_idle !== 1'b1)
        fail("unit not idle before the reset");
      apply_reset(length);
      distinct_fill();
      start_now = 1'b1;
      read_out($sformatf("first read-out after a reset of %0d, gates shut", length), 1'b1);
      start_now = 1'b0;
    end

    // Scan shift with every gate shut, then a read-out in the first
    // functional cycle
    repeat (5) @(negedge clk);
    scan_en = 1'b1;
    repeat (64) @(negedge clk);
    scan_en = 1'b0;
    for (int e = 0; e < E; e++)
      file[e] = random_entry(3);
    start_now = 1'b1;
    read_out("first read-out after scan shift", 1'b1);
    start_now = 1'b0;

    // Test enable pulsed during read-outs, and a reset right after shift
    scan_pct = 30;
    for (int run = 0; run < 4; run++) begin
      for (int e = 0; e < E; e++)
        file[e] = random_entry(3);
      read_out($sformatf("test enable during read-out %0d", run), 1'b1);
    end
    scan_pct = 0;
    scan_en = 1'b1;
    repeat (16) @(negedge clk);
    scan_en = 1'b0;
    apply_reset(24);
    distinct_fill();
    start_now = 1'b1;
    read_out("first read-out after shift and reset", 1'b1);
    start_now = 1'b0;

    // The port held from a cycle after the start, so that each slot in
    // turn is written while the head waits, then released. The held
    // record and every later one are compared bit for bit.
    for (int offset = 0; offset < 2 * (E + 8); offset++) begin
      distinct_fill();
      if (offset % 3 == 1)
        file[offset % E] = copy_of(file[(offset + 5) % E], DONE);
      hold_from = cycle + 2 + offset;
      hold_to = hold_from + 1 + offset % 17;
      read_out($sformatf("port held from %0d for %0d", offset, hold_to - hold_from), 1'b0);
    end
    hold_from = 0;
    hold_to = 0;

    // Ready low in single cycles, a slot written in each of them
    ready_pct = 50;
    for (int run = 0; run < 8; run++) begin
      distinct_fill();
      read_out($sformatf("ready toggling %0d", run), 1'b0);
    end
    ready_pct = 100;
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    int seed;
    int runs;
    seed = 1;
    runs = 200;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("runs=%d", runs));
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    checks = 0;
    sent_total = 0;
    ready_pct = 100;
    debug_pct = 0;
    monitor_on = 1'b0;
    debug_window = 1'b0;
    held_valid = 1'b0;
    debug_reads = 0;
    debug_served = 0;
    port_reads = 0;
    twin_on = 1'b0;
    twin_errors = 0;
    start_now = 1'b0;
    hold_from = 0;
    hold_to = 0;
    scan_pct = 0;
    scan_en = 1'b0;
    readout_start = 1'b0;
    readout_event = '0;
    cand_read_request = 1'b0;
    cand_read_entry = '0;
    trk_ready = 1'b1;
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    twin_on = 1'b1;

    // +only=gates runs the clock gate cases alone
    if ($test$plusargs("only=gates")) begin
      gate_runs();
    end else begin
      gate_runs();
      equal_runs();
      bit_runs();
      full_runs();
      debug_runs();
      reset_runs();
      random_runs(runs);
    end

    $display("track_output: %0d read-outs, %0d records, %0d debug reads, %0d twin mismatches, %0d errors", checks,
             sent_total, debug_served, twin_errors, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
