// ======================================================================
// tubeworm_kf.sv
// Tubeworm-KF track-finder engine, top level
// ======================================================================

module tubeworm_kf #(
  parameter int E = 18
) (
  // clocks and resets
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // hit stream
  input  logic         hit_valid,
  input  logic [31:0]  hit_data,
  output logic         hit_ready,

  // track records
  output logic         trk_valid,
  output logic [63:0]  trk_data,
  input  logic         trk_ready,

  // readout bus
  input  logic [255:0] rdo_in_data,
  input  logic [7:0]   rdo_in_tag,
  input  logic         rdo_in_valid,
  output logic [255:0] rdo_out_data,
  output logic [7:0]   rdo_out_tag,
  output logic         rdo_out_valid,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================

  logic rst_q;
  logic axi_rst_q;
  logic reset;
  logic axi_reset;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_rst_n;
  end

  assign reset     = !rst_q;
  assign axi_reset = !axi_rst_q;

  // The chains are stitched after placement
  assign scan_out = '0;

  // ====================================================================
  // Readout bus
  // ====================================================================

  readout_pipe u_readout_pipe (
    .clk       (clk),
    .in_data   (rdo_in_data),
    .in_tag    (rdo_in_tag),
    .in_valid  (rdo_in_valid),
    .out_data  (rdo_out_data),
    .out_tag   (rdo_out_tag),
    .out_valid (rdo_out_valid)
  );

  // ====================================================================
  // Register access
  // ====================================================================

  logic         request_toggle;
  logic         request_write;
  logic [11:2]  request_addr;
  logic [31:0]  request_wdata;
  logic         ack_toggle;
  logic         response_error;
  logic [31:0]  response_rdata;

  logic         run;
  logic         idle;
  logic         reg_write;
  logic [8:2]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  logic         radius_cfg_we;
  logic         radius_cfg_re;
  logic [7:0]   radius_cfg_addr;
  logic [63:0]  radius_cfg_wdata;
  logic [63:0]  radius_cfg_rdata;

  logic         cand_read_request;
  logic [4:0]   cand_read_entry;
  logic         cand_read_ack;
  logic [101:0] cand_read_data;

  axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .axi_reset      (axi_reset),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  axi_core #(.E(E)) u_axi_core (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .axi_reset         (axi_reset),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .ack_toggle        (ack_toggle),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .run               (run),
    .idle              (idle),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .radius_cfg_we     (radius_cfg_we),
    .radius_cfg_re     (radius_cfg_re),
    .radius_cfg_addr   (radius_cfg_addr),
    .radius_cfg_wdata  (radius_cfg_wdata),
    .radius_cfg_rdata  (radius_cfg_rdata),
    .cand_read_request (cand_read_request),
    .cand_read_entry   (cand_read_entry),
    .cand_read_ack     (cand_read_ack),
    .cand_read_data    (cand_read_data)
  );

  // ====================================================================
  // Configuration and status
  // ====================================================================

  logic [15:0]         qxx;
  logic [15:0]         qtt;
  logic [15:0]         c0xx;
  logic [15:0]         c0tt;
  logic [3:0]          thresh;
  logic [2:0]          max_miss;
  logic [23:0][15:0]   layer_z;
  logic [23:0][15:0]   layer_stagger;
  logic [23:0][15:0]   layer_r;
  logic [23:0][11:0]   layer_gate;
  logic [23:0][1:0]    layer_group;

  logic                front_idle;
  logic                lane_idle;
  logic                output_idle;
  logic                fit_active;
  logic                vote_active;
  logic [1:0]          buffer_free;

  logic                cnt_event;
  logic                cnt_hit;
  logic                cnt_layer_full;
  logic                cnt_bad_layer;
  logic                cnt_peak_drop;
  logic                cnt_fork_drop;
  logic                cnt_killed;
  logic                cnt_track;

  config_regs #(.E(E)) u_config_regs (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .frontend_idle  (front_idle),
    .lane_idle      (lane_idle),
    .output_idle    (output_idle),
    .fit_active     (fit_active),
    .vote_active    (vote_active),
    .buffers_free   (buffer_free),
    .idle           (idle),
    .cnt_event      (cnt_event),
    .cnt_hit        (cnt_hit),
    .cnt_layer_full (cnt_layer_full),
    .cnt_bad_layer  (cnt_bad_layer),
    .cnt_peak_drop  (cnt_peak_drop),
    .cnt_fork_drop  (cnt_fork_drop),
    .cnt_killed     (cnt_killed),
    .cnt_track      (cnt_track),
    .run            (run),
    .qxx            (qxx),
    .qtt            (qtt),
    .c0xx           (c0xx),
    .c0tt           (c0tt),
    .thresh         (thresh),
    .max_miss       (max_miss),
    .layer_z        (layer_z),
    .layer_stagger  (layer_stagger),
    .layer_r        (layer_r),
    .layer_gate     (layer_gate),
    .layer_group    (layer_group)
  );

  // ====================================================================
  // Front end
  // ====================================================================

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
  logic                  intake_idle;

  logic [1:0]            buffer_vote;
  logic [1:0]            buffer_scan;
  logic [1:0]            buffer_hold;
  logic [1:0]            buffer_fit;
  logic [1:0]            buffer_release;
  logic                  copy_start;
  logic                  copy_done;

  logic                  vote_start;
  logic                  vote_done;
  logic                  seeder_idle;
  logic                  vote_read;
  logic [7:0]            vote_addr;
  logic [31:0]           vote_rdata;
  logic [23:0][3:0]      vote_count;

  logic                  scan_start;
  logic                  banks_free;
  logic                  scan_done;
  logic                  finder_idle;
  logic                  scan_read;
  logic [3:0]            scan_addr;
  logic [63:0]           bank0_rdata;
  logic [63:0]           bank1_rdata;
  logic [15:0]           touched0;
  logic [15:0]           touched1;
  logic [4:0]            seed_count;
  logic [3:0]            seed_index;
  logic [4:0]            seed_angle;
  logic [3:0]            seed_bin;

  logic [23:0][7:0][5:0] dir_straw;
  logic [23:0][3:0]      dir_count;
  logic                  lane_hb_re;
  logic [7:0]            lane_hb_addr;
  logic [31:0]           lane_hb_rdata;

  logic                  seed_we;
  logic [4:0]            seed_entry;
  logic [101:0]          seed_data;
  logic                  file_clear;
  logic                  fit_start;
  logic                  fit_done;
  logic [7:0]            fit_event;
  logic                  fit_buffer;
  logic                  readout_start;
  logic                  readout_done;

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

  hough_seeder u_hough_seeder (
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
  // Candidate loop
  // ====================================================================

  logic                 rd0_en;
  logic [4:0]           rd0_addr;
  logic [101:0]         rd0_data;
  logic                 rd1_en;
  logic [4:0]           rd1_addr;
  logic [101:0]         rd1_data;
  logic                 wr0_en;
  logic [4:0]           wr0_addr;
  logic [101:0]         wr0_data;
  logic                 wr1_en;
  logic [4:0]           wr1_addr;
  logic [101:0]         wr1_data;
  logic [E-1:0][1:0]    state_vec;
  logic                 free_any;
  logic [4:0]           free_entry;
  logic                 fork_we;
  logic [4:0]           fork_entry;
  logic [101:0]         fork_data;

  // Seeds and forks share write port 1. They never meet, since seeds
  // are loaded before a fit starts; forks win all the same.
  assign wr1_en   = fork_we || seed_we;
  assign wr1_addr = fork_we ? fork_entry : seed_entry;
  assign wr1_data = fork_we ? fork_data : seed_data;

  candidate_file #(.E(E)) u_candidate_file (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .clear      (file_clear),
    .rd0_en     (rd0_en),
    .rd0_addr   (rd0_addr),
    .rd0_data   (rd0_data),
    .rd1_en     (rd1_en),
    .rd1_addr   (rd1_addr),
    .rd1_data   (rd1_data),
    .wr0_en     (wr0_en),
    .wr0_addr   (wr0_addr),
    .wr0_data   (wr0_data),
    .wr1_en     (wr1_en),
    .wr1_addr   (wr1_addr),
    .wr1_data   (wr1_data),
    .state_vec  (state_vec),
    .free_any   (free_any),
    .free_entry (free_entry)
  );

  kalman_lane #(.E(E)) u_kalman_lane (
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

  // ====================================================================
  // Track output
  // ====================================================================

  track_output #(.E(E)) u_track_output (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .readout_start     (readout_start),
    .readout_event     (fit_event),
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

endmodule
