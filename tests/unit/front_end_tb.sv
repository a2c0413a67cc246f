// ======================================================================
// front_end_tb.sv
// Intake to seed load against the reference model
// ======================================================================

`timescale 1ns / 1ps

module front_end_tb;

  localparam int MAX_WRITES = 1024;
  localparam int MAX_WORDS  = 8192;
  localparam int MAX_EVENTS = 512;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.5208 clk = !clk;

  // ====================================================================
  // Configuration
  // ====================================================================

  logic              run;
  logic [23:0][1:0]  layer_group;
  logic [23:0][15:0] layer_z;
  logic [23:0][15:0] layer_stagger;
  logic [15:0]       c0xx;
  logic [15:0]       c0tt;
  logic [3:0]        thresh;
  logic              radius_cfg_we;
  logic              radius_cfg_re;
  logic [7:0]        radius_cfg_addr;
  logic [63:0]       radius_cfg_wdata;
  logic [63:0]       radius_cfg_rdata;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic                  hit_valid;
  logic [31:0]           hit_data;
  logic                  hit_ready;
  logic [1:0]            buffer_free;
  logic [1:0]            buffer_full;
  logic [23:0][3:0]      count_a;
  logic [23:0][3:0]      count_b;
  logic                  count_inc;
  logic                  count_buffer;
  logic [4:0]            count_layer;
  logic [1:0]            fill_open;
  logic [1:0]            fill_close;
  logic                  fill_write;
  logic                  fill_buffer;
  logic [7:0]            fill_addr;
  logic [31:0]           fill_data;
  logic                  cnt_event;
  logic                  cnt_hit;
  logic                  cnt_layer_full;
  logic                  cnt_bad_layer;
  logic                  cnt_peak_drop;
  logic                  intake_idle;
  logic [1:0]            buffer_vote;
  logic [1:0]            buffer_scan;
  logic [1:0]            buffer_hold;
  logic [1:0]            buffer_fit;
  logic [1:0]            buffer_release;
  logic                  copy_start;
  logic                  copy_done;
  logic                  vote_read;
  logic [7:0]            vote_addr;
  logic [31:0]           vote_rdata;
  logic [23:0][3:0]      vote_count;
  logic                  lane_hb_re;
  logic [7:0]            lane_hb_addr;
  logic [31:0]           lane_hb_rdata;
  logic [23:0][7:0][5:0] dir_straw;
  logic [23:0][3:0]      dir_count;
  logic                  vote_start;
  logic                  vote_done;
  logic                  seeder_idle;
  logic                  scan_read;
  logic [3:0]            scan_addr;
  logic [63:0]           bank0_rdata;
  logic [63:0]           bank1_rdata;
  logic [15:0]           touched0;
  logic [15:0]           touched1;
  logic                  scan_start;
  logic                  banks_free;
  logic                  scan_done;
  logic                  finder_idle;
  logic [4:0]            seed_count;
  logic [3:0]            seed_index;
  logic [4:0]            seed_angle;
  logic [3:0]            seed_bin;
  logic                  seed_we;
  logic [4:0]            seed_entry;
  logic [101:0]          seed_data;
  logic                  file_clear;
  logic                  fit_start;
  logic [7:0]            fit_event;
  logic                  fit_buffer;
  logic                  fit_done;
  logic                  readout_start;
  logic                  readout_done;
  logic                  front_idle;
  logic                  vote_active;
  logic                  fit_active;

  intake u_intake (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data),
    .hit_ready        (hit_ready),
    .run              (run),
    .layer_group      (layer_group),
    .radius_cfg_we    (radius_cfg_we),
    .radius_cfg_re    (radius_cfg_re),
    .radius_cfg_addr  (radius_cfg_addr),
    .radius_cfg_wdata (radius_cfg_wdata),
    .radius_cfg_rdata (radius_cfg_rdata),
    .buffer_free      (buffer_free),
    .count_a          (count_a),
    .count_b          (count_b),
    .count_inc        (count_inc),
    .count_buffer     (count_buffer),
    .count_layer      (count_layer),
    .fill_open        (fill_open),
    .fill_close       (fill_close),
    .fill_write       (fill_write),
    .fill_buffer      (fill_buffer),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .cnt_event        (cnt_event),
    .cnt_hit          (cnt_hit),
    .cnt_layer_full   (cnt_layer_full),
    .cnt_bad_layer    (cnt_bad_layer),
    .intake_idle      (intake_idle)
  );

  hit_buffers u_hit_buffers (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .count_inc      (count_inc),
    .count_buffer   (count_buffer),
    .count_layer    (count_layer),
    .fill_open      (fill_open),
    .fill_close     (fill_close),
    .fill_write     (fill_write),
    .fill_buffer    (fill_buffer),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .count_a        (count_a),
    .count_b        (count_b),
    .buffer_free    (buffer_free),
    .buffer_full    (buffer_full),
    .buffer_vote    (buffer_vote),
    .buffer_scan    (buffer_scan),
    .buffer_hold    (buffer_hold),
    .buffer_fit     (buffer_fit),
    .buffer_release (buffer_release),
    .copy_start     (copy_start),
    .copy_done      (copy_done),
    .vote_read      (vote_read),
    .vote_addr      (vote_addr),
    .vote_rdata     (vote_rdata),
    .vote_count     (vote_count),
    .lane_hb_re     (lane_hb_re),
    .lane_hb_addr   (lane_hb_addr),
    .lane_hb_rdata  (lane_hb_rdata),
    .dir_straw      (dir_straw),
    .dir_count      (dir_count)
  );

  hough_seeder u_seeder (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .vote_start    (vote_start),
    .vote_done     (vote_done),
    .seeder_idle   (seeder_idle),
    .layer_z       (layer_z),
    .layer_stagger (layer_stagger),
    .vote_count    (vote_count),
    .vote_read     (vote_read),
    .vote_addr     (vote_addr),
    .vote_rdata    (vote_rdata),
    .scan_read     (scan_read),
    .scan_addr     (scan_addr),
    .bank0_rdata   (bank0_rdata),
    .bank1_rdata   (bank1_rdata),
    .touched0      (touched0),
    .touched1      (touched1)
  );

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

  event_control u_event_control (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .c0xx           (c0xx),
    .c0tt           (c0tt),
    .buffer_free    (buffer_free),
    .buffer_full    (buffer_full),
    .buffer_vote    (buffer_vote),
    .buffer_scan    (buffer_scan),
    .buffer_hold    (buffer_hold),
    .buffer_fit     (buffer_fit),
    .buffer_release (buffer_release),
    .copy_start     (copy_start),
    .copy_done      (copy_done),
    .vote_start     (vote_start),
    .vote_done      (vote_done),
    .seeder_idle    (seeder_idle),
    .scan_start     (scan_start),
    .banks_free     (banks_free),
    .scan_done      (scan_done),
    .finder_idle    (finder_idle),
    .seed_count     (seed_count),
    .seed_index     (seed_index),
    .seed_angle     (seed_angle),
    .seed_bin       (seed_bin),
    .seed_we        (seed_we),
    .seed_entry     (seed_entry),
    .seed_data      (seed_data),
    .file_clear     (file_clear),
    .fit_start      (fit_start),
    .fit_event      (fit_event),
    .fit_buffer     (fit_buffer),
    .fit_done       (fit_done),
    .readout_start  (readout_start),
    .readout_done   (readout_done),
    .intake_idle    (intake_idle),
    .front_idle     (front_idle),
    .vote_active    (vote_active),
    .fit_active     (fit_active)
  );

  // ====================================================================
  // Vectors
  // ====================================================================

  logic [31:0]  meta [4];
  logic [43:0]  writes [MAX_WRITES];
  logic [31:0]  words [MAX_WORDS];
  logic [63:0]  histograms [MAX_EVENTS*32];
  logic [7:0]   seed_counts [MAX_EVENTS];
  logic [101:0] seeds [MAX_EVENTS*16];
  logic [51:0]  directory [MAX_EVENTS*24];
  logic [15:0]  counters [5];
  string        vectors;
  int           errors;
  int           gap_percent;
  int           fit_cycles;
  int           reset_at;
  int           stop_at;
  int           seed;
  int           idle_reset;
  int           scan_shift;
  int           reset_event;
  int           reset_offset;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors folder");
    end
    $readmemh({vectors, "/meta.hex"}, meta);
    $readmemh({vectors, "/config.hex"}, writes);
    $readmemh({vectors, "/hits.hex"}, words);
    $readmemh({vectors, "/histograms.hex"}, histograms);
    $readmemh({vectors, "/seed_counts.hex"}, seed_counts);
    $readmemh({vectors, "/seeds.hex"}, seeds);
    $readmemh({vectors, "/directory.hex"}, directory);
    $readmemh({vectors, "/counters.hex"}, counters);
    if ($isunknown(meta[2]) || meta[2] == 0) begin
      $fatal(1, "no events in %s", vectors);
    end
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("fit=%d", fit_cycles)) fit_cycles = 24 * 18 + 20;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("stop_at=%d", stop_at)) stop_at = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("idle_reset=%d", idle_reset)) idle_reset = 0;
    if (!$value$plusargs("scan_shift=%d", scan_shift)) scan_shift = 0;
    if (!$value$plusargs("reset_event=%d", reset_event)) reset_event = -1;
    if (!$value$plusargs("reset_offset=%d", reset_offset)) reset_offset = 0;
    void'($urandom(seed));
  end

  function automatic void fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  // ====================================================================
  // Event bookkeeping
  // ====================================================================

  int  cycle;
  int  vote_number;
  int  fit_number;
  int  fit_event_index;
  int  seeds_seen [32];
  logic [101:0] file [32];
  int  fits_started;
  int  vote_cycles [MAX_EVENTS];
  int  scan_begin;
  int  scan_longest;
  logic fitting;
  logic file_clean;
  int  counter_seen [5];

  // index of the next event with seeds, at or after event
  function automatic int next_seeded(int event_index);
    while (event_index < int'(meta[2]) && seed_counts[event_index] == 0) begin
      event_index++;
    end
    return event_index;
  endfunction

  function automatic int seed_base(int event_index);
    int total = 0;
    for (int e = 0; e < event_index; e++) total += seed_counts[e];
    return total;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      vote_number     <= 0;
      fit_number      <= 0;
      fit_event_index <= next_seeded(0);
      fitting         <= 1'b0;
      file_clean      <= 1'b1;
      for (int e = 0; e < 32; e++) seeds_seen[e] <= 0;
      for (int k = 0; k < 5; k++) counter_seen[k] <= 0;
    end else begin
      // counters
      counter_seen[0] <= counter_seen[0] + int'(cnt_event);
      counter_seen[1] <= counter_seen[1] + int'(cnt_hit);
      counter_seen[2] <= counter_seen[2] + int'(cnt_layer_full);
      counter_seen[3] <= counter_seen[3] + int'(cnt_bad_layer);
      counter_seen[4] <= counter_seen[4] + int'(cnt_peak_drop);

      // histogram once the peak scan has read the last word
      if (banks_free) begin
        for (int a = 0; a < 32; a++) begin
          logic [63:0] word;
          logic        flag;
          flag = a[0] ? touched1[a >> 1] : touched0[a >> 1];
          word = a[0] ? u_seeder.u_hough_bank1.u_ram.memory[a >> 1]
                      : u_seeder.u_hough_bank0.u_ram.memory[a >> 1];
          if (!flag) word = '0;
          if (word !== histograms[vote_number * 32 + a]) begin
            fail($sformatf("event %0d angle %0d: counts %h, model %h", vote_number, a,
                           word, histograms[vote_number * 32 + a]));
          end
        end
        vote_number <= vote_number + 1;
      end
      if (vote_start) vote_cycles[vote_number] <= cycle;
      if (scan_start) scan_begin <= cycle;
      if (scan_done && cycle - scan_begin > scan_longest) scan_longest <= cycle - scan_begin;

      // ordering of the directory copy, the seeds and the fit
      if (copy_start && fitting) fail("directory copy during a fit");
      if (seed_we && (fitting || !file_clean)) fail("seed written into a busy file");
      if (seed_we) begin
        file[seed_entry] <= seed_data;
        seeds_seen[seed_entry] <= 1;
      end
      if (file_clear) begin
        file_clean <= 1'b1;
        for (int e = 0; e < 32; e++) seeds_seen[e] <= 0;
      end

      // seeds and directory at the start of a fit
      if (fit_start) begin
        int expected;
        int base;
        expected = int'(seed_counts[fit_event_index]);
        base     = seed_base(fit_event_index);
        if (fit_event != 8'(fit_event_index)) begin
          fail($sformatf("fit of event %0d, expected %0d", fit_event, fit_event_index));
        end
        for (int e = 0; e < 32; e++) begin
          if (e < expected) begin
            if (seeds_seen[e] != 1 || file[e] !== seeds[base + e]) begin
              fail($sformatf("event %0d seed %0d: %h, model %h", fit_event_index, e,
                             file[e], seeds[base + e]));
            end
          end else if (seeds_seen[e] != 0) begin
            fail($sformatf("event %0d: extra seed in entry %0d", fit_event_index, e));
          end
        end
        for (int l = 0; l < 24; l++) begin
          logic [51:0] row;
          row = directory[fit_event_index * 24 + l];
          if (dir_count[l] != row[51:48]) begin
            fail($sformatf("event %0d layer %0d: directory count %0d, model %0d",
                           fit_event_index, l, dir_count[l], row[51:48]));
          end
          for (int s = 0; s < 8; s++) begin
            if (s < int'(row[51:48]) && dir_straw[l][s] != row[47 - 6*s -: 6]) begin
              fail($sformatf("event %0d layer %0d slot %0d: straw %0d, model %0d",
                             fit_event_index, l, s, dir_straw[l][s], row[47 - 6*s -: 6]));
            end
          end
        end
        fitting         <= 1'b1;
        file_clean      <= 1'b0;
        fits_started    <= fits_started + 1;
        fit_event_index <= next_seeded(fit_event_index + 1);
      end
      if (fit_done) fitting <= 1'b0;
    end
  end

  // ====================================================================
  // Lane and track output stand-ins
  // ====================================================================

  // The lane reads the first slot of every filled layer and checks the
  // straw against the directory.
  int   fit_timer;
  int   read_layer;
  int   readout_timer;
  logic check_valid [3];
  logic [5:0] check_straw [3];

  always @(posedge clk) begin
    fit_done     <= 1'b0;
    readout_done <= 1'b0;
    lane_hb_re   <= 1'b0;
    check_valid[1] <= check_valid[0];
    check_valid[2] <= check_valid[1];
    check_straw[1] <= check_straw[0];
    check_straw[2] <= check_straw[1];
    check_valid[0] <= 1'b0;
    if (reset) begin
      fit_timer     <= 0;
      readout_timer <= 0;
      read_layer    <= 24;
      for (int k = 0; k < 3; k++) check_valid[k] <= 1'b0;
    end else begin
      if (fit_start) begin
        fit_timer  <= fit_cycles;
        read_layer <= 0;
      end else if (fit_timer > 0) begin
        fit_timer <= fit_timer - 1;
        if (fit_timer == 1) fit_done <= 1'b1;
        if (read_layer < 24 && fit_timer < fit_cycles - 8) begin
          if (dir_count[read_layer] != 0) begin
            lane_hb_re     <= 1'b1;
            lane_hb_addr   <= 8'(read_layer * 8);
            check_valid[0] <= 1'b1;
            check_straw[0] <= dir_straw[read_layer][0];
          end
          read_layer <= read_layer + 1;
        end
      end
      if (check_valid[2] && lane_hb_rdata[21:16] != check_straw[2]) begin
        fail($sformatf("lane read: straw %0d, directory %0d", lane_hb_rdata[21:16], check_straw[2]));
      end
      if (readout_start) begin
        readout_timer <= 20;
      end else if (readout_timer > 0) begin
        readout_timer <= readout_timer - 1;
        if (readout_timer == 1) readout_done <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Hit ready rules
  // ====================================================================

  logic in_event;
  logic run_q;

  always @(posedge clk) begin
    run_q <= run;
    if (reset) begin
      in_event <= 1'b0;
    end else if (hit_valid && hit_ready) begin
      in_event <= !hit_data[31];
    end
  end

  // The bench's reset is the registered one, so a word offered in its
  // first cycle must not be taken.
  int reset_transfers;

  always @(posedge clk) begin
    if (cycle > 1 && reset && hit_ready) begin
      fail("hit_ready high in a reset cycle");
      if (hit_valid) reset_transfers++;
    end
  end

  always @(negedge clk) begin
    if (cycle > 1 && hit_ready) begin
      if (!run_q && !in_event) fail("hit_ready with run clear outside an event");
      if (!in_event && !buffer_free[u_intake.target_q]) fail("hit_ready with the target buffer busy");
    end
  end

  // ====================================================================
  // Clock gates of intake and event control
  // ====================================================================

  localparam int GATES = 8;

  logic [GATES-1:0] gate_clocks;
  int               gate_pulses [GATES];

  assign gate_clocks = {u_event_control.fire_clk, u_event_control.seed_clk, u_event_control.finish_clk,
                        u_intake.s5_clk, u_intake.s4_clk, u_intake.s3_clk, u_intake.s2_clk, u_intake.s1_clk};

  for (genvar g = 0; g < GATES; g++) begin : g_gate_count
    always @(posedge gate_clocks[g]) begin
      gate_pulses[g]++;
    end
  end

  task automatic count_pulses(input int cycles, input int expected, input string when);
    for (int g = 0; g < GATES; g++) gate_pulses[g] = 0;
    repeat (cycles) @(negedge clk);
    for (int g = 0; g < GATES; g++) begin
      if (gate_pulses[g] != expected) begin
        fail($sformatf("%s: gate %0d pulsed %0d times in %0d cycles, expected %0d",
                       when, g, gate_pulses[g], cycles, expected));
      end
    end
  endtask

  // ====================================================================
  // Stimulus
  // ====================================================================

  // Stimulus changes at the falling edge, clear of the design's own edge.
  task automatic configure();
    logic [31:0] staging;
    logic [63:0] expected;
    int          checked;
    staging = '0;
    checked = -1;
    for (int k = 0; k < int'(meta[0]); k++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = writes[k][43:32];
      data    = writes[k][31:0];
      if (address == 12'h018) c0xx = data[15:0];
      if (address == 12'h01c) c0tt = data[15:0];
      if (address == 12'h020) thresh = data[3:0];
      if (address >= 12'h100 && address < 12'h1c0) begin
        int l;
        l = int'(address - 12'h100) >> 3;
        if (address[2]) begin
          layer_group[l] = data[29:28];
        end else begin
          layer_z[l]       = data[15:0];
          layer_stagger[l] = data[31:16];
        end
      end
      if (address >= 12'h800) begin
        if (address[2]) begin
          @(negedge clk);
          radius_cfg_we    = 1'b1;
          radius_cfg_addr  = address[10:3];
          radius_cfg_wdata = {data, staging};
          expected = {data, staging};
          checked  = int'(address[10:3]);
          @(negedge clk);
          radius_cfg_we = 1'b0;
        end else begin
          staging = data;
        end
      end
    end

    // read the last radius word back, two cycles after the request
    if (checked >= 0) begin
      @(negedge clk);
      radius_cfg_re   = 1'b1;
      radius_cfg_addr = 8'(checked);
      @(negedge clk);
      radius_cfg_re = 1'b0;
      @(negedge clk);
      if (radius_cfg_rdata !== expected) begin
        fail($sformatf("radius table read-back %h, expected %h", radius_cfg_rdata, expected));
      end
    end
  endtask

  // hit_ready does not depend on hit_valid, so it is sampled mid-cycle.
  task automatic feed(input int stop_word);
    for (int k = 0; k < int'(meta[1]); k++) begin
      if (stop_word >= 0 && k == stop_word) return;
      while (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) @(negedge clk);
      hit_valid = 1'b1;
      hit_data  = words[k];
      while (!hit_ready) @(negedge clk);
      @(negedge clk);
      hit_valid = 1'b0;
      // clearing run in the middle of an event lets the event finish
      if (stop_at > 0 && k == stop_at) begin
        run = 1'b0;
        repeat (2000) @(negedge clk);
        run = 1'b1;
      end
    end
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    @(negedge clk);
    while (!(front_idle && fit_timer == 0 && !hit_valid) && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 200000) fail("front end never became idle");
  endtask

  initial begin
    errors           = 0;
    cycle            = 0;
    scan_longest     = 0;
    fits_started     = 0;
    run              = 1'b0;
    hit_valid        = 1'b0;
    hit_data         = '0;
    radius_cfg_we    = 1'b0;
    radius_cfg_re    = 1'b0;
    radius_cfg_addr  = '0;
    radius_cfg_wdata = '0;
    layer_group      = '0;
    layer_z          = '0;
    layer_stagger    = '0;
    c0xx             = '0;
    c0tt             = '0;
    thresh           = 4'd8;
    repeat (24) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    configure();

    // reset in mid-traffic, then the whole case from the start
    if (reset_at > 0) begin
      run = 1'b1;
      fork
        feed(-1);
        repeat (reset_at) @(negedge clk);
      join_any
      disable fork;
      @(negedge clk);
      hit_valid = 1'b0;
      run       = 1'b0;
      reset     = 1'b1;
      repeat (24) @(negedge clk);
      reset = 1'b0;
      fits_started = 0;
      @(negedge clk);
    end

    // A reset that starts while a word is offered and hit_ready is high,
    // with the word held on the port to the end of the reset. The word of
    // event 0 at offset 0 then transfers after the reset as the case's
    // first word; any other word is withdrawn and the case starts over.
    if (reset_event >= 0) begin
      int first;
      int word;
      first = 0;
      for (int e = 0; e < reset_event; e++) begin
        while (!words[first][31]) first++;
        first++;
      end
      word = first + reset_offset;
      if (word >= int'(meta[1]) || (reset_offset > 0 && words[word - 1][31])) begin
        $fatal(1, "no word at offset %0d of event %0d", reset_offset, reset_event);
      end
      if (reset_offset == 0) $display("front_end: reset offered word %0d, first of its event", word);
      else $display("front_end: reset offered word %0d, inside its event", word);
      reset_transfers = 0;
      run = 1'b1;
      feed(word);
      hit_valid = 1'b1;
      hit_data  = words[word];
      while (!hit_ready) @(negedge clk);
      reset = 1'b1;
      repeat (24) @(negedge clk);
      if (word > 0) begin
        hit_valid = 1'b0;
        run       = 1'b0;
        @(negedge clk);
      end
      reset = 1'b0;
      fits_started = 0;
      if (reset_transfers > 0) fail($sformatf("%0d words taken during the reset", reset_transfers));
    end

    // scan shift with every gate shut, then functional mode
    if (scan_shift > 0) begin
      count_pulses(20, 0, "idle before scan shift");
      scan_en = 1'b1;
      count_pulses(scan_shift, scan_shift, "scan shift");
      scan_en = 1'b0;
      count_pulses(20, 0, "idle after scan shift");
    end

    run = 1'b1;
    feed(-1);
    run = 1'b0;
    wait_idle();

    // A whole case, then a reset of the minimum length with every gate
    // shut, and the case again from a first word presented in the first
    // cycle after the reset. The event numbers restart from 0 only if
    // the reset reached them through their gates.
    if (idle_reset > 0) begin
      repeat (40) @(negedge clk);
      count_pulses(40, 0, "idle before the reset");
      reset = 1'b1;
      repeat (24) @(negedge clk);
      if (fit_event !== 8'd0 || fit_buffer !== 1'b0) fail("fit event not cleared by the reset");
      run          = 1'b1;
      reset        = 1'b0;
      fits_started = 0;
      feed(-1);
      run = 1'b0;
      wait_idle();
    end

    // results
    for (int k = 0; k < 5; k++) begin
      if (counter_seen[k] != int'(counters[k])) begin
        fail($sformatf("counter %0d: %0d pulses, model %0d", k, counter_seen[k], counters[k]));
      end
    end
    if (vote_number != int'(meta[2])) fail($sformatf("%0d votes of %0d events", vote_number, meta[2]));
    if (fit_event_index != int'(meta[2])) fail("not every seeded event was fitted");
    if (buffer_free != 2'b11) fail("buffers not released");
    if (vote_number > 4) begin
      $display("front_end: vote interval %0d cycles",
               (vote_cycles[vote_number - 1] - vote_cycles[2]) / (vote_number - 3));
    end
    $display("front_end: longest scan %0d cycles", scan_longest);
    $display("front_end: %0d events, %0d fits, %0d errors", vote_number, fits_started, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
