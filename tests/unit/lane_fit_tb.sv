// ======================================================================
// lane_fit_tb.sv
// Random and directed fits through the barrel against the model
// ======================================================================

module lane_fit_tb;

  parameter int E = 18;

  localparam int MAX_WORDS = 1 << 20;

  // Minimum length of the registered reset, as the reset port's
  localparam int RESET_CYCLES = 24;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.52 clk = !clk;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic                  clear;
  logic                  fit_start;
  logic                  fit_done;
  logic                  lane_idle;
  logic [15:0]           qxx;
  logic [15:0]           qtt;
  logic [2:0]            max_miss;
  logic [23:0][15:0]     layer_z;
  logic [23:0][15:0]     layer_stagger;
  logic [23:0][15:0]     layer_r;
  logic [23:0][11:0]     layer_gate;
  logic [23:0][7:0][5:0] dir_straw;
  logic [23:0][3:0]      dir_count;
  logic                  lane_hb_re;
  logic [7:0]            lane_hb_addr;
  logic [31:0]           lane_hb_rdata;
  logic                  rd0_en;
  logic [4:0]            rd0_addr;
  logic [101:0]          rd0_data;
  logic                  rd1_en;
  logic [4:0]            rd1_addr;
  logic [101:0]          rd1_data;
  logic                  wr0_en;
  logic [4:0]            wr0_addr;
  logic [101:0]          wr0_data;
  logic                  seed_we;
  logic [4:0]            seed_entry;
  logic [101:0]          seed_data;
  logic                  fork_we;
  logic [4:0]            fork_entry;
  logic [101:0]          fork_data;
  logic [E-1:0][1:0]     state_vec;
  logic                  free_any;
  logic [4:0]            free_entry;
  logic                  cnt_fork_drop;
  logic                  cnt_killed;

  candidate_file #(.E(E)) u_file (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .clear      (clear),
    .rd0_en     (rd0_en),
    .rd0_addr   (rd0_addr),
    .rd0_data   (rd0_data),
    .rd1_en     (rd1_en),
    .rd1_addr   (rd1_addr),
    .rd1_data   (rd1_data),
    .wr0_en     (wr0_en),
    .wr0_addr   (wr0_addr),
    .wr0_data   (wr0_data),
    .wr1_en     (seed_we || fork_we),
    .wr1_addr   (seed_we ? seed_entry : fork_entry),
    .wr1_data   (seed_we ? seed_data : fork_data),
    .state_vec  (state_vec),
    .free_any   (free_any),
    .free_entry (free_entry)
  );

  kalman_lane #(.E(E)) u_lane (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .fit_start     (fit_start),
    .fit_done      (fit_done),
    .lane_idle     (lane_idle),
    .qxx           (qxx),
    .qtt           (qtt),
    .max_miss      (max_miss),
    .layer_z       (layer_z),
    .layer_stagger (layer_stagger),
    .layer_r       (layer_r),
    .layer_gate    (layer_gate),
    .dir_straw     (dir_straw),
    .dir_count     (dir_count),
    .lane_hb_re    (lane_hb_re),
    .lane_hb_addr  (lane_hb_addr),
    .lane_hb_rdata (lane_hb_rdata),
    .rd0_en        (rd0_en),
    .rd0_addr      (rd0_addr),
    .rd0_data      (rd0_data),
    .wr0_en        (wr0_en),
    .wr0_addr      (wr0_addr),
    .wr0_data      (wr0_data),
    .state_vec     (state_vec),
    .free_any      (free_any),
    .free_entry    (free_entry),
    .fork_we       (fork_we),
    .fork_entry    (fork_entry),
    .fork_data     (fork_data),
    .cnt_fork_drop (cnt_fork_drop),
    .cnt_killed    (cnt_killed)
  );

  // hit buffer with the wrapper's two-cycle read
  logic [31:0] hit_memory [256];
  logic        hb_pending;
  logic [7:0]  hb_address;

  always_ff @(posedge clk) begin
    hb_pending <= lane_hb_re;
    hb_address <= lane_hb_addr;
    if (hb_pending) begin
      lane_hb_rdata <= hit_memory[hb_address];
    end
  end

  // ====================================================================
  // Vectors
  // ====================================================================

  logic [127:0] words [MAX_WORDS];
  logic         directed;
  int           position;
  int           cycle;
  int           errors;
  int           steps_compared;
  int           forks_compared;
  int           entries_compared;
  int           resets_applied;
  int           scan_cycles_applied;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [127:0] next_word();
    next_word = words[position];
    position++;
  endfunction

  task automatic mismatch(input string what, input logic [127:0] got, input logic [127:0] want);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d %s: got %h want %h", cycle, what, got, want);
    end
  endtask

  // ====================================================================
  // Resets and scan enable
  // ====================================================================

  // action word flags
  localparam int RESET_BEFORE = 0;
  localparam int RESET_DURING = 1;
  localparam int SCAN_DURING  = 2;
  localparam int SCAN_BEFORE  = 3;

  // Every strobe is a reset flop, so each is low from the first edge of
  // the reset on.
  task automatic apply_reset();
    reset = 1'b1;
    for (int c = 0; c < RESET_CYCLES; c++) begin
      @(negedge clk);
      if ({wr0_en, fork_we, cnt_fork_drop, cnt_killed, lane_hb_re, rd0_en, fit_done} !== '0 || !lane_idle) begin
        mismatch("strobe or busy flag during reset", '0, '0);
      end
    end
    reset = 1'b0;
    resets_applied++;
  endtask

  // Every gate of the lane is shut when no step is in flight and port 0
  // does not read.
  task automatic reset_with_gates_shut();
    if (u_lane.valid_q !== '0 || rd0_en !== 1'b0) begin
      mismatch("a lane gate open before the reset", 128'({u_lane.valid_q, rd0_en}), '0);
    end
    apply_reset();
  endtask

  // ====================================================================
  // One fit
  // ====================================================================

  task automatic run_fit(input int fit_number);
    logic [127:0] header;
    logic [127:0] word;
    int           step_count;
    int           fit_cycles;
    int           forks_dropped;
    int           killed;
    int           start_cycle;
    int           step;
    logic [127:0] step_word;
    logic [127:0] fork_word;
    int           dropped_seen;
    int           killed_seen;
    int           timeout;
    logic [127:0] action;
    logic         aborted;

    action  = '0;
    aborted = 1'b0;
    if (directed) begin
      action = next_word();
    end

    header        = next_word();
    step_count    = int'(header[63:48]);
    fit_cycles    = int'(header[47:32]);
    forks_dropped = int'(header[31:16]);
    killed        = int'(header[15:0]);

    // configuration
    word     = next_word();
    qxx      = word[47:32];
    qtt      = word[31:16];
    max_miss = word[2:0];
    for (int l = 0; l < 24; l++) begin
      word             = next_word();
      layer_z[l]       = word[63:48];
      layer_stagger[l] = word[47:32];
      layer_r[l]       = word[31:16];
      layer_gate[l]    = word[11:0];
    end
    for (int l = 0; l < 24; l++) begin
      word         = next_word();
      dir_count[l] = word[51:48];
      dir_straw[l] = word[47:0];
    end
    for (int a = 0; a < 256; a++) begin
      word          = next_word();
      hit_memory[a] = word[31:0];
    end

    // actions ahead of the fit
    if (action[SCAN_BEFORE]) begin
      scan_en = 1'b1;
      repeat (int'(action[79:64])) @(negedge clk);
      scan_en = 1'b0;
      scan_cycles_applied += int'(action[79:64]);
    end
    if (action[RESET_BEFORE]) begin
      reset_with_gates_shut();
    end

    // file load
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    for (int e = 0; e < E; e++) begin
      word       = next_word();
      seed_we    = 1'b1;
      seed_entry = 5'(e);
      seed_data  = word[101:0];
      @(negedge clk);
    end
    seed_we = 1'b0;

    // fit
    fit_start   = 1'b1;
    start_cycle = cycle + 2;
    @(negedge clk);
    fit_start    = 1'b0;
    step         = 0;
    dropped_seen = 0;
    killed_seen  = 0;
    timeout      = 0;
    while (!fit_done && timeout < 100000) begin
      if (action[RESET_DURING] && cycle == start_cycle + int'(action[31:16])) begin
        aborted = 1'b1;
        break;
      end
      scan_en = action[SCAN_DURING] && cycle >= start_cycle + int'(action[47:32])
                && cycle < start_cycle + int'(action[47:32]) + int'(action[63:48]);
      scan_cycles_applied += int'(scan_en);
      if ($isunknown({fit_done, lane_idle, wr0_en, fork_we, cnt_fork_drop, cnt_killed, lane_hb_re, rd0_en})) begin
        mismatch("unknown control output", '0, '0);
      end
      if (wr0_en) begin
        if (step >= step_count) begin
          mismatch("extra write-back", {123'd0, wr0_addr}, '0);
        end else begin
          step_word = next_word();
          fork_word = next_word();
          step++;
          steps_compared++;
          if (cycle != start_cycle + int'(step_word[122:107]) + 17) begin
            mismatch("write-back cycle", 128'(cycle - start_cycle - 17), 128'(step_word[122:107]));
          end
          if (wr0_addr !== step_word[106:102]) begin
            mismatch("write-back entry", 128'(wr0_addr), 128'(step_word[106:102]));
          end
          if (wr0_data !== step_word[101:0]) begin
            mismatch("write-back data", 128'(wr0_data), 128'(step_word[101:0]));
          end
          if (!fork_word[108]) begin
            if (fork_we || cnt_fork_drop) begin
              mismatch("unexpected fork", 128'(fork_entry), '0);
            end
          end else begin
            forks_compared++;
            if (fork_word[107]) begin
              if (!cnt_fork_drop || fork_we) begin
                mismatch("fork not dropped", 128'(fork_entry), '0);
              end
            end else begin
              if (!fork_we) begin
                mismatch("fork missing", '0, 128'(fork_word[106:102]));
              end
              if (fork_entry !== fork_word[106:102]) begin
                mismatch("fork entry", 128'(fork_entry), 128'(fork_word[106:102]));
              end
              if (fork_data !== fork_word[101:0]) begin
                mismatch("fork data", 128'(fork_data), 128'(fork_word[101:0]));
              end
            end
          end
        end
      end else if (fork_we || cnt_fork_drop || cnt_killed) begin
        mismatch("fork or kill without write-back", '0, '0);
      end
      dropped_seen += int'(cnt_fork_drop);
      killed_seen  += int'(cnt_killed);
      timeout++;
      @(negedge clk);
    end

    scan_en = 1'b0;

    // A reset in mid-fit ends the comparison: the steps after it and the
    // final file are skipped.
    if (aborted) begin
      apply_reset();
      position += 2 * (step_count - step) + E;
      return;
    end

    if (step != step_count) begin
      mismatch("step count", 128'(step), 128'(step_count));
      position += 2 * (step_count - step);
    end
    if (cycle != start_cycle + fit_cycles + 1) begin
      mismatch("fit_done cycle", 128'(cycle - start_cycle), 128'(fit_cycles + 1));
    end
    if (dropped_seen != forks_dropped) begin
      mismatch("forks dropped", 128'(dropped_seen), 128'(forks_dropped));
    end
    if (killed_seen != killed) begin
      mismatch("killed", 128'(killed_seen), 128'(killed));
    end
    @(negedge clk);
    if (!lane_idle) begin
      mismatch("lane not idle after fit_done", '0, '0);
    end

    // final file through read port 1
    for (int e = 0; e < E; e++) begin
      word     = next_word();
      rd1_en   = 1'b1;
      rd1_addr = 5'(e);
      @(negedge clk);
      rd1_en = 1'b0;
      entries_compared++;
      if (rd1_data !== word[101:0]) begin
        mismatch($sformatf("fit %0d entry %0d", fit_number, e), 128'(rd1_data), 128'(word[101:0]));
      end
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    string        path;
    logic [127:0] header;
    int           fits;

    errors              = 0;
    steps_compared      = 0;
    forks_compared      = 0;
    entries_compared    = 0;
    resets_applied      = 0;
    scan_cycles_applied = 0;
    cycle               = 0;
    position            = 0;
    clear               = 1'b0;
    fit_start           = 1'b0;
    seed_we             = 1'b0;
    rd1_en              = 1'b0;
    rd1_addr            = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "lane_fit_tb: +vectors=FILE is required");
    end
    $readmemh(path, words);
    header   = next_word();
    fits     = int'(header[31:16]);
    directed = header[32];
    if (int'(header[15:0]) != E || fits == 0) begin
      $fatal(1, "lane_fit_tb: vectors are for E = %0d, fits %0d", header[15:0], fits);
    end

    repeat (30) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);
    if (!lane_idle || free_entry != 5'd0 || !free_any) begin
      mismatch("state after reset", '0, '0);
    end

    for (int f = 0; f < fits; f++) begin
      run_fit(f);
    end

    $display("lane_fit_tb: E %0d, fits %0d, steps %0d, forks %0d, entries %0d, mismatches %0d",
             E, fits, steps_compared, forks_compared, entries_compared, errors);
    if (directed) begin
      $display("lane_fit_tb: directed, resets %0d, scan enable cycles %0d", resets_applied, scan_cycles_applied);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
