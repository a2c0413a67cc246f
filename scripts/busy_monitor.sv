// ======================================================================
// scripts/busy_monitor.sv
// Busy fractions of register groups on the bench
// ======================================================================

// Compiled as a second top beside the testbench, and reads the design
// through hierarchical names only.
module busy_monitor;

  localparam int GROUPS = 36;

  // Design signals
  wire         clk        = tubeworm_kf_tb.dut.clk;
  wire         run        = tubeworm_kf_tb.dut.u_config_regs.run;
  wire         reset      = tubeworm_kf_tb.dut.u_config_regs.reset;
  wire  [16:1] valid      = tubeworm_kf_tb.dut.u_kalman_lane.valid_q;
  wire         read0      = tubeworm_kf_tb.dut.u_kalman_lane.rd0_en;
  wire         reg_write  = tubeworm_kf_tb.dut.u_config_regs.reg_write;
  wire  [8:2]  reg_addr   = tubeworm_kf_tb.dut.u_config_regs.reg_addr;

  // Fit parameters and layer table
  logic fit_write;
  logic table_write;
  assign fit_write   = reg_write && reg_addr >= 7'h04 && reg_addr <= 7'h09;
  assign table_write = reg_write && reg_addr >= 7'h40 && reg_addr < 7'h40 + 7'd48;

  wire [1558:0] settings = {tubeworm_kf_tb.dut.u_config_regs.qxx,
                            tubeworm_kf_tb.dut.u_config_regs.qtt,
                            tubeworm_kf_tb.dut.u_config_regs.c0xx,
                            tubeworm_kf_tb.dut.u_config_regs.c0tt,
                            tubeworm_kf_tb.dut.u_config_regs.thresh,
                            tubeworm_kf_tb.dut.u_config_regs.max_miss,
                            tubeworm_kf_tb.dut.u_config_regs.layer_stagger,
                            tubeworm_kf_tb.dut.u_config_regs.layer_z,
                            tubeworm_kf_tb.dut.u_config_regs.layer_group,
                            tubeworm_kf_tb.dut.u_config_regs.layer_gate,
                            tubeworm_kf_tb.dut.u_config_regs.layer_r};

  // Track output
  wire         push       = tubeworm_kf_tb.dut.u_track_output.push;
  wire         to_store   = tubeworm_kf_tb.dut.u_track_output.to_store;
  wire [447:0] store      = tubeworm_kf_tb.dut.u_track_output.store_q;

  // Peak finder
  wire         finder     = tubeworm_kf_tb.dut.u_peak_finder.active;
  wire [207:0] finder_data = {tubeworm_kf_tb.dut.u_peak_finder.queue,
                              tubeworm_kf_tb.dut.u_peak_finder.held_row};

  // Intake
  wire         accept     = tubeworm_kf_tb.dut.u_intake.accept;
  wire [31:0]  fill_data  = tubeworm_kf_tb.dut.u_intake.fill_data;

  // Event control
  wire [2:0]   seed_state = tubeworm_kf_tb.dut.u_event_control.seed_state;
  wire [139:0] event_data = {tubeworm_kf_tb.dut.u_event_control.seed_data,
                             tubeworm_kf_tb.dut.u_event_control.seed_entry,
                             tubeworm_kf_tb.dut.u_event_control.fit_event,
                             tubeworm_kf_tb.dut.u_event_control.queue_event,
                             tubeworm_kf_tb.dut.u_event_control.scan_event,
                             tubeworm_kf_tb.dut.u_event_control.load_index,
                             tubeworm_kf_tb.dut.u_event_control.queue_count};

  // AXI core
  wire         request    = tubeworm_kf_tb.dut.u_axi_core.request_q;
  wire         decoded    = tubeworm_kf_tb.dut.u_axi_core.decoded_q;
  wire [306:0] axi_data   = {tubeworm_kf_tb.dut.u_axi_core.write_q,
                             tubeworm_kf_tb.dut.u_axi_core.addr_q,
                             tubeworm_kf_tb.dut.u_axi_core.wdata_q,
                             tubeworm_kf_tb.dut.u_axi_core.staging_q,
                             tubeworm_kf_tb.dut.u_axi_core.radius_cfg_wdata,
                             tubeworm_kf_tb.dut.u_axi_core.radius_cfg_addr,
                             tubeworm_kf_tb.dut.u_axi_core.read_data_q,
                             tubeworm_kf_tb.dut.u_axi_core.response_rdata,
                             tubeworm_kf_tb.dut.u_axi_core.cand_read_entry};

  // Hough seeder
  wire         voting     = tubeworm_kf_tb.dut.u_hough_seeder.active;
  wire         vote_issue = tubeworm_kf_tb.dut.u_hough_seeder.s1_valid;

  // ====================================================================
  // Counting
  // ====================================================================

  // Steady cycles are counted from the write that sets run to the one
  // that clears it, so reset, configuration and the end-of-case reads are
  // left out. The whole run, out of reset, is the window that the power
  // activity is averaged over, and is counted too.
  string       name [GROUPS];
  longint      count [GROUPS];
  longint      count_all [GROUPS];
  longint      cycles;
  longint      cycles_all;
  longint      all_fit_writes;
  longint      all_table_writes;
  longint      events;
  logic [GROUPS-1:0] hit;

  logic [1558:0] settings_q;
  logic [447:0]  store_q;
  logic [207:0]  finder_q;
  logic [31:0]   fill_q;
  logic [139:0]  event_q;
  logic [306:0]  axi_q;
  logic          voting_q;

  always_comb begin
    hit = '0;
    for (int k = 1; k <= 16; k++)
      hit[k - 1] = valid[k];
    hit[16] = |valid;
    hit[17] = read0;
    hit[18] = fit_write;
    hit[19] = table_write;
    hit[20] = settings != settings_q;
    hit[21] = push;
    hit[22] = to_store;
    hit[23] = store != store_q;
    hit[24] = finder;
    hit[25] = finder_data != finder_q;
    hit[26] = accept;
    hit[27] = fill_data != fill_q;
    hit[28] = seed_state != 3'd0;
    hit[29] = event_data != event_q;
    hit[30] = request != decoded;
    hit[31] = axi_data != axi_q;
    hit[32] = voting;
    hit[33] = vote_issue;
    hit[34] = 1'b0;
    hit[35] = 1'b0;
  end

  initial begin
    for (int k = 1; k <= 16; k++)
      name[k - 1] = $sformatf("lane valid_q[%0d]", k);
    name[16] = "lane any valid_q";
    name[17] = "lane rd0_en";
    name[18] = "config fit parameter writes";
    name[19] = "config layer table writes";
    name[20] = "config settings change";
    name[21] = "track output push";
    name[22] = "track output store write";
    name[23] = "track output store change";
    name[24] = "peak finder active";
    name[25] = "peak finder queue or row change";
    name[26] = "intake accept";
    name[27] = "intake fill data change";
    name[28] = "event control seed state busy";
    name[29] = "event control registers change";
    name[30] = "axi core request in flight";
    name[31] = "axi core registers change";
    name[32] = "hough seeder active";
    name[33] = "hough seeder vote issue";
    name[34] = "";
    name[35] = "";
    cycles = 0;
    cycles_all = 0;
    all_fit_writes = 0;
    all_table_writes = 0;
    events = 0;
    for (int i = 0; i < GROUPS; i++) begin
      count[i] = 0;
      count_all[i] = 0;
    end
  end

  always @(posedge clk) begin
    settings_q <= settings;
    store_q    <= store;
    finder_q   <= finder_data;
    fill_q     <= fill_data;
    event_q    <= event_data;
    axi_q      <= axi_data;
    voting_q   <= voting;
    all_fit_writes   <= all_fit_writes + longint'(fit_write);
    all_table_writes <= all_table_writes + longint'(table_write);
    if (!reset) begin
      cycles_all <= cycles_all + 1;
      for (int i = 0; i < GROUPS; i++)
        count_all[i] <= count_all[i] + longint'(hit[i]);
    end
    if (run && !reset) begin
      cycles <= cycles + 1;
      events <= events + longint'(voting && !voting_q);
      for (int i = 0; i < GROUPS; i++)
        count[i] <= count[i] + longint'(hit[i]);
    end
  end

  final begin
    $display("BUSY cycles %0d", cycles);
    $display("BUSY cycles_all %0d", cycles_all);
    $display("BUSY events %0d", events);
    $display("BUSY all_fit_writes %0d", all_fit_writes);
    $display("BUSY all_table_writes %0d", all_table_writes);
    for (int i = 0; i < GROUPS; i++)
      if (name[i] != "")
        $display("BUSY\t%s\t%0d\t%0.4f\t%0d\t%0.4f", name[i], count[i],
                 cycles == 0 ? 0.0 : real'(count[i]) / real'(cycles), count_all[i],
                 cycles_all == 0 ? 0.0 : real'(count_all[i]) / real'(cycles_all));
  end

endmodule
