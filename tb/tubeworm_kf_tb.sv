// ======================================================================
// tubeworm_kf_tb.sv
// Self-checking top-level testbench of the engine
// ======================================================================

module tubeworm_kf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int MAX_CONFIG = 1024;
  localparam int MAX_HITS   = 131072;
  localparam int MAX_TRACKS = 32768;
  localparam int MAX_EVENTS = 2048;
  localparam int MAX_ERRORS = 20;

  localparam int CORE_RESET_CYCLES   = 24;
  localparam int AXI_RESET_CYCLES    = 8;
  localparam int EVENT_CYCLES_MAX    = 840;
  localparam int AXI_TIMEOUT         = 200;
  localparam int WATCHDOG_CYCLES     = 400000;
  localparam int WATCHDOG_EFFICIENCY = 3000000;

  // convergence window of the efficiency run
  localparam int CONVERGE_X = 32;
  localparam int CONVERGE_T = 8;

  // access results
  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_ABORTED = -1;
  localparam int RESP_SKIPPED = -2;
  localparam int RESP_TIMEOUT = -3;
  localparam int RESP_NONE    = -4;

  // reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_AXI  = 1;
  localparam int RESET_BOTH = 2;

  // track port back-pressure
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_SLOW   = 3;

  // register map
  localparam logic [11:0] REG_CTRL      = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_ID        = 12'h008;
  localparam logic [11:0] REG_QXX       = 12'h010;
  localparam logic [11:0] REG_QTT       = 12'h014;
  localparam logic [11:0] REG_C0XX      = 12'h018;
  localparam logic [11:0] REG_C0TT      = 12'h01C;
  localparam logic [11:0] REG_THRESH    = 12'h020;
  localparam logic [11:0] REG_MAX_MISS  = 12'h024;
  localparam logic [11:0] REG_COUNTERS  = 12'h040;
  localparam logic [11:0] REG_LAYER     = 12'h100;
  localparam logic [11:0] REG_CAND      = 12'h400;
  localparam logic [11:0] REG_RADIUS    = 12'h800;

  // ====================================================================
  // Ports
  // ====================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;

  logic         hit_valid;
  logic [31:0]  hit_data;
  logic         hit_ready;

  logic         trk_valid;
  logic [63:0]  trk_data;
  logic         trk_ready;

  logic [255:0] rdo_in_data;
  logic [7:0]   rdo_in_tag;
  logic         rdo_in_valid;
  logic [255:0] rdo_out_data;
  logic [7:0]   rdo_out_tag;
  logic         rdo_out_valid;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tubeworm_kf dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .trk_valid     (trk_valid),
    .trk_data      (trk_data),
    .trk_ready     (trk_ready),
    .rdo_in_data   (rdo_in_data),
    .rdo_in_tag    (rdo_in_tag),
    .rdo_in_valid  (rdo_in_valid),
    .rdo_out_data  (rdo_out_data),
    .rdo_out_tag   (rdo_out_tag),
    .rdo_out_valid (rdo_out_valid),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  string  test_name;
  bit     verbose;
  int     seed;
  longint cycle;
  int     errors;
  int     entries;
  bit     core_armed;
  bit     axi_armed;
  logic [3:0] core_reset_history;
  logic [3:0] axi_reset_history;
  logic [1:0] both_reset_history;
  bit         known_armed;
  int         known_cycles;

  // case data
  string       cases_root;
  string       case_name;
  logic [31:0] case_meta     [8];
  logic [43:0] case_config   [MAX_CONFIG];
  logic [31:0] case_hits     [MAX_HITS];
  logic [63:0] case_tracks   [MAX_TRACKS];
  logic [15:0] case_counters [8];
  logic [191:0] case_latency [MAX_EVENTS];
  logic [71:0] case_truth    [MAX_EVENTS];
  int          config_count;
  int          hit_count;
  int          track_count;
  int          event_count;

  // options of the next case
  int opt_gap_pct;
  int opt_ready_mode;
  int opt_ready_pct;
  bit opt_debug_reads;
  bit opt_running_probe;
  bit opt_measure;
  bit opt_radius_readback;

  // hit driver
  bit  hit_enable;
  int  hit_index;
  int  hit_total;
  int  hit_gap_pct;
  bit  hit_pending;
  int  hit_limit;
  bit  hit_hold;
  bit  hit_held;
  int  hit_events_closed;
  longint eoe_cycle [MAX_EVENTS];
  bit  run_known_zero;
  bit  hit_ready_wrong;

  // track monitor
  int     ready_mode;
  int     ready_pct;
  int     ready_phase;
  int     ready_phase_left;
  int     ready_wait;
  int     track_index;
  int     track_expected;
  longint track_cycle [MAX_TRACKS];
  longint track_shown [MAX_TRACKS];
  logic [63:0] track_seen [MAX_TRACKS];
  int     shown_index;
  longint first_hold;
  bit     track_prev_valid;
  bit     track_prev_ready;
  logic [63:0] track_prev_data;

  // readout bus
  logic [264:0] rdo_one_back;
  logic [264:0] rdo_two_back;
  int           rdo_cycles;

  // AXI master
  bit  axi_busy;
  bit  axi_start_now;
  int  axi_count;          // accesses since axi_rst_n; rst_n leaves the handshake
  bit  axi_write_wait;
  bit  axi_read_wait;

  // background threads
  bit  debug_enable;
  bit  debug_running;
  int  debug_reads;
  bit  probe_running;

  // register shadow
  logic [31:0] shadow_layer_a [24];
  logic [31:0] shadow_layer_b [24];
  bit          known_layer_a  [24];
  bit          known_layer_b  [24];
  logic [63:0] shadow_radius  [256];
  bit          known_radius   [256];

  // loop bounds held in variables, so the simulator does not unroll
  // loops that call AXI tasks
  int layers;
  int radius_words;
  int counter_total;
  int unmapped_total;
  int radius_probes;
  int kind_total;
  logic [31:0] shadow_staging;
  logic [15:0] shadow_qxx;
  logic [15:0] shadow_qtt;
  logic [15:0] shadow_c0xx;
  logic [15:0] shadow_c0tt;
  logic [3:0]  shadow_thresh;
  logic [2:0]  shadow_max_miss;

  // ====================================================================
  // Clocks
  // ====================================================================

  // axi_clk toggles on every rising clk edge, so both rise together
  real     period_ns;
  realtime half_period;

  initial begin : clocks
    clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 1.0417;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0417;
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_reset_history = {core_reset_history[2:0], rst_n};
  end

  always @(posedge axi_clk) begin
    axi_reset_history = {axi_reset_history[2:0], axi_rst_n};
  end

  // ====================================================================
  // Reporting
  // ====================================================================

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL [%s] %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL [%s] too many errors, stopping", test_name);
      $error("testbench found %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_bench();
    $display("[%s] control outputs checked for X and Z in %0d cycles", test_name, known_cycles);
    if (errors == 0) begin
      $display("[%s] done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ====================================================================
  // Readout bus
  // ====================================================================

  // The pipe has no reset, so it is checked from the third cycle on,
  // in every run and through every reset.
  always @(negedge clk) begin : readout_bus
    logic [264:0] word;
    if (rdo_cycles >= 2) begin
      if ({rdo_out_valid, rdo_out_tag, rdo_out_data} !== rdo_two_back)
        fail($sformatf("readout bus: out valid %b tag %h data %h, sent two cycles earlier valid %b tag %h data %h",
                       rdo_out_valid, rdo_out_tag, rdo_out_data,
                       rdo_two_back[264], rdo_two_back[263:256], rdo_two_back[255:0]));
    end
    for (int i = 0; i < 9; i++)
      word[i*32 +: 32] = $urandom;
    rdo_two_back = rdo_one_back;
    rdo_one_back = word;
    {rdo_in_valid, rdo_in_tag, rdo_in_data} = word;
    if (rdo_cycles < 1000)
      rdo_cycles = rdo_cycles + 1;
  end

  // ====================================================================
  // Core outputs during reset
  // ====================================================================

  // Two cycles of low rst_q: the flops behind it were reset at this edge.
  always @(negedge clk) begin : core_reset_check
    if (core_reset_history[1:0] == 2'b00) begin
      if (hit_ready !== 1'b0)
        fail($sformatf("hit_ready is %b during rst_n", hit_ready));
      if (trk_valid !== 1'b0)
        fail($sformatf("trk_valid is %b during rst_n", trk_valid));
    end
    if (core_armed && $isunknown({hit_ready, trk_valid}))
      fail($sformatf("core control output unknown: hit_ready %b trk_valid %b", hit_ready, trk_valid));
  end

  // ====================================================================
  // Hit driver
  // ====================================================================

  always @(negedge clk) begin : hit_driver
    bit present;
    bit mid_event;
    if (!hit_enable || hit_index >= hit_total) begin
      hit_valid = 1'b0;
      hit_data = $urandom;
      hit_pending = 1'b0;
    end else begin
      mid_event = hit_index > 0 && !case_hits[hit_index - 1][31];
      if (hit_pending)
        present = 1'b1;
      else if (hit_hold && mid_event) begin
        present = 1'b0;
        hit_held = 1'b1;
      end else
        present = $urandom_range(99) >= hit_gap_pct;
      if (!hit_hold)
        hit_held = 1'b0;
      hit_valid = present;
      hit_data = present ? case_hits[hit_index] : $urandom;
      hit_pending = present;
      if (present && hit_ready === 1'b1) begin
        if (run_known_zero)
          fail($sformatf("hit word %0d accepted while run is 0", hit_index));
        if (hit_index + 1 > hit_limit)
          fail($sformatf("hit word %0d accepted after run was cleared and its event ended (limit %0d words)",
                         hit_index, hit_limit));
        if (case_hits[hit_index][31]) begin
          if (hit_events_closed < MAX_EVENTS)
            eoe_cycle[hit_events_closed] = cycle;
          hit_events_closed = hit_events_closed + 1;
        end
        hit_index = hit_index + 1;
        hit_pending = 1'b0;
      end
    end
    if (core_armed && run_known_zero && hit_ready === 1'b1 && core_reset_history[1:0] == 2'b11) begin
      if (!hit_ready_wrong)
        fail("hit_ready is high while run is 0 outside an event");
      hit_ready_wrong = 1'b1;
    end else
      hit_ready_wrong = 1'b0;
  end

  // ====================================================================
  // Track monitor
  // ====================================================================

  always @(negedge clk) begin : track_monitor
    bit transfer;

    // back-pressure
    case (ready_mode)
      READY_ALWAYS: trk_ready = 1'b1;
      READY_RANDOM: trk_ready = $urandom_range(99) < ready_pct;
      READY_BURSTS: begin
        if (ready_phase_left <= 0) begin
          ready_phase = $urandom_range(2);
          ready_phase_left = ready_phase == 0 ? $urandom_range(400, 20) : $urandom_range(200, 20);
        end
        ready_phase_left = ready_phase_left - 1;
        trk_ready = ready_phase == 0 ? 1'b0 : ready_phase == 1 ? ($urandom_range(99) < ready_pct) : 1'b1;
      end
      // each record is held for PCT cycles, so the track FIFO fills
      READY_SLOW: begin
        ready_wait = trk_valid === 1'b1 ? ready_wait + 1 : 0;
        trk_ready = ready_wait > ready_pct;
        if (trk_ready)
          ready_wait = 0;
      end
    endcase

    if (core_armed) begin
      if (trk_valid === 1'b1 && track_index < MAX_TRACKS && shown_index != track_index) begin
        track_shown[track_index] = cycle;
        shown_index = track_index;
      end
      if (trk_valid === 1'b1 && !trk_ready && first_hold > cycle)
        first_hold = cycle;

      transfer = trk_valid === 1'b1 && trk_ready;
      if (transfer) begin
        if ($isunknown(trk_data))
          fail($sformatf("record %0d has unknown bits: %h", track_index, trk_data));
        if (track_index >= track_expected)
          fail($sformatf("unexpected record %h (%0d expected so far)", trk_data, track_expected));
        else begin
          if (trk_data !== case_tracks[track_index])
            fail($sformatf("record %0d of case %s: seen %h, expected %h", track_index, case_name,
                           trk_data, case_tracks[track_index]));
          track_cycle[track_index] = cycle;
          track_seen[track_index] = trk_data;
        end
        track_index = track_index + 1;
      end

      // a held record stays until taken, except by rst_n
      if (track_prev_valid && !track_prev_ready && core_reset_history[2:0] == 3'b111) begin
        if (trk_valid !== 1'b1)
          fail("trk_valid fell without a transfer");
        else if (trk_data !== track_prev_data)
          fail($sformatf("trk_data changed while held: %h to %h", track_prev_data, trk_data));
      end
      track_prev_valid = trk_valid === 1'b1;
      track_prev_ready = trk_ready;
      track_prev_data = trk_data;
    end
  end

  // ====================================================================
  // AXI monitor
  // ====================================================================

  // Checked just before the axi_clk edge; a response that the master
  // does not wait for is a replay or a stale answer.
  always @(negedge clk) begin : axi_monitor
    if (axi_clk === 1'b0 && axi_armed && axi_rst_n === 1'b1 && axi_reset_history[1:0] == 2'b11) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail($sformatf("AXI control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && !axi_write_wait)
        fail("write response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && !axi_read_wait)
        fail("read response with no read outstanding");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail($sformatf("bresp unknown: %b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        fail($sformatf("rresp unknown: %b", s_axi_rresp));
    end
  end

  // ====================================================================
  // Known control outputs
  // ====================================================================

  // From the second clk edge after both resets have ended, and through
  // every later reset, no control output may be X or Z.
  always @(posedge clk) begin
    both_reset_history = {both_reset_history[0], rst_n === 1'b1 && axi_rst_n === 1'b1};
  end

  always @(negedge clk) begin : known_outputs
    if (core_armed && axi_armed && both_reset_history == 2'b11)
      known_armed = 1'b1;
    if (known_armed) begin
      if ($isunknown({hit_ready, trk_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                      s_axi_rvalid, rdo_out_valid, scan_out}))
        fail($sformatf({"control output unknown: hit_ready %b trk_valid %b awready %b wready %b bvalid %b ",
                        "arready %b rvalid %b rdo_out_valid %b scan_out %b"},
                       hit_ready, trk_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                       s_axi_rvalid, rdo_out_valid, scan_out));
      known_cycles = known_cycles + 1;
    end
  end

  // ====================================================================
  // AXI master
  // ====================================================================

  // Inputs change just after a rising axi_clk edge and outputs are
  // sampled just before the next one, so a ready that follows valid in
  // the same cycle is seen as well.
  task automatic axi_drive_slot();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_slot();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_write_wait = 1'b0;
    axi_read_wait = 1'b0;
  endtask

  // One write, one read, or both presented together. A single process
  // runs every access, and callers queue on axi_busy.
  bit          axi_request;
  bit          request_write;
  bit          request_read;
  bit          request_now;
  logic [11:0] request_write_addr;
  logic [31:0] request_write_data;
  logic [3:0]  request_write_strb;
  logic [11:0] request_read_addr;
  int          answer_write;
  int          answer_read;
  logic [31:0] answer_data;
  int          answer_write_slot;
  int          answer_read_slot;
  bit          answer_accepted;

  task automatic axi_serve();
    bit hs_aw;
    bit hs_w;
    bit hs_ar;
    bit got_b;
    bit got_r;
    bit write_pending;
    bit read_pending;
    bit aborted;
    int slot;

    answer_write = request_write ? RESP_NONE : RESP_OKAY;
    answer_read = request_read ? RESP_NONE : RESP_OKAY;
    answer_data = '0;
    answer_write_slot = -1;
    answer_read_slot = -1;
    answer_accepted = 1'b0;
    if (!(request_now && axi_clk === 1'b1))
      axi_drive_slot();

    if (axi_rst_n !== 1'b1) begin
      if (request_write)
        answer_write = RESP_SKIPPED;
      if (request_read)
        answer_read = RESP_SKIPPED;
      return;
    end

    if (request_write) begin
      s_axi_awaddr = request_write_addr;
      s_axi_wdata = request_write_data;
      s_axi_wstrb = request_write_strb;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end
    if (request_read) begin
      s_axi_araddr = request_read_addr;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    write_pending = request_write;
    read_pending = request_read;
    aborted = 1'b0;
    slot = 0;

    while (write_pending || read_pending) begin
      axi_sample_slot();
      if (axi_rst_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready)
        fail($sformatf("awready %b and wready %b differ for write to %h", s_axi_awready, s_axi_wready,
                       s_axi_awaddr));
      hs_aw = s_axi_awvalid && s_axi_awready === 1'b1;
      hs_w = s_axi_wvalid && s_axi_wready === 1'b1;
      hs_ar = s_axi_arvalid && s_axi_arready === 1'b1;
      if (hs_aw || hs_ar)
        answer_accepted = 1'b1;
      got_b = write_pending && s_axi_bready && s_axi_bvalid === 1'b1;
      got_r = read_pending && s_axi_rready && s_axi_rvalid === 1'b1;
      if (got_b) begin
        if (s_axi_awvalid || s_axi_wvalid)
          fail($sformatf("write response before the write to %h was accepted", request_write_addr));
        answer_write = $isunknown(s_axi_bresp) ? 99 : int'(s_axi_bresp);
        answer_write_slot = slot;
        write_pending = 1'b0;
      end
      if (got_r) begin
        if (s_axi_arvalid)
          fail($sformatf("read response before the read of %h was accepted", request_read_addr));
        answer_read = $isunknown(s_axi_rresp) ? 99 : int'(s_axi_rresp);
        answer_data = s_axi_rdata;
        answer_read_slot = slot;
        read_pending = 1'b0;
      end

      axi_drive_slot();
      if (axi_rst_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (hs_aw)
        s_axi_awvalid = 1'b0;
      if (hs_w)
        s_axi_wvalid = 1'b0;
      if (hs_ar)
        s_axi_arvalid = 1'b0;
      if (got_b) begin
        s_axi_bready = 1'b0;
        axi_write_wait = 1'b0;
      end else if (write_pending && !s_axi_awvalid && !s_axi_wvalid)
        axi_write_wait = 1'b1;
      if (got_r) begin
        s_axi_rready = 1'b0;
        axi_read_wait = 1'b0;
      end else if (read_pending && !s_axi_arvalid)
        axi_read_wait = 1'b1;

      slot = slot + 1;
      if (slot > AXI_TIMEOUT) begin
        fail($sformatf("AXI access hung: write %b to %h, read %b of %h, no response in %0d axi_clk cycles",
                       request_write, request_write_addr, request_read, request_read_addr, AXI_TIMEOUT));
        if (write_pending)
          answer_write = RESP_TIMEOUT;
        if (read_pending)
          answer_read = RESP_TIMEOUT;
        axi_idle_outputs();
        return;
      end
    end

    // the master is reset together with the slave
    if (aborted) begin
      if (write_pending)
        answer_write = RESP_ABORTED;
      if (read_pending)
        answer_read = RESP_ABORTED;
      axi_idle_outputs();
      return;
    end

    axi_count = axi_count + 1;
  endtask

  // Expectations travel with the request, so that each call site stays
  // small and the checks live here once.
  int          request_expect_write;
  int          request_expect_read;
  bit          request_check_data;
  logic [31:0] request_mask;
  logic [31:0] request_data;

  localparam int EXPECT_ANY = -100;

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY:    return "OKAY";
      RESP_SLVERR:  return "SLVERR";
      RESP_ABORTED: return "aborted by axi_rst_n";
      RESP_SKIPPED: return "not presented";
      RESP_TIMEOUT: return "no response";
      RESP_NONE:    return "none";
      default:      return $sformatf("code %0d", resp);
    endcase
  endfunction

  task automatic axi_judge();
    if (request_write && answer_write == RESP_OKAY && request_write_strb == 4'hF)
      shadow_write(request_write_addr, request_write_data);
    if (request_write && request_expect_write != EXPECT_ANY && answer_write != request_expect_write)
      fail($sformatf("write %h to %h answered %s, expected %s", request_write_data, request_write_addr,
                     resp_name(answer_write), resp_name(request_expect_write)));
    if (request_read && request_expect_read != EXPECT_ANY && answer_read != request_expect_read)
      fail($sformatf("read of %h answered %s, expected %s", request_read_addr, resp_name(answer_read),
                     resp_name(request_expect_read)));
    else if (request_read && request_check_data && (answer_data & request_mask) !== (request_data & request_mask))
      fail($sformatf("read of %h: seen %h, expected %h (mask %h)", request_read_addr, answer_data & request_mask,
                     request_data & request_mask, request_mask));
  endtask

  initial begin : axi_master
    axi_request = 1'b0;
    forever begin
      wait (axi_request);
      axi_serve();
      axi_judge();
      axi_request = 1'b0;
    end
  end

  // Results stay in answer_* until the next access.
  task automatic axi_call(input bit do_write, input logic [11:0] write_addr, input logic [31:0] write_data,
                          input logic [3:0] write_strb, input int expect_write, input bit do_read,
                          input logic [11:0] read_addr, input int expect_read, input bit check_data,
                          input logic [31:0] mask, input logic [31:0] data);
    while (axi_busy)
      @(negedge clk);
    axi_busy = 1'b1;
    request_write = do_write;
    request_write_addr = write_addr;
    request_write_data = write_data;
    request_write_strb = write_strb;
    request_expect_write = expect_write;
    request_read = do_read;
    request_read_addr = read_addr;
    request_expect_read = expect_read;
    request_check_data = check_data;
    request_mask = mask;
    request_data = data;
    request_now = axi_start_now;
    axi_start_now = 1'b0;
    axi_request = 1'b1;
    wait (!axi_request);
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    axi_call(1'b1, addr, data, 4'hF, EXPECT_ANY, 1'b0, '0, EXPECT_ANY, 1'b0, '0, '0);
    resp = answer_write;
  endtask

  task automatic axi_write_strb(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int expected);
    axi_call(1'b1, addr, data, strb, expected, 1'b0, '0, EXPECT_ANY, 1'b0, '0, '0);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    axi_call(1'b0, '0, '0, 4'hF, EXPECT_ANY, 1'b1, addr, EXPECT_ANY, 1'b0, '0, '0);
    data = answer_data;
    resp = answer_read;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input int expected);
    axi_call(1'b1, addr, data, 4'hF, expected, 1'b0, '0, EXPECT_ANY, 1'b0, '0, '0);
  endtask

  task automatic read_expect(input logic [11:0] addr, input int expected, output logic [31:0] data);
    axi_call(1'b0, '0, '0, 4'hF, EXPECT_ANY, 1'b1, addr, expected, 1'b0, '0, '0);
    data = answer_data;
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    axi_call(1'b0, '0, '0, 4'hF, EXPECT_ANY, 1'b1, addr, RESP_OKAY, 1'b1, mask, expected);
  endtask

  // ====================================================================
  // Register shadow
  // ====================================================================

  function automatic void shadow_core_reset();
    shadow_qxx = '0;
    shadow_qtt = '0;
    shadow_c0xx = '0;
    shadow_c0tt = '0;
    shadow_thresh = 4'd8;
    shadow_max_miss = 3'd2;
    shadow_staging = '0;
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data);
    int index;
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word >= REG_RADIUS) begin
      index = int'(word[10:3]);
      if (word[2])
        begin
          shadow_radius[index] = {data, shadow_staging};
          known_radius[index] = 1'b1;
        end
      else
        shadow_staging = data;
    end else if (word >= REG_LAYER && word < REG_LAYER + 12'd192) begin
      index = int'((word - REG_LAYER) >> 3);
      if (word[2]) begin
        shadow_layer_b[index] = data;
        known_layer_b[index] = 1'b1;
      end else begin
        shadow_layer_a[index] = data;
        known_layer_a[index] = 1'b1;
      end
    end else begin
      case (word)
        REG_QXX:      shadow_qxx = data[15:0];
        REG_QTT:      shadow_qtt = data[15:0];
        REG_C0XX:     shadow_c0xx = data[15:0];
        REG_C0TT:     shadow_c0tt = data[15:0];
        REG_THRESH:   shadow_thresh = data[3:0];
        REG_MAX_MISS: shadow_max_miss = data[2:0];
        default: ;
      endcase
    end
  endfunction

  function automatic logic [11:0] layer_addr(input int layer, input bit half_b);
    return REG_LAYER + 12'(8 * layer) + (half_b ? 12'd4 : 12'd0);
  endfunction

  function automatic logic [11:0] radius_addr(input int word, input bit half_hi);
    return REG_RADIUS + 12'(8 * word) + (half_hi ? 12'd4 : 12'd0);
  endfunction

  // Fit parameters and tables against the shadow; the radius table only
  // when asked, since it takes 512 reads.
  task automatic check_config(input bit with_radius);
    read_check(REG_QXX, 32'h0000_FFFF, {16'h0, shadow_qxx});
    read_check(REG_QTT, 32'h0000_FFFF, {16'h0, shadow_qtt});
    read_check(REG_C0XX, 32'h0000_FFFF, {16'h0, shadow_c0xx});
    read_check(REG_C0TT, 32'h0000_FFFF, {16'h0, shadow_c0tt});
    read_check(REG_THRESH, 32'h0000_000F, {28'h0, shadow_thresh});
    read_check(REG_MAX_MISS, 32'h0000_0007, {29'h0, shadow_max_miss});
    for (int l = 0; l < layers; l++) begin
      if (known_layer_a[l])
        read_check(layer_addr(l, 0), 32'hFFFF_FFFF, shadow_layer_a[l]);
      if (known_layer_b[l])
        read_check(layer_addr(l, 1), 32'h3FFF_FFFF, shadow_layer_b[l]);
    end
    if (with_radius)
      for (int b = 0; b < radius_words; b++)
        if (known_radius[b]) begin
          read_check(radius_addr(b, 0), 32'hFFFF_FFFF, shadow_radius[b][31:0]);
          read_check(radius_addr(b, 1), 32'hFFFF_FFFF, shadow_radius[b][63:32]);
        end
  endtask

  task automatic check_reset_values();
    read_check(REG_CTRL, 32'h0000_0001, 32'h0);
    read_check(REG_STATUS, 32'h0000_000F, 32'h1);
    read_check(REG_QXX, 32'h0000_FFFF, 32'h0);
    read_check(REG_QTT, 32'h0000_FFFF, 32'h0);
    read_check(REG_C0XX, 32'h0000_FFFF, 32'h0);
    read_check(REG_C0TT, 32'h0000_FFFF, 32'h0);
    read_check(REG_THRESH, 32'h0000_000F, 32'h8);
    read_check(REG_MAX_MISS, 32'h0000_0007, 32'h2);
    for (int i = 0; i < counter_total; i++)
      read_check(REG_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 32'h0);
  endtask

  task automatic read_entries();
    logic [31:0] data;
    read_expect(REG_ID, RESP_OKAY, data);
    if (data[31:16] !== 16'h4B46)
      fail($sformatf("ID[31:16] is %h, expected 4B46", data[31:16]));
    if ($isunknown(data[7:0]) || data[7:0] < 18 || data[7:0] > 24) begin
      fail($sformatf("ID gives E = %0d, outside 18 to 24", data[7:0]));
      entries = 18;
    end else
      entries = int'(data[7:0]);
  endtask

  task automatic poll_status(input int bit_index, input logic level, input int timeout, output bit seen);
    logic [31:0] data;
    longint start;
    start = cycle;
    seen = 1'b0;
    while (cycle - start < timeout) begin
      read_expect(REG_STATUS, RESP_OKAY, data);
      if (data[bit_index] === level) begin
        seen = 1'b1;
        return;
      end
      wait_cycles(4);
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // Each at its minimum length, asserted just after an axi_clk edge
  // where the AXI domain takes part.
  task automatic apply_reset(input int kind);
    if (kind == RESET_CORE)
      @(negedge clk);
    else
      axi_drive_slot();
    if (kind != RESET_AXI)
      rst_n = 1'b0;
    if (kind != RESET_CORE)
      axi_rst_n = 1'b0;

    if (kind == RESET_AXI) begin
      wait_cycles(2 * AXI_RESET_CYCLES);
      axi_rst_n = 1'b1;
      axi_armed = 1'b1;
    end else if (kind == RESET_BOTH) begin
      wait_cycles(2 * AXI_RESET_CYCLES);
      axi_rst_n = 1'b1;
      axi_armed = 1'b1;
      wait_cycles(CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES);
      rst_n = 1'b1;
    end else begin
      wait_cycles(CORE_RESET_CYCLES);
      rst_n = 1'b1;
    end

    if (kind != RESET_AXI) begin
      shadow_core_reset();
      run_known_zero = 1'b1;
      core_armed = 1'b1;
    end
    if (kind != RESET_CORE)
      axi_count = 0;
  endtask

  // ====================================================================
  // Case files
  // ====================================================================

  task automatic load_case(input string name);
    string folder;
    folder = {cases_root, name, "/"};
    case_name = name;
    foreach (case_meta[i])
      case_meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, case_meta);
    if ($isunknown(case_meta[0]) || case_meta[0] === 32'hFFFF_FFFF || case_meta[1] > MAX_HITS
        || case_meta[0] > MAX_CONFIG || case_meta[2] > MAX_TRACKS || case_meta[3] > MAX_EVENTS) begin
      fail($sformatf("case %s: meta.hex missing or out of bounds", name));
      config_count = 0;
      hit_count = 0;
      track_count = 0;
      event_count = 0;
      return;
    end
    config_count = int'(case_meta[0]);
    hit_count = int'(case_meta[1]);
    track_count = int'(case_meta[2]);
    event_count = int'(case_meta[3]);
    if (config_count > 0)
      $readmemh({folder, "config.hex"}, case_config);
    if (hit_count > 0)
      $readmemh({folder, "hits.hex"}, case_hits);
    if (track_count > 0)
      $readmemh({folder, "tracks.hex"}, case_tracks);
    $readmemh({folder, "counters.hex"}, case_counters);
    foreach (case_latency[i])
      case_latency[i] = '1;
    if (event_count > 0 && event_count <= MAX_EVENTS)
      $readmemh({folder, "latency.hex"}, case_latency);
    $display("[%s] case %s: %0d config writes, %0d hit words, %0d records, %0d events", test_name, name,
             config_count, hit_count, track_count, event_count);
  endtask

  // ====================================================================
  // Background AXI traffic
  // ====================================================================

  // Reads of the candidate file while the lane runs
  task automatic debug_reader();
    logic [31:0] data;
    int resp;
    int entry;
    int field;
    debug_running = 1'b1;
    while (debug_enable) begin
      wait_cycles($urandom_range(60, 4));
      if (!debug_enable)
        break;
      entry = $urandom_range(entries - 1);
      field = $urandom_range(3);
      axi_read(REG_CAND + 12'(16 * entry + 4 * field), data, resp);
      if (resp == RESP_ABORTED || resp == RESP_SKIPPED)
        continue;
      if (resp != RESP_OKAY)
        fail($sformatf("debug read of entry %0d field %0d answered %s", entry, field, resp_name(resp)));
      else if (field == 3) begin
        if ($isunknown(data[9:8]))
          fail($sformatf("entry %0d state unknown: %b", entry, data[9:8]));
        else if (data[9:8] != 2'd0 && data[4:0] > 5'd24)
          fail($sformatf("entry %0d layer %0d beyond 24", entry, data[4:0]));
      end
      debug_reads = debug_reads + 1;
    end
    debug_running = 1'b0;
  endtask

  // Table writes while running, and run cleared in the middle of an event
  task automatic running_probe();
    logic [31:0] data;
    logic [31:0] status;
    int layer;
    int word;
    int limit;
    longint start;
    bit seen;

    probe_running = 1'b1;
    start = cycle;
    while (hit_index < hit_total / 3 && cycle - start < 200000)
      @(negedge clk);

    // run is 1: every table write is refused
    layer = $urandom_range(23);
    word = int'(case_hits[hit_index][7:0]);
    write_expect(layer_addr(layer, 0), $urandom, RESP_SLVERR);
    write_expect(layer_addr(layer, 1), $urandom, RESP_SLVERR);
    write_expect(REG_QXX, $urandom, RESP_SLVERR);
    write_expect(REG_C0TT, $urandom, RESP_SLVERR);
    write_expect(REG_THRESH, $urandom, RESP_SLVERR);
    write_expect(REG_MAX_MISS, $urandom, RESP_SLVERR);
    write_expect(radius_addr(word, 0), $urandom, RESP_SLVERR);
    write_expect(radius_addr(word, 1), $urandom, RESP_SLVERR);
    read_expect(radius_addr(word, 0), RESP_SLVERR, data);
    if (data !== 32'h0)
      fail($sformatf("refused radius read returned %h, expected 0", data));

    // hold the stream inside an event, so idle cannot rise
    hit_hold = 1'b1;
    start = cycle;
    while (!hit_held && hit_index < hit_total && cycle - start < 20000)
      @(negedge clk);
    if (!hit_held) begin
      fail("hit stream could not be held inside an event");
      hit_hold = 1'b0;
      probe_running = 1'b0;
      return;
    end
    write_expect(REG_CTRL, 32'h0, RESP_OKAY);
    $display("[%s] run cleared inside an event at cycle %0d, word %0d", test_name, cycle, hit_index);
    limit = hit_index;
    while (limit < hit_total && !case_hits[limit][31])
      limit = limit + 1;
    hit_limit = limit + 1;

    write_expect(layer_addr(layer, 0), $urandom, RESP_SLVERR);
    write_expect(radius_addr(word, 1), $urandom, RESP_SLVERR);
    write_expect(REG_C0XX, $urandom, RESP_SLVERR);
    read_expect(REG_STATUS, RESP_OKAY, status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS %h with run cleared inside an event: expected idle 0 and run 0", status));

    // the event finishes, then intake stops
    hit_hold = 1'b0;
    poll_status(0, 1'b1, 40000, seen);
    if (!seen)
      fail("idle did not rise after run was cleared");
    if (hit_index != hit_limit)
      fail($sformatf("run cleared: %0d words accepted, expected %0d (to the end of the event)", hit_index,
                     hit_limit));
    wait_cycles(100);
    if (hit_index != hit_limit)
      fail("words accepted while stopped and idle");

    // stopped and idle: a table write is taken
    if (known_layer_a[layer])
      write_expect(layer_addr(layer, 0), shadow_layer_a[layer], RESP_OKAY);
    hit_limit = 1 << 30;
    write_expect(REG_CTRL, 32'h1, RESP_OKAY);
    $display("[%s] stopped at word %0d and idle, run set again at cycle %0d", test_name, hit_index, cycle);
    probe_running = 1'b0;
  endtask

  // ====================================================================
  // Running a case
  // ====================================================================

  task automatic set_ready_mode(input int mode, input int pct);
    ready_mode = mode;
    ready_pct = pct;
    ready_phase_left = 0;
    ready_wait = 0;
  endtask

  // Reset, load the tables with hits waiting, then set run
  task automatic case_start(input string name, input bit do_reset);
    int resp;
    logic [11:0] addr;
    logic [31:0] data;

    load_case(name);
    hit_enable = 1'b0;
    track_expected = 0;
    if (do_reset)
      apply_reset(RESET_CORE);
    run_known_zero = 1'b1;

    hit_total = hit_count;
    hit_index = 0;
    hit_limit = 1 << 30;
    hit_hold = 1'b0;
    hit_events_closed = 0;
    hit_gap_pct = opt_gap_pct;
    hit_enable = 1'b1;
    track_index = 0;
    shown_index = -1;
    first_hold = 64'h7FFF_FFFF_FFFF_FFFF;
    set_ready_mode(opt_ready_mode, opt_ready_pct);

    for (int i = 0; i < config_count; i++) begin
      addr = case_config[i][43:32];
      data = case_config[i][31:0];
      axi_write(addr, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("case %s config write %0d (%h to %h) answered %s", name, i, data, addr,
                       resp_name(resp)));
    end
    check_config(opt_radius_readback);
    wait_cycles(8);
    if (hit_index != 0)
      fail("hits accepted before run was set");

    track_expected = track_count;
    run_known_zero = 1'b0;
    write_expect(REG_CTRL, 32'h1, RESP_OKAY);

    if (opt_debug_reads) begin
      debug_enable = 1'b1;
      fork
        debug_reader();
      join_none
    end
    if (opt_running_probe) begin
      fork
        running_probe();
      join_none
    end
  endtask

  task automatic stop_background();
    debug_enable = 1'b0;
    while (debug_running || probe_running)
      @(negedge clk);
  endtask

  // Every record, then stop, then counters and tables
  task automatic case_finish();
    longint start;
    longint limit;
    logic [31:0] data;
    bit seen;

    limit = 20000 + 64 * hit_count + 200 * track_count;
    if (ready_mode != READY_ALWAYS)
      limit = limit * 4;
    start = cycle;
    while ((hit_index < hit_total || track_index < track_count || probe_running) && cycle - start < limit)
      @(negedge clk);
    if (hit_index < hit_total || track_index < track_count)
      fail($sformatf("case %s timed out after %0d cycles: %0d of %0d words taken, %0d of %0d records",
                     case_name, limit, hit_index, hit_total, track_index, track_count));
    stop_background();

    write_expect(REG_CTRL, 32'h0, RESP_OKAY);
    poll_status(0, 1'b1, 20000, seen);
    if (!seen)
      fail("idle did not rise at the end of the case");
    else
      run_known_zero = 1'b1;
    read_expect(REG_STATUS, RESP_OKAY, data);
    if (data[3:0] !== 4'b0001)
      fail($sformatf("STATUS %h at the end of the case: expected idle only", data));
    wait_cycles(200);
    if (track_index != track_count)
      fail($sformatf("case %s: %0d records seen, %0d expected", case_name, track_index, track_count));
    check_latencies();

    for (int i = 0; i < counter_total; i++)
      read_check(REG_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, {16'h0, case_counters[i]});
    for (int e = 0; e < entries; e++) begin
      read_expect(REG_CAND + 12'(16 * e + 12), RESP_OKAY, data);
      if (data[9:8] !== 2'd0)
        fail($sformatf("entry %0d state %0d at idle, expected FREE", e, data[9:8]));
    end
    check_config(opt_radius_readback);

    if (opt_measure)
      report_event_interval();
    $display("[%s] case %s: %0d records and 8 counters match, %0d debug reads, cycle %0d", test_name,
             case_name, track_index, debug_reads, cycle);
  endtask

  task automatic run_case(input string name, input bit do_reset);
    case_start(name, do_reset);
    case_finish();
  endtask

  task automatic set_options(input int gap_pct, input int ready_mode_value, input int ready_pct_value,
                             input bit debug_reads_on, input bit probe_on);
    opt_gap_pct = gap_pct;
    opt_ready_mode = ready_mode_value;
    opt_ready_pct = ready_pct_value;
    opt_debug_reads = debug_reads_on;
    opt_running_probe = probe_on;
    opt_measure = 1'b0;
    opt_radius_readback = 1'b0;
  endtask

  // Mean distance between the last records of consecutive events,
  // leaving out the first two events
  task automatic report_event_interval();
    longint last_cycle [$];
    real mean;
    int figure;
    for (int i = 0; i < track_count; i++)
      if (i == track_count - 1 || case_tracks[i + 1][63:56] != case_tracks[i][63:56])
        last_cycle.push_back(track_cycle[i]);
    if (last_cycle.size() < 4) begin
      fail($sformatf("workload has records from %0d events, at least 4 needed", last_cycle.size()));
      return;
    end
    mean = real'(last_cycle[last_cycle.size() - 1] - last_cycle[2]) / real'(last_cycle.size() - 3);
    figure = int'(mean + 0.5);
    $display("[%s] event interval over %0d events: %0.1f cycles", test_name, last_cycle.size() - 2, mean);
    $display("FIGURE event_cycles %0d", figure);
    if (mean > real'(EVENT_CYCLES_MAX))
      fail($sformatf("event interval %0.1f cycles, above %0d", mean, EVENT_CYCLES_MAX));
  endtask

  // ====================================================================
  // Latencies
  // ====================================================================

  // Each event's steps follow from its eoe word and the steps of the
  // events before it. Only the first record can be seen at the ports, and
  // back-pressure changes the read-out, so an event is judged only while
  // no record of the case has yet been held on the track port.
  task automatic check_latencies();
    logic [15:0] hits;
    logic [15:0] seeds;
    logic [15:0] scan;
    logic [15:0] bank_release;
    logic [15:0] copy;
    logic [15:0] fit;
    logic [15:0] first_done;
    logic [15:0] first_record;
    logic [15:0] latency_scan;
    logic [15:0] latency_fit;
    logic [15:0] latency_record;
    logic [15:0] compare;
    longint eoe;
    longint vote_start;
    longint scan_start;
    longint copy_start;
    longint load_start;
    longint fit_start;
    longint record;
    longint measured;
    longint last_release;
    longint last_scan_done;
    longint last_fit_start;
    longint last_fit_end;
    longint last_compare;
    bit     have_last;
    bit     last_seeds;
    bit     have_fit;
    int     checked;
    int     with_record;

    if (hit_events_closed != event_count) begin
      fail($sformatf("case %s: %0d eoe words taken, %0d expected; latencies not judged", case_name,
                     hit_events_closed, event_count));
      return;
    end
    have_last = 1'b0;
    last_seeds = 1'b0;
    have_fit = 1'b0;
    last_release = 0;
    last_scan_done = 0;
    last_fit_start = 0;
    last_fit_end = 0;
    last_compare = 0;
    checked = 0;
    with_record = 0;

    for (int k = 0; k < event_count; k++) begin
      {hits, seeds, scan, bank_release, copy, fit, first_done, first_record, latency_scan, latency_fit,
       latency_record, compare} = case_latency[k];
      if ($isunknown(case_latency[k]) || hits == 16'hFFFF) begin
        fail($sformatf("case %s: latency.hex has no line for event %0d", case_name, k));
        return;
      end
      if (seeds != 0 && latency_fit != latency_scan + scan + copy + seeds + 7)
        fail($sformatf("case %s event %0d: latency.hex gives fit start %0d, its terms give %0d", case_name, k,
                       latency_fit, latency_scan + scan + copy + seeds + 7));
      if (first_record != 16'hFFFF && latency_record != latency_fit + fit + 5 + first_done)
        fail($sformatf("case %s event %0d: latency.hex gives first record %0d, its terms give %0d", case_name,
                       k, latency_record, latency_fit + fit + 5 + first_done));
      eoe = eoe_cycle[k];

      // vote and peak scan
      vote_start = eoe + 8;
      if (have_last)
        vote_start = max_cycle(vote_start, last_release + 1);
      scan_start = vote_start + longint'(latency_scan) - 8;
      if (have_last) begin
        scan_start = max_cycle(scan_start, last_scan_done + 2);
        if (last_seeds)
          scan_start = max_cycle(scan_start, last_fit_start - 1);
      end
      last_release = scan_start + longint'(bank_release);
      last_scan_done = scan_start + longint'(scan);
      last_seeds = seeds != 0;
      have_last = 1'b1;
      if (seeds == 0)
        continue;

      // directory copy, seed load and fit
      copy_start = last_scan_done + 2;
      if (have_fit)
        copy_start = max_cycle(copy_start, last_fit_end + 3);
      load_start = copy_start + longint'(copy) + 2;
      if (have_fit)
        load_start = max_cycle(load_start, last_fit_end + longint'(entries) + 6 + last_compare);
      fit_start = load_start + longint'(seeds) + 3;
      last_fit_start = fit_start;
      last_fit_end = fit_start + longint'(fit);
      last_compare = longint'(compare);
      have_fit = 1'b1;
      if (first_record == 16'hFFFF)
        continue;

      // first record at the port
      with_record = with_record + 1;
      record = last_fit_end + 5 + longint'(first_done);
      if (first_hold < record)
        continue;
      measured = track_shown[first_record];
      if (int'(first_record) >= track_index)
        fail($sformatf("case %s event %0d: its first record never appeared", case_name, k));
      else if (measured != record)
        fail($sformatf("case %s event %0d: eoe word to first record expected %0d cycles, measured %0d (%s)",
                       case_name, k, record - eoe, measured - eoe,
                       $sformatf("scan start expected after %0d, fit start after %0d; idle engine %0d, %0d",
                                 scan_start - eoe, fit_start - eoe, latency_scan, latency_fit)));
      checked = checked + 1;
    end
    $display("[%s] case %s: first-record latency of %0d of %0d events with records judged", test_name,
             case_name, checked, with_record);
  endtask

  function automatic longint max_cycle(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // ====================================================================
  // Efficiency
  // ====================================================================

  function automatic bit near(input logic [15:0] seen, input logic [15:0] truth, input int window);
    int difference;
    difference = int'($signed(seen)) - int'($signed(truth));
    return difference <= window && difference >= -window;
  endfunction

  // Judged on the records as they left the port, after the case has
  // checked each of them against tracks.hex. A record's event number is
  // 8 bits, so the full number is rebuilt from the order of the records.
  task automatic report_efficiency();
    string folder;
    logic [7:0]  tracks;
    logic [15:0] x_true [2];
    logic [15:0] t_true [2];
    logic [63:0] record;
    logic [63:0] other;
    logic [63:0] entry_mask;
    bit          converged [2];
    bit          duplicate;
    int          event_of [$];
    int          first;
    int          last;
    int          event_number;
    int          singles;
    int          singles_converged;
    int          pairs;
    int          pairs_converged;
    int          duplicates;

    folder = {cases_root, case_name, "/"};
    foreach (case_truth[i])
      case_truth[i] = '1;
    $readmemh({folder, "truth.hex"}, case_truth);
    if (event_count < MAX_EVENTS && case_truth[event_count] !== '1) begin
      fail($sformatf("case %s: truth.hex has more lines than its %0d events", case_name, event_count));
      return;
    end

    // event of each record
    event_number = 0;
    for (int r = 0; r < track_index; r++) begin
      event_number = event_number + int'(8'(track_seen[r][63:56] - 8'(event_number)));
      event_of.push_back(event_number);
    end
    if (track_index > 0 && event_number >= event_count) begin
      fail($sformatf("case %s: records run to event %0d of %0d events", case_name, event_number, event_count));
      return;
    end

    entry_mask = ~(64'h1F << 51);
    singles = 0;
    singles_converged = 0;
    pairs = 0;
    pairs_converged = 0;
    duplicates = 0;
    first = 0;
    for (int k = 0; k < event_count; k++) begin
      {tracks, x_true[0], t_true[0], x_true[1], t_true[1]} = case_truth[k];
      if ($isunknown(case_truth[k]) || case_truth[k] === '1 || tracks < 1 || tracks > 2) begin
        fail($sformatf("case %s: truth.hex line %0d (event %0d) is missing or gives %0d tracks", case_name, k + 1,
                       k, tracks));
        return;
      end
      while (first < track_index && event_of[first] < k)
        first = first + 1;
      last = first;
      while (last < track_index && event_of[last] == k)
        last = last + 1;

      converged = '{1'b0, 1'b0};
      duplicate = 1'b0;
      for (int r = first; r < last; r++) begin
        record = track_seen[r];
        for (int i = 0; i < int'(tracks); i++)
          if (near(record[15:0], x_true[i], CONVERGE_X) && near(record[31:16], t_true[i], CONVERGE_T)
              && record[50:48] == 3'd0)
            converged[i] = 1'b1;
        for (int q = r + 1; q < last; q++) begin
          other = track_seen[q];
          if ((record & entry_mask) == (other & entry_mask))
            duplicate = 1'b1;
        end
      end

      if (tracks == 8'd1) begin
        singles = singles + 1;
        if (converged[0])
          singles_converged = singles_converged + 1;
      end else begin
        pairs = pairs + 1;
        if (converged[0] && converged[1])
          pairs_converged = pairs_converged + 1;
      end
      if (duplicate)
        duplicates = duplicates + 1;
    end

    $display("[%s] case %s: %0d of %0d single-track events and %0d of %0d pairs converge, %0d duplicates",
             test_name, case_name, singles_converged, singles, pairs_converged, pairs, duplicates);
    $display("FIGURE converged_pct %0.1f", singles == 0 ? 0.0 : 100.0 * singles_converged / singles);
    $display("FIGURE converged_pairs_pct %0.1f", pairs == 0 ? 0.0 : 100.0 * pairs_converged / pairs);
    $display("FIGURE duplicate_events %0d", duplicates);
    if (duplicates != 0)
      fail($sformatf("case %s: %0d events sent two records equal in bits 50:0", case_name, duplicates));
  endtask

  // ====================================================================
  // Register tests
  // ====================================================================

  task automatic register_tests();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] write_data;
    logic [11:0] unmapped [9];
    int words [3];

    check_reset_values();

    // unmapped addresses
    unmapped = '{12'h00C, 12'h028, 12'h03C, 12'h060, 12'h0FC, 12'h1C0, 12'h3FC, 12'h7FC,
                 REG_CAND + 12'(16 * entries)};
    for (int i = 0; i < unmapped_total; i++) begin
      read_expect(unmapped[i], RESP_SLVERR, data);
      if (data !== 32'h0)
        fail($sformatf("unmapped read of %h returned %h, expected 0", unmapped[i], data));
      write_expect(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end

    // read-only registers keep their values
    write_expect(REG_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
    write_expect(REG_ID, 32'h0, RESP_SLVERR);
    for (int i = 0; i < counter_total; i++)
      write_expect(REG_COUNTERS + 12'(4 * i), 32'h0000_FFFF, RESP_SLVERR);
    write_expect(REG_CAND, 32'hFFFF_FFFF, RESP_SLVERR);
    write_expect(REG_CAND + 12'd12, 32'hFFFF_FFFF, RESP_SLVERR);
    check_reset_values();
    read_entries();

    // partial strobes
    axi_write_strb(REG_CTRL, 32'h1, 4'h1, RESP_SLVERR);
    axi_write_strb(REG_QXX, 32'h1234, 4'h3, RESP_SLVERR);
    axi_write_strb(layer_addr(0, 0), 32'h1234_5678, 4'hE, RESP_SLVERR);
    axi_write_strb(radius_addr(0, 0), 32'h1234_5678, 4'h0, RESP_SLVERR);
    check_reset_values();
    wait_cycles(20);
    if (hit_index != 0)
      fail("hits accepted after a refused CTRL write");

    // fit parameters and layer table
    write_expect(REG_QXX, $urandom, RESP_OKAY);
    write_expect(REG_QTT, $urandom, RESP_OKAY);
    write_expect(REG_C0XX, $urandom, RESP_OKAY);
    write_expect(REG_C0TT, $urandom, RESP_OKAY);
    write_expect(REG_THRESH, $urandom, RESP_OKAY);
    write_expect(REG_MAX_MISS, $urandom, RESP_OKAY);
    for (int l = 0; l < layers; l++) begin
      write_expect(layer_addr(l, 0), $urandom, RESP_OKAY);
      write_expect(layer_addr(l, 1), $urandom, RESP_OKAY);
    end
    check_config(1'b0);

    // address bits 1:0 are ignored
    value = $urandom;
    write_expect(REG_QTT | 12'h3, value, RESP_OKAY);
    read_check(REG_QTT | 12'h2, 32'h0000_FFFF, value);

    // a read and a write together: the write first
    write_data = $urandom;
    axi_call(1'b1, layer_addr(5, 0), write_data, 4'hF, RESP_OKAY, 1'b1, layer_addr(5, 0), RESP_OKAY, 1'b1,
             32'hFFFF_FFFF, write_data);
    if (answer_read_slot < answer_write_slot)
      fail("read answered before the write presented with it");

    // radius halves written alone: the staging register is 0 after rst_n
    words = '{3, 77, 200};
    value = $urandom;
    write_expect(radius_addr(words[0], 1), value, RESP_OKAY);
    read_check(radius_addr(words[0], 0), 32'hFFFF_FFFF, 32'h0);
    read_check(radius_addr(words[0], 1), 32'hFFFF_FFFF, value);
    write_expect(radius_addr(words[0], 0), $urandom, RESP_OKAY);
    read_check(radius_addr(words[0], 0), 32'hFFFF_FFFF, 32'h0);
    read_check(radius_addr(words[0], 1), 32'hFFFF_FFFF, value);
    write_expect(radius_addr(words[1], 1), $urandom, RESP_OKAY);
    write_expect(radius_addr(words[2], 0), $urandom, RESP_OKAY);
    write_expect(radius_addr(words[2], 1), $urandom, RESP_OKAY);
    for (int i = 0; i < radius_probes; i++) begin
      read_check(radius_addr(words[i], 0), 32'hFFFF_FFFF, shadow_radius[words[i]][31:0]);
      read_check(radius_addr(words[i], 1), 32'hFFFF_FFFF, shadow_radius[words[i]][63:32]);
    end

    // rst_n: registers to reset values, tables kept, staging cleared
    write_expect(radius_addr(words[1], 0), $urandom, RESP_OKAY);
    apply_reset(RESET_CORE);
    check_reset_values();
    check_config(1'b1);
    write_expect(radius_addr(words[1], 1), $urandom, RESP_OKAY);
    read_check(radius_addr(words[1], 0), 32'hFFFF_FFFF, 32'h0);

    // axi_rst_n alone leaves the core's registers and staging
    write_expect(REG_QXX, $urandom, RESP_OKAY);
    write_expect(REG_MAX_MISS, $urandom, RESP_OKAY);
    write_expect(radius_addr(words[2], 0), $urandom, RESP_OKAY);
    apply_reset(RESET_AXI);
    check_config(1'b1);
    write_expect(radius_addr(words[2], 1), $urandom, RESP_OKAY);
    read_check(radius_addr(words[2], 0), 32'hFFFF_FFFF, shadow_radius[words[2]][31:0]);

    // running with no hits: writes refused until idle again
    run_known_zero = 1'b0;
    write_expect(REG_CTRL, 32'h1, RESP_OKAY);
    read_check(REG_CTRL, 32'h1, 32'h1);
    read_check(REG_STATUS, 32'h3, 32'h2);
    write_expect(REG_THRESH, 32'h3, RESP_SLVERR);
    write_expect(layer_addr(7, 1), $urandom, RESP_SLVERR);
    read_expect(radius_addr(words[0], 1), RESP_SLVERR, data);
    if (data !== 32'h0)
      fail($sformatf("refused radius read returned %h", data));
    write_expect(REG_CTRL, 32'h0, RESP_OKAY);
    wait_cycles(2);
    run_known_zero = 1'b1;
    read_check(REG_STATUS, 32'hF, 32'h1);
    check_config(1'b1);
    $display("[%s] register tests done, cycle %0d", test_name, cycle);
  endtask

  // ====================================================================
  // Resets against AXI transfers
  // ====================================================================

  // A write is started, and the reset asserted `offset` clk cycles after
  // the start. The target is read back in the first cycle after the
  // reset, then written and read again to catch a replayed request.
  task automatic reset_during_write(input int kind, input int parity, input int offset);
    int target;
    int layer;
    int word;
    int resp;
    int late_resp;
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] old_value;
    logic [31:0] old_low;
    logic [31:0] new_value;
    logic [31:0] late_value;
    logic [31:0] seen;
    logic [31:0] seen_low;
    logic [31:0] final_value;
    bit late_done;
    bit accepted;
    bit took_effect;
    string reset_name;

    reset_name = kind == RESET_CORE ? "rst_n" : kind == RESET_AXI ? "axi_rst_n" : "both resets";
    if (verbose)
      $display("[%s] %s at offset %0d, parity %0d, cycle %0d", test_name, reset_name, offset, parity, cycle);
    if ((axi_count % 2) != parity)
      read_expect(REG_ID, RESP_OKAY, seen);

    target = (offset + kind) % 3;
    layer = $urandom_range(23);
    word = $urandom_range(7) * 32 + 5;
    new_value = $urandom;
    late_value = $urandom;
    old_low = '0;
    case (target)
      0: begin
        addr = layer_addr(layer, 0);
        mask = 32'hFFFF_FFFF;
        old_value = shadow_layer_a[layer];
      end
      1: begin
        addr = layer_addr(layer, 1);
        mask = 32'h3FFF_FFFF;
        old_value = shadow_layer_b[layer];
      end
      default: begin
        addr = radius_addr(word, 1);
        mask = 32'hFFFF_FFFF;
        old_value = shadow_radius[word][63:32];
        old_low = shadow_radius[word][31:0];
      end
    endcase

    resp = RESP_NONE;
    late_resp = RESP_NONE;
    late_done = 1'b1;
    axi_drive_slot();
    fork
      begin
        axi_call(1'b1, addr, new_value, 4'hF, EXPECT_ANY, 1'b0, '0, EXPECT_ANY, 1'b0, '0, '0);
        resp = answer_write;
        accepted = answer_accepted;
      end
      begin
        wait_cycles(offset);
        if (kind == RESET_CORE)
          rst_n = 1'b0;
        else begin
          if (axi_clk !== 1'b1)
            @(negedge clk);
          axi_rst_n = 1'b0;
          if (kind == RESET_BOTH)
            rst_n = 1'b0;
        end
        if (kind == RESET_CORE) begin
          wait_cycles(CORE_RESET_CYCLES);
          rst_n = 1'b1;
        end else if (kind == RESET_AXI) begin
          wait_cycles(2 * AXI_RESET_CYCLES);
          axi_rst_n = 1'b1;
        end else begin
          wait_cycles(2 * AXI_RESET_CYCLES);
          axi_rst_n = 1'b1;
          // the core is still in reset for eight cycles: refused or taken, never half
          late_done = 1'b0;
          fork
            begin
              axi_start_now = 1'b1;
              axi_call(1'b1, addr, late_value, 4'hF, EXPECT_ANY, 1'b0, '0, EXPECT_ANY, 1'b0, '0, '0);
              late_resp = answer_write;
              late_done = 1'b1;
            end
          join_none
          wait_cycles(CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES);
          rst_n = 1'b1;
        end
        axi_start_now = 1'b1;
      end
    join
    while (!late_done)
      @(negedge clk);
    if (kind != RESET_AXI) begin
      shadow_core_reset();
      run_known_zero = 1'b1;
    end
    if (kind != RESET_CORE)
      axi_count = 0;

    // the first access after the reset
    read_expect(addr, RESP_OKAY, seen);

    if (kind == RESET_CORE && offset <= 2 && resp != RESP_SLVERR)
      fail($sformatf("write to %h presented during rst_n answered %s, expected SLVERR", addr, resp_name(resp)));
    if (resp == RESP_TIMEOUT || resp == RESP_NONE)
      fail($sformatf("write to %h with %s at offset %0d got no answer", addr, reset_name, offset));
    if (kind == RESET_CORE && (resp == RESP_ABORTED || resp == RESP_SKIPPED))
      fail("write aborted by rst_n alone");

    if (kind == RESET_BOTH && late_resp == RESP_OKAY)
      final_value = late_value;
    else if (resp == RESP_OKAY)
      final_value = new_value;
    else if (resp == RESP_SLVERR || resp == RESP_SKIPPED || !accepted)
      final_value = old_value;
    else
      final_value = (seen & mask) === (new_value & mask) ? new_value : old_value;

    if ((seen & mask) !== (final_value & mask))
      fail($sformatf("%s at offset %0d (parity %0d) of a write to %h answered %s%s: read back %h, expected %h",
                     reset_name, offset, parity, addr, resp_name(resp),
                     kind == RESET_BOTH ? {", then a write in rst_n answered ", resp_name(late_resp)} : "",
                     seen & mask, final_value & mask));
    took_effect = (seen & mask) !== (old_value & mask);
    if (target == 2) begin
      // an accepted high half takes the staging register, 0 since rst_n
      read_expect(radius_addr(word, 0), RESP_OKAY, seen_low);
      if (seen_low !== (took_effect ? shadow_staging : old_low))
        fail($sformatf("%s at offset %0d: radius word %0d low half %h, expected %h", reset_name, offset, word,
                       seen_low, took_effect ? shadow_staging : old_low));
      shadow_radius[word] = {seen, seen_low};
    end else
      shadow_write(addr, seen);

    // no replay of the interrupted request
    new_value = $urandom;
    write_expect(addr, new_value, RESP_OKAY);
    wait_cycles(30);
    read_check(addr, mask, new_value);
    if (target == 2)
      read_check(radius_addr(word, 0), 32'hFFFF_FFFF, shadow_radius[word][31:0]);
  endtask

  // A write that rst_n then undoes must not come back with axi_rst_n,
  // whatever the parity of the toggle pair. A stale request shows only
  // when the bus stays quiet after the reset, so both are tried.
  task automatic replay_check(input int parity, input int quiet);
    logic [31:0] data;
    logic [15:0] value;
    if ((axi_count % 2) != parity)
      read_expect(REG_ID, RESP_OKAY, data);
    value = 16'($urandom_range(65535, 1));
    write_expect(REG_QXX, {16'h0, value}, RESP_OKAY);
    apply_reset(RESET_CORE);
    apply_reset(RESET_AXI);
    // a refused write first, then THRESH, which reads 8 after rst_n
    wait_cycles(quiet);
    axi_start_now = 1'b1;
    axi_write_strb(REG_QXX, {16'h0, ~value}, 4'h7, RESP_SLVERR);
    read_check(REG_THRESH, 32'h0000_000F, 32'h8);
    read_check(REG_QXX, 32'h0000_FFFF, 32'h0);
    wait_cycles(20);
    read_check(REG_QXX, 32'h0000_FFFF, 32'h0);
  endtask

  task automatic axi_reset_sweep();
    int kinds [3];
    for (int l = 0; l < layers; l++) begin
      write_expect(layer_addr(l, 0), $urandom, RESP_OKAY);
      write_expect(layer_addr(l, 1), $urandom, RESP_OKAY);
    end
    for (int i = 0; i < counter_total; i++) begin
      write_expect(radius_addr(i * 32 + 5, 0), $urandom, RESP_OKAY);
      write_expect(radius_addr(i * 32 + 5, 1), $urandom, RESP_OKAY);
    end
    apply_reset(RESET_CORE);

    kinds = '{RESET_CORE, RESET_BOTH, RESET_AXI};
    for (int k = 0; k < kind_total; k++)
      for (int parity = 0; parity < 2; parity++)
        for (int offset = 0; offset <= 20; offset += (kinds[k] == RESET_CORE ? 1 : 2))
          reset_during_write(kinds[k], parity, offset);
    for (int quiet = 0; quiet <= 40; quiet += 40)
      for (int parity = 0; parity < 2; parity++)
        replay_check(parity, quiet);
    apply_reset(RESET_AXI);
    check_config(1'b1);
    $display("[%s] reset sweep done, cycle %0d", test_name, cycle);
  endtask

  // ====================================================================
  // Resets in mid-traffic
  // ====================================================================

  // phase 0 intake, 1 vote, 2 fit
  task automatic wait_phase(input int phase);
    longint start;
    int first_end;
    bit seen;
    start = cycle;
    if (phase == 0) begin
      first_end = 0;
      while (first_end < hit_total - 1 && !case_hits[first_end][31])
        first_end = first_end + 1;
      while (hit_index < (first_end + 1) / 2 && cycle - start < 100000)
        @(negedge clk);
      if (hit_index >= first_end + 1)
        fail("reset meant for mid-intake came after the event closed");
    end else if (phase == 1) begin
      while (hit_events_closed < 1 && cycle - start < 100000)
        @(negedge clk);
      poll_status(3, 1'b1, 5000, seen);
      if (!seen)
        fail("STATUS never showed a vote after the first event closed");
      wait_cycles($urandom_range(200, 20));
    end else if (phase == 2) begin
      poll_status(2, 1'b1, 20000, seen);
      if (!seen)
        fail("STATUS never showed a fit");
      wait_cycles($urandom_range(200, 20));
    end else begin
      while (track_index < 1 && cycle - start < 100000)
        @(negedge clk);
      if (track_index < 1)
        fail("no record came for a reset in the read-out");
      wait_cycles($urandom_range(24, 2));
    end
  endtask

  // AXI reads of the last entry while the read-out compares records. Every
  // entry of the case's first event holds its first record's fields, and a
  // clear leaves them in place, so the read sees them whether it is served
  // before or after the read-out ends.
  task automatic debug_in_readout(input string name);
    logic [31:0] data;
    logic [63:0] record;
    int resp;
    longint first;
    set_options(0, READY_ALWAYS, 100, 1'b0, 1'b0);
    case_start(name, 1'b1);
    first = cycle;
    while (track_index < 1 && cycle - first < 100000)
      @(negedge clk);
    first = track_cycle[0];
    record = case_tracks[0];
    axi_read(REG_CAND + 12'(16 * (entries - 1)), data, resp);
    if (resp != RESP_OKAY || data !== record[31:0])
      fail($sformatf("entry %0d read in the read-out: %s %h, expected t and x %h", entries - 1,
                     resp_name(resp), data, record[31:0]));
    axi_read(REG_CAND + 12'(16 * (entries - 1) + 12), data, resp);
    if (resp != RESP_OKAY || !(data[9:8] inside {2'd0, 2'd2}) || data[7:0] !== {record[50:48], 5'd24})
      fail($sformatf("entry %0d state read in the read-out: %s %h, expected DONE or FREE, miss %0d, layer 24",
                     entries - 1, resp_name(resp), data, record[50:48]));
    $display("[%s] case %s: entry %0d read %0d cycles after the first record", test_name, name, entries - 1,
             cycle - first);
    case_finish();
  endtask

  task automatic reset_in_traffic(input string name, input int kind, input int phase);
    string phase_name;
    phase_name = phase == 0 ? "intake" : phase == 1 ? "vote" : phase == 2 ? "fit" : "read-out";
    case_start(name, 1'b1);
    wait_phase(phase);
    $display("[%s] %s in mid-%s at cycle %0d, %0d words and %0d records so far", test_name,
             kind == RESET_CORE ? "rst_n" : kind == RESET_AXI ? "axi_rst_n" : "both resets", phase_name, cycle,
             hit_index, track_index);
    stop_background();
    hit_enable = 1'b0;
    apply_reset(kind);
    track_expected = 0;
    if (phase == 3) begin
      track_index = 0;
      shown_index = -1;
    end
    set_ready_mode(READY_ALWAYS, 100);

    // no record follows, and waiting hits are not taken
    hit_index = 0;
    hit_enable = 1'b1;
    wait_cycles(1500);
    if (hit_index != 0)
      fail("hits accepted after rst_n before run was set");
    if (track_index != 0)
      fail($sformatf("%0d records after rst_n in mid-%s", track_index, phase_name));
    read_check(REG_STATUS, 32'hF, 32'h1);
    for (int i = 0; i < counter_total; i++)
      read_check(REG_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 32'h0);
    run_case(name, 1'b0);
  endtask

  // ====================================================================
  // Start
  // ====================================================================

  // The design starts from whatever state it powers up in, with no
  // reset for a few cycles.
  task automatic start_resets(input int pattern);
    wait_cycles(4);
    case (pattern)
      0: apply_reset(RESET_BOTH);
      1: begin
        apply_reset(RESET_CORE);
        wait_cycles(3);
        apply_reset(RESET_AXI);
      end
      default: begin
        apply_reset(RESET_AXI);
        wait_cycles(5);
        apply_reset(RESET_CORE);
      end
    endcase
    read_entries();
  endtask

  // ====================================================================
  // Test plans
  // ====================================================================

  // A step is a line of words:
  //   start PATTERN                       first resets (0 both, 1 core then AXI, 2 AXI then core)
  //   case NAME RESET GAP READY PCT DEBUG PROBE MEASURE RADIUS
  //   registers                           register and table tests
  //   sweep NAME                          resets in every cycle of a write, hits of NAME waiting
  //   traffic NAME KIND PHASE             reset in mid-traffic, then NAME in full
  //   readout NAME                        AXI reads in the first read-out of NAME
  //   axi_in_case NAME                    axi_rst_n at intake, vote and fit of NAME
  //   staging                             refused low halves left the staging register
  //   efficiency                          convergence and duplicate figures of the last case
  string plan [$];

  task automatic plan_test(input string name);
    plan.delete();
    case (name)
      "workload": begin
        plan.push_back("start 0");
        plan.push_back("case workload 0 0 0 100 0 0 1 0");
      end
      "directed": begin
        plan.push_back("start 1");
        plan.push_back("case directed 0 0 0 100 0 0 0 0");
        plan.push_back("case directed 1 30 1 60 1 0 0 0");
      end
      "forks": begin
        plan.push_back("start 2");
        plan.push_back("case forks 0 0 0 100 0 0 0 0");
      end
      "backpressure": begin
        plan.push_back("start 0");
        plan.push_back("case forks 0 20 2 40 1 0 0 0");
        plan.push_back("case workload 1 10 1 25 1 0 0 0");
      end
      "short_after_long": begin
        plan.push_back("start 1");
        plan.push_back("case short_after_long 0 0 0 100 0 0 0 0");
        plan.push_back("case short_after_long 1 15 2 50 1 0 0 0");
      end
      "random": begin
        plan.push_back("start 2");
        plan.push_back("case random 0 25 1 50 1 1 0 1");
        plan.push_back("staging");
      end
      "axi_regs": begin
        plan.push_back("start 2");
        plan.push_back("registers");
        plan.push_back("case axi_tables 1 10 0 100 1 0 0 1");
        plan.push_back("case radius_range 1 0 0 100 0 0 0 1");
      end
      "reset_axi": begin
        plan.push_back("start 1");
        plan.push_back("sweep directed");
        plan.push_back("case directed 0 10 1 70 0 0 0 0");
      end
      "fourstate": begin
        plan.push_back("start 0");
        plan.push_back("case axi_tables 0 0 0 100 0 0 0 0");
      end
      "efficiency": begin
        plan.push_back("start 0");
        plan.push_back("case efficiency 0 0 0 100 0 0 0 0");
        plan.push_back("efficiency");
      end
      "duplicates": begin
        plan.push_back("start 1");
        plan.push_back("case duplicates 0 0 0 100 0 0 0 0");
        plan.push_back("case duplicates_equal 1 0 0 100 0 0 0 0");
        plan.push_back($sformatf("case duplicates 1 0 %0d 40 0 0 0 0", READY_SLOW));
        plan.push_back("case duplicates_equal 1 10 2 40 1 0 0 0");
        plan.push_back("readout duplicates_equal");
        plan.push_back("traffic duplicates_equal 0 3");
      end
      // The seed positions of release 1.1, then its unique records: the
      // bench takes at most twelve runs.
      "plateaus": begin
        plan.push_back("start 2");
        plan.push_back("case plateaus 1 0 0 100 0 0 0 0");
        plan.push_back("case plateaus_thresh0 1 0 0 100 0 0 0 0");
        plan.push_back("case plateaus_thresh15 1 0 0 100 0 0 0 0");
        plan.push_back("case duplicates 1 0 0 100 0 0 0 0");
        plan.push_back("case duplicates_equal 1 0 0 100 0 0 0 0");
        plan.push_back($sformatf("case duplicates 1 0 %0d 40 0 0 0 0", READY_SLOW));
        plan.push_back("case duplicates_equal 1 10 2 40 1 0 0 0");
        plan.push_back("readout duplicates_equal");
        plan.push_back("traffic duplicates_equal 0 3");
      end
      "reset_traffic": begin
        plan.push_back("start 0");
        for (int kind = 0; kind < 3; kind += 2)
          for (int phase = 0; phase < 3; phase++)
            plan.push_back($sformatf("traffic short_after_long %0d %0d", kind, phase));
        plan.push_back("axi_in_case short_after_long");
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic run_step(input string step);
    string verb;
    string name;
    int values [8];
    int count;
    count = $sscanf(step, "%s %s %d %d %d %d %d %d %d %d", verb, name, values[0], values[1], values[2],
                    values[3], values[4], values[5], values[6], values[7]);
    case (verb)
      "start": begin
        count = $sscanf(step, "%s %d", verb, values[0]);
        start_resets(values[0]);
      end
      "case": begin
        set_options(values[1], values[2], values[3], values[4] != 0, values[5] != 0);
        opt_measure = values[6] != 0;
        opt_radius_readback = values[7] != 0;
        run_case(name, values[0] != 0);
      end
      "registers": begin
        hit_total = 0;
        register_tests();
      end
      "sweep": begin
        load_case(name);
        hit_total = hit_count;
        hit_index = 0;
        hit_gap_pct = 0;
        hit_enable = 1'b1;
        axi_reset_sweep();
      end
      "traffic": begin
        set_options(5, READY_RANDOM, 70, 1'b1, 1'b0);
        reset_in_traffic(name, values[0], values[1]);
      end
      "axi_in_case": begin
        set_options(5, READY_RANDOM, 70, 1'b1, 1'b0);
        case_start(name, 1'b1);
        for (int phase = 0; phase < kind_total; phase++) begin
          wait_phase(phase);
          $display("[%s] axi_rst_n in phase %0d at cycle %0d", test_name, phase, cycle);
          apply_reset(RESET_AXI);
        end
        case_finish();
      end
      "staging": begin
        write_expect(radius_addr(9, 1), $urandom, RESP_OKAY);
        read_check(radius_addr(9, 0), 32'hFFFF_FFFF, shadow_radius[9][31:0]);
      end
      "efficiency": report_efficiency();
      "readout": debug_in_readout(name);
      default: fail($sformatf("unknown step %s", step));
    endcase
  endtask

  // The efficiency run holds 1,500 events, so it gets a limit of its own.
  initial begin : watchdog
    int limit_cycles;
    string name;
    limit_cycles = WATCHDOG_CYCLES;
    if ($value$plusargs("test=%s", name) && name == "efficiency")
      limit_cycles = WATCHDOG_EFFICIENCY;
    void'($value$plusargs("max_cycles=%d", limit_cycles));
    wait (cycle > longint'(limit_cycles));
    fail($sformatf("watchdog: run did not finish in %0d cycles", limit_cycles));
    finish_bench();
  end

  initial begin : main
    // bench state
    errors = 0;
    cycle = 0;
    layers = 24;
    radius_words = 256;
    counter_total = 8;
    unmapped_total = 9;
    radius_probes = 3;
    kind_total = 3;
    entries = 18;
    core_armed = 1'b0;
    axi_armed = 1'b0;
    core_reset_history = 4'hF;
    axi_reset_history = 4'hF;
    both_reset_history = 2'b00;
    known_armed = 1'b0;
    known_cycles = 0;
    rdo_cycles = 0;
    axi_busy = 1'b0;
    axi_start_now = 1'b0;
    axi_count = 0;
    debug_enable = 1'b0;
    debug_running = 1'b0;
    debug_reads = 0;
    probe_running = 1'b0;
    hit_enable = 1'b0;
    hit_index = 0;
    hit_total = 0;
    hit_gap_pct = 0;
    hit_pending = 1'b0;
    hit_limit = 1 << 30;
    hit_hold = 1'b0;
    hit_held = 1'b0;
    hit_events_closed = 0;
    run_known_zero = 1'b0;
    track_index = 0;
    track_expected = 0;
    track_prev_valid = 1'b0;
    track_prev_ready = 1'b0;
    track_prev_data = '0;
    shown_index = -1;
    first_hold = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_phase = 0;
    ready_phase_left = 0;
    set_ready_mode(READY_ALWAYS, 100);
    set_options(0, READY_ALWAYS, 100, 1'b0, 1'b0);
    for (int l = 0; l < layers; l++) begin
      known_layer_a[l] = 1'b0;
      known_layer_b[l] = 1'b0;
    end
    for (int b = 0; b < radius_words; b++)
      known_radius[b] = 1'b0;
    shadow_core_reset();

    // ports
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    hit_valid = 1'b0;
    hit_data = '0;
    trk_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    axi_write_wait = 1'b0;
    axi_read_wait = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cases_root = "tests/cases/";
    void'($value$plusargs("cases=%s", cases_root));
    if (cases_root.len() > 0 && cases_root[cases_root.len() - 1] != "/")
      cases_root = {cases_root, "/"};
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("[%s] seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    plan_test(test_name);
    foreach (plan[i])
      run_step(plan[i]);
    finish_bench();
  end

endmodule
