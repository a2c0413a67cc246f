// ======================================================================
// lane_steps_tb.sv
// Single Kalman steps from the reference model's step dump
// ======================================================================

module lane_steps_tb;

  localparam int E         = 18;
  localparam int MAX_STEPS = 16384;

  logic clk = 1'b0;
  logic reset = 1'b1;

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
    .rd1_en     (1'b0),
    .rd1_addr   (5'd0),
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
    .scan_en       (1'b0),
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
  // Steps
  // ====================================================================

  localparam logic [101:0] FILLER = {2'd2, 100'd0};

  logic [623:0] steps [MAX_STEPS];
  logic [31:0]  count [1];
  int           errors;
  int           compared;

  task automatic mismatch(input int step, input string what, input logic [127:0] got,
                          input logic [127:0] want);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH step %0d %s: got %h want %h", step, what, got, want);
    end
  endtask

  task automatic run_step(input int number, input logic [623:0] line);
    logic [101:0]       stepped;
    logic signed [16:0] dz;
    logic [4:0]         layer;
    logic [3:0]         chosen;
    logic [101:0]       written;
    logic               fork_valid;
    logic [101:0]       fork_expected;
    logic [4:0]         fork_index;
    logic [4:0]         index;
    logic               read_seen;
    logic [7:0]         read_address;
    int                 timeout;

    stepped        = line[101:0];
    dz            = line[118:102];
    layer         = stepped[96:92];
    chosen        = line[381:378];
    written       = line[483:382];
    fork_valid    = line[484];
    fork_expected = line[586:485];
    fork_index    = line[591:587];
    index         = line[596:592];

    // layer l alone, with z[l] - z[l-1] = dz
    layer_z       = '0;
    layer_stagger = '0;
    layer_r       = '0;
    layer_gate    = '0;
    dir_straw     = '0;
    dir_count     = '0;
    if (layer == 5'd0) begin
      layer_z[0] = 16'(dz);
    end else if (dz < 0) begin
      layer_z[layer - 1] = 16'(-dz);
    end else begin
      layer_z[layer] = 16'(dz);
    end
    layer_stagger[layer] = line[134:119];
    layer_r[layer]       = line[150:135];
    layer_gate[layer]    = line[162:151];
    qxx                  = line[178:163];
    qtt                  = line[194:179];
    max_miss             = line[197:195];
    dir_count[layer]     = line[201:198];
    dir_straw[layer]     = line[249:202];
    for (int slot = 0; slot < 8; slot++) begin
      hit_memory[8 * layer + slot] = {10'h3ff, line[202 + 6 * slot +: 6], line[250 + 16 * slot +: 16]};
    end

    // A reset of the specified 24 cycles ends the previous step's fit.
    // The stepped entry is then loaded with DONE fillers below the model's
    // fork entry, so that the fork lands where it did in the model, or is
    // dropped.
    reset = 1'b1;
    repeat (24) @(negedge clk);
    reset = 1'b0;
    for (int e = 0; e < E; e++) begin
      seed_entry = 5'(e);
      if (5'(e) == index) begin
        seed_data = stepped;
      end else if (fork_valid && 5'(e) < fork_index) begin
        seed_data = FILLER;
      end else begin
        seed_data = '0;
      end
      seed_we = seed_data != '0;
      @(negedge clk);
    end
    seed_we   = 1'b0;
    fit_start = 1'b1;
    @(negedge clk);
    fit_start = 1'b0;

    // first write-back
    read_seen    = 1'b0;
    read_address = '0;
    timeout      = 0;
    while (wr0_en !== 1'b1 && timeout < 200) begin
      if (lane_hb_re === 1'b1) begin
        read_seen    = 1'b1;
        read_address = lane_hb_addr;
      end
      timeout++;
      @(negedge clk);
    end
    compared++;
    if (read_seen !== chosen[3] || (chosen[3] && read_address !== {layer, chosen[2:0]})) begin
      mismatch(number, "hit read", 128'({read_seen, read_address}), 128'({chosen[3], layer, chosen[2:0]}));
    end
    if (wr0_addr !== index) begin
      mismatch(number, "write-back entry", 128'(wr0_addr), 128'(index));
    end
    if (wr0_data !== written) begin
      mismatch(number, "write-back data", 128'(wr0_data), 128'(written));
    end
    if (!fork_valid) begin
      if (fork_we !== 1'b0 || cnt_fork_drop !== 1'b0) begin
        mismatch(number, "unexpected fork", 128'(fork_entry), '0);
      end
    end else if (fork_index == 5'd31) begin
      if (fork_we !== 1'b0 || cnt_fork_drop !== 1'b1) begin
        mismatch(number, "fork not dropped", 128'(fork_entry), '0);
      end
    end else begin
      if (fork_we !== 1'b1 || fork_entry !== fork_index) begin
        mismatch(number, "fork entry", 128'({fork_we, fork_entry}), 128'({1'b1, fork_index}));
      end
      if (fork_data !== fork_expected) begin
        mismatch(number, "fork data", 128'(fork_data), 128'(fork_expected));
      end
    end
    if (cnt_killed !== (written[101:100] == 2'd3 && written[99:97] > stepped[99:97])) begin
      mismatch(number, "kill pulse", 128'(cnt_killed), '0);
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    string folder;

    errors    = 0;
    compared  = 0;
    clear     = 1'b0;
    fit_start = 1'b0;
    seed_we   = 1'b0;
    if (!$value$plusargs("steps=%s", folder)) begin
      folder = "tests/cases/lane_steps";
    end
    $readmemh({folder, "/count.hex"}, count);
    $readmemh({folder, "/steps.hex"}, steps);
    if (count[0] == 0 || count[0] > MAX_STEPS) begin
      $fatal(1, "lane_steps_tb: no steps in %s", folder);
    end

    repeat (30) @(negedge clk);
    for (int k = 0; k < int'(count[0]); k++) begin
      run_step(k, steps[k]);
    end

    $display("lane_steps_tb: steps %0d of %0d, mismatches %0d", compared, count[0], errors);
    if (errors == 0 && compared == int'(count[0])) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
