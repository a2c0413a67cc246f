// ======================================================================
// axi_unit_tb.sv
// Unit testbench of register access and track output
// ======================================================================

module axi_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  E            = 18;
  localparam real HALF         = 0.5208;
  localparam int  CORE_RESET   = 24;
  localparam int  AXI_RESET    = 8;
  localparam int  AXI_TIMEOUT  = 100;

  localparam int  OKAY    = 0;
  localparam int  SLVERR  = 2;
  localparam int  ABORTED = -1;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic rst_q;
  logic axi_rst_q;
  logic scan_en = 1'b0;

  // Both clocks change in one statement, so that they are edge-aligned
  // without a race between their flops.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #HALF;
      clk     = 1'b1;
      axi_clk = 1'b1;
      #HALF;
      clk = 1'b0;
      #HALF;
      clk = 1'b1;
      #HALF;
      clk     = 1'b0;
      axi_clk = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_rst_n;
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic         awvalid;
  logic         awready;
  logic [11:0]  awaddr;
  logic         wvalid;
  logic         wready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         bvalid;
  logic         bready;
  logic [1:0]   bresp;
  logic         arvalid;
  logic         arready;
  logic [11:0]  araddr;
  logic         rvalid;
  logic         rready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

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

  logic         frontend_idle;
  logic         lane_idle;
  logic [7:0]   count_pulse;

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

  logic         readout_start;
  logic [7:0]   readout_event;
  logic         readout_done;
  logic         output_idle;
  logic         rd1_en;
  logic [4:0]   rd1_addr;
  logic [101:0] rd1_data;
  logic         trk_valid;
  logic [63:0]  trk_data;
  logic         trk_ready;
  logic         cnt_track;

  axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .axi_reset      (!axi_rst_q),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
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
    .reset             (!rst_q),
    .scan_en           (scan_en),
    .axi_reset         (!axi_rst_q),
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

  config_regs #(.E(E)) u_config_regs (
    .clk            (clk),
    .reset          (!rst_q),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .frontend_idle  (frontend_idle),
    .lane_idle      (lane_idle),
    .output_idle    (output_idle),
    .fit_active     (1'b0),
    .vote_active    (1'b0),
    .buffers_free   (2'b11),
    .idle           (idle),
    .cnt_event      (count_pulse[0]),
    .cnt_hit        (count_pulse[1]),
    .cnt_layer_full (count_pulse[2]),
    .cnt_bad_layer  (count_pulse[3]),
    .cnt_peak_drop  (count_pulse[4]),
    .cnt_fork_drop  (count_pulse[5]),
    .cnt_killed     (count_pulse[6]),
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

  // The radius table wrapper stands in for intake's configuration port
  sram_radius_table u_radius_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (radius_cfg_we || radius_cfg_re),
    .we      (radius_cfg_we),
    .addr    (radius_cfg_addr),
    .wdata   (radius_cfg_wdata),
    .rdata   (radius_cfg_rdata)
  );

  track_output #(.E(E)) u_track_output (
    .clk               (clk),
    .reset             (!rst_q),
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

  // Candidate file read port 1, one cycle of latency
  logic [E-1:0][101:0] cand_entries;

  always_ff @(posedge clk) begin
    if (rd1_en) begin
      rd1_data <= cand_entries[rd1_addr];
    end
  end

  // ====================================================================
  // Checking
  // ====================================================================

  int errors   = 0;
  int accesses = 0;
  int aborted  = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Every write that changes a configuration register leaves a trace, so
  // a replayed write can be seen.
  int reg_writes = 0;

  always_ff @(posedge clk) begin
    if (reg_write) begin
      reg_writes <= reg_writes + 1;
    end
  end

  // Register writes by address and value, to see a replay
  int writes_of [logic [38:0]];

  function automatic int writes_seen(input logic [11:0] address, input logic [31:0] data);
    logic [38:0] key;
    key = {address[8:2], data};
    return writes_of.exists(key) ? writes_of[key] : 0;
  endfunction

  always @(posedge clk) begin
    if (reg_write) begin
      writes_of[{reg_addr, reg_wdata}] = writes_seen(12'({reg_addr, 2'b00}), reg_wdata) + 1;
    end
  end


  // Nothing reaches the registers or the table while either reset is
  // asserted
  always @(posedge clk) begin
    if ((!rst_q || !axi_rst_q) && (reg_write || u_axi_core.start_radius_read || u_axi_core.start_cand_read)) begin
      fail("access committed during a reset");
    end
  end

  // No ready is high in a cycle of the registered AXI reset
  always @(posedge axi_clk) begin
    if (axi_rst_q === 1'b0 && (awready || wready || arready)) begin
      fail("AXI ready high in a reset cycle");
    end
  end

  // The reset seen by the core in the cycle of the last acknowledge
  logic reset_seen;
  logic last_commit_in_reset;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_q;
  end

  always @(ack_toggle) begin
    last_commit_in_reset = reset_seen;
  end

  // ====================================================================
  // AXI master
  // ====================================================================

  initial begin
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
    awaddr  = '0;
    araddr  = '0;
    wdata   = '0;
    wstrb   = 4'hF;
  end

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge axi_clk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Signals change just after an axi_clk edge. An AXI reset drops the
  // access, as the master's own reset would, unless hold_in_reset is set.
  bit hold_in_reset = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, output int response);
    int wait_cycles;
    #0.1;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    awaddr  = address;
    wdata   = data;
    wstrb   = strobes;
    response    = ABORTED;
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
    end while (!(awready && wready) && (axi_rst_n || hold_in_reset) && wait_cycles < AXI_TIMEOUT);
    #0.1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    if (!axi_rst_n) return;
    bready = 1'b1;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
    end while (!bvalid && axi_rst_n && wait_cycles < AXI_TIMEOUT);
    if (bvalid && axi_rst_n) begin
      accesses++;
      response = int'(bresp);
    end else if (axi_rst_n) begin
      fail($sformatf("write 0x%03h: no response", address));
    end
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
    int wait_cycles;
    #0.1;
    arvalid = 1'b1;
    araddr  = address;
    response    = ABORTED;
    data        = 'x;
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
    end while (!arready && (axi_rst_n || hold_in_reset) && wait_cycles < AXI_TIMEOUT);
    #0.1;
    arvalid = 1'b0;
    if (!axi_rst_n) return;
    rready = 1'b1;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
    end while (!rvalid && axi_rst_n && wait_cycles < AXI_TIMEOUT);
    if (rvalid && axi_rst_n) begin
      accesses++;
      response = int'(rresp);
      data     = rdata;
    end else if (axi_rst_n) begin
      fail($sformatf("read 0x%03h: no response", address));
    end
    #0.1;
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected);
    int response;
    axi_write(address, data, 4'hF, response);
    if (response != expected) begin
      fail($sformatf("write 0x%03h = %h: response %0d, expected %0d", address, data, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input int expected);
    int          response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response != expected || data !== expected_data) begin
      fail($sformatf("read 0x%03h: %h response %0d, expected %h response %0d",
                     address, data, response, expected_data, expected));
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic core_reset(input int cycles);
    #0.1;
    rst_n = 1'b0;
    clk_cycles(cycles);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    #0.1;
    axi_rst_n = 1'b0;
    axi_cycles(cycles);
    #0.1;
    axi_rst_n = 1'b1;
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_reset_values();
    read_expect(12'h000, 32'h0, OKAY);
    read_expect(12'h004, 32'h31, OKAY);
    read_expect(12'h008, {16'h4B46, 8'h00, 8'(E)}, OKAY);
    read_expect(12'h010, 32'h0, OKAY);
    read_expect(12'h014, 32'h0, OKAY);
    read_expect(12'h018, 32'h0, OKAY);
    read_expect(12'h01C, 32'h0, OKAY);
    read_expect(12'h020, 32'h8, OKAY);
    read_expect(12'h024, 32'h2, OKAY);
    for (int k = 0; k < 8; k++) begin
      read_expect(12'h040 + 12'(4 * k), 32'h0, OKAY);
    end
  endtask

  task automatic test_registers();
    write_expect(12'h010, 32'hFFFF_1234, OKAY);
    write_expect(12'h014, 32'h0000_8001, OKAY);
    write_expect(12'h018, 32'h0000_0100, OKAY);
    write_expect(12'h01C, 32'h0000_0200, OKAY);
    write_expect(12'h020, 32'hFFFF_FFF3, OKAY);
    write_expect(12'h024, 32'hFFFF_FFFD, OKAY);
    read_expect(12'h010, 32'h1234, OKAY);
    read_expect(12'h014, 32'h8001, OKAY);
    read_expect(12'h018, 32'h0100, OKAY);
    read_expect(12'h01C, 32'h0200, OKAY);
    read_expect(12'h020, 32'h3, OKAY);
    read_expect(12'h024, 32'h5, OKAY);
    if (qxx !== 16'h1234 || qtt !== 16'h8001 || c0xx !== 16'h0100 || c0tt !== 16'h0200 ||
        thresh !== 4'h3 || max_miss !== 3'h5) begin
      fail("fit parameter outputs differ from the registers");
    end

    // byte address bits 1:0 are ignored
    write_expect(12'h013, 32'h0000_4321, OKAY);
    read_expect(12'h011, 32'h4321, OKAY);

    for (int l = 0; l < 24; l++) begin
      write_expect(12'h100 + 12'(8 * l), {16'(16'hA000 + l), 16'(16'h0100 * l + 3)}, OKAY);
      write_expect(12'h104 + 12'(8 * l), {2'b11, 2'(l), 12'(12'h800 + l), 16'(16'h5000 + l)}, OKAY);
    end
    for (int l = 0; l < 24; l++) begin
      read_expect(12'h100 + 12'(8 * l), {16'(16'hA000 + l), 16'(16'h0100 * l + 3)}, OKAY);
      read_expect(12'h104 + 12'(8 * l), {2'b00, 2'(l), 12'(12'h800 + l), 16'(16'h5000 + l)}, OKAY);
      if (layer_z[l] !== 16'(16'h0100 * l + 3) || layer_stagger[l] !== 16'(16'hA000 + l) ||
          layer_r[l] !== 16'(16'h5000 + l) || layer_gate[l] !== 12'(12'h800 + l) ||
          layer_group[l] !== 2'(l)) begin
        fail($sformatf("layer %0d outputs differ from the table", l));
      end
    end

    write_expect(12'h000, 32'h1, OKAY);
    read_expect(12'h000, 32'h1, OKAY);
    read_expect(12'h004, 32'h32, OKAY);
    write_expect(12'h000, 32'h0, OKAY);
    read_expect(12'h004, 32'h31, OKAY);
  endtask

  task automatic test_errors();
    int response;

    // unmapped
    read_expect(12'h00C, 32'h0, SLVERR);
    read_expect(12'h028, 32'h0, SLVERR);
    read_expect(12'h060, 32'h0, SLVERR);
    read_expect(12'h1C0, 32'h0, SLVERR);
    read_expect(12'h3FC, 32'h0, SLVERR);
    read_expect(12'h400 + 12'(16 * E), 32'h0, SLVERR);
    read_expect(12'h7FC, 32'h0, SLVERR);
    write_expect(12'h00C, 32'h1, SLVERR);
    write_expect(12'h1C0, 32'h1, SLVERR);
    write_expect(12'h400 + 12'(16 * E), 32'h1, SLVERR);

    // read only
    write_expect(12'h004, 32'hFFFF_FFFF, SLVERR);
    write_expect(12'h008, 32'hFFFF_FFFF, SLVERR);
    write_expect(12'h040, 32'hFFFF_FFFF, SLVERR);
    write_expect(12'h05C, 32'hFFFF_FFFF, SLVERR);
    write_expect(12'h400, 32'hFFFF_FFFF, SLVERR);
    write_expect(12'h40C, 32'hFFFF_FFFF, SLVERR);
    read_expect(12'h000, 32'h0, OKAY);
    read_expect(12'h040, 32'h0, OKAY);

    // partial strobes
    for (int s = 0; s < 15; s++) begin
      axi_write(12'h010, 32'h0000_7777, 4'(s), response);
      if (response != SLVERR) begin
        fail($sformatf("write with strobes %h: response %0d", s, response));
      end
    end
    axi_write(12'h000, 32'h1, 4'h7, response);
    if (response != SLVERR) begin
      fail("CTRL write with partial strobes accepted");
    end
    read_expect(12'h010, 32'h4321, OKAY);
    read_expect(12'h000, 32'h0, OKAY);
  endtask

  task automatic test_rwi();
    // running: tables closed, CTRL open
    write_expect(12'h000, 32'h1, OKAY);
    write_expect(12'h010, 32'h0000_0BAD, SLVERR);
    write_expect(12'h024, 32'h0000_0007, SLVERR);
    write_expect(12'h100, 32'h0000_0BAD, SLVERR);
    write_expect(12'h1BC, 32'h0000_0BAD, SLVERR);
    write_expect(12'h800, 32'h0000_0BAD, SLVERR);
    write_expect(12'h804, 32'h0000_0BAD, SLVERR);
    read_expect(12'h800, 32'h0, SLVERR);
    read_expect(12'h010, 32'h4321, OKAY);
    read_expect(12'h100, {16'hA000, 16'h0003}, OKAY);
    write_expect(12'h000, 32'h0, OKAY);
    read_expect(12'h010, 32'h4321, OKAY);
    read_expect(12'h024, 32'h5, OKAY);

    // stopped but busy: tables still closed
    frontend_idle = 1'b0;
    clk_cycles(2);
    read_expect(12'h004, 32'h30, OKAY);
    write_expect(12'h010, 32'h0000_0BAD, SLVERR);
    write_expect(12'h104, 32'h0000_0BAD, SLVERR);
    read_expect(12'h808, 32'h0, SLVERR);
    write_expect(12'h000, 32'h0, OKAY);
    frontend_idle = 1'b1;
    lane_idle     = 1'b0;
    clk_cycles(2);
    write_expect(12'h014, 32'h0000_0BAD, SLVERR);
    lane_idle = 1'b1;
    clk_cycles(2);
    write_expect(12'h014, 32'h0000_0ACE, OKAY);
    read_expect(12'h014, 32'h0ACE, OKAY);
    read_expect(12'h010, 32'h4321, OKAY);
    read_expect(12'h104, {4'b0000, 12'h800, 16'h5000}, OKAY);
  endtask

  task automatic test_radius();
    // each half alone
    write_expect(12'h800, 32'h1111_2222, OKAY);
    write_expect(12'h804, 32'h3333_4444, OKAY);
    read_expect(12'h800, 32'h1111_2222, OKAY);
    read_expect(12'h804, 32'h3333_4444, OKAY);

    // the staging register keeps the last low half, whatever its word
    write_expect(12'h810, 32'hDEAD_0001, OKAY);
    write_expect(12'hFF8, 32'hBEEF_0002, OKAY);
    write_expect(12'h81C, 32'h5555_6666, OKAY);
    read_expect(12'h818, 32'hBEEF_0002, OKAY);
    read_expect(12'h81C, 32'h5555_6666, OKAY);
    write_expect(12'hFFC, 32'h7777_8888, OKAY);
    read_expect(12'hFF8, 32'hBEEF_0002, OKAY);
    read_expect(12'hFFC, 32'h7777_8888, OKAY);

    // a low half alone changes nothing in the table
    write_expect(12'h800, 32'h9999_9999, OKAY);
    read_expect(12'h800, 32'h1111_2222, OKAY);
    read_expect(12'h804, 32'h3333_4444, OKAY);

    // a core reset clears the staging register
    core_reset(CORE_RESET);
    clk_cycles(2);
    write_expect(12'h824, 32'hABCD_EF01, OKAY);
    read_expect(12'h820, 32'h0, OKAY);
    read_expect(12'h824, 32'hABCD_EF01, OKAY);
    if (u_radius_table.u_ram.memory[8'h04] !== 64'hABCD_EF01_0000_0000) begin
      fail("radius word 4 differs from its last write");
    end
  endtask

  task automatic test_candidates();
    for (int e = 0; e < E; e++) begin
      cand_entries[e] = {2'(e), 3'(e + 1), 5'(e + 2), 12'(12'h100 + e), 16'(16'h4000 + e),
                         16'(16'h3000 + e), 16'(16'h2000 + e), 16'(16'h1000 + e), 16'(16'h0100 + e)};
    end
    for (int e = 0; e < E; e += 5) begin
      read_expect(12'h400 + 12'(16 * e), {16'(16'h1000 + e), 16'(16'h0100 + e)}, OKAY);
      read_expect(12'h404 + 12'(16 * e), {16'(16'h3000 + e), 16'(16'h2000 + e)}, OKAY);
      read_expect(12'h408 + 12'(16 * e), {4'd0, 12'(12'h100 + e), 16'(16'h4000 + e)}, OKAY);
      read_expect(12'h40C + 12'(16 * e), {22'd0, 2'(e), 3'(e + 1), 5'(e + 2)}, OKAY);
    end
  endtask

  // A read and a write offered in one cycle: the write is chosen
  task automatic test_write_first();
    int          response;
    logic [31:0] data;
    #0.1;
    arvalid = 1'b1;
    araddr  = 12'h018;
    fork
      axi_write(12'h018, 32'h0000_5A5A, 4'hF, response);
      begin
        do @(posedge axi_clk); while (!arready);
        #0.1;
        arvalid = 1'b0;
        if (bvalid || awready) begin
          fail("read accepted ahead of the write");
        end
      end
    join
    if (response != OKAY) begin
      fail("write beside a read failed");
    end
    rready = 1'b1;
    do @(posedge axi_clk); while (!rvalid);
    if (rdata !== 32'h5A5A) begin
      fail($sformatf("read beside a write returned %h", rdata));
    end
    #0.1;
    rready = 1'b0;
  endtask

  // A core reset in each cycle of an access. The layer table keeps its
  // contents, so a write answered OKAY must have landed and one answered
  // SLVERR must not.
  task automatic test_core_reset_mid_access();
    int          response;
    logic [31:0] data;
    // every combination of the write's response and its effect
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] previous;
      logic [31:0] value;
      int          write_response;
      axi_read(12'h10C, previous, response);
      value = previous ^ 32'h0000_0F0F;
      fork
        axi_write(12'h10C, value, 4'hF, write_response);
        begin
          clk_cycles(offset);
          core_reset(CORE_RESET);
        end
      join
      clk_cycles(2);
      axi_read(12'h10C, data, response);
      if (write_response == OKAY && data !== (value & 32'h3FFF_FFFF)) begin
        fail($sformatf("offset %0d: write answered OKAY but lost", offset));
      end
      if (write_response == SLVERR && data !== previous) begin
        fail($sformatf("offset %0d: write answered SLVERR but landed", offset));
      end
      if (write_response != OKAY && write_response != SLVERR) begin
        fail($sformatf("offset %0d: write response %0d", offset, write_response));
      end
    end
  endtask

  // An access wholly inside a core reset is answered with SLVERR
  task automatic test_access_in_core_reset();
    fork
      core_reset(CORE_RESET * 3);
      begin
        axi_cycles(2);
        write_expect(12'h000, 32'h1, SLVERR);
        read_expect(12'h008, 32'h0, SLVERR);
        write_expect(12'h110, 32'h1234_5678, SLVERR);
      end
    join
    clk_cycles(2);
    read_expect(12'h000, 32'h0, OKAY);
    read_expect(12'h110, {16'hA002, 16'h0203}, OKAY);
  endtask

  // An AXI reset in each cycle of an access. The core state is kept, the
  // access may or may not land, and none is replayed afterwards.
  task automatic test_axi_reset_mid_access();
    int          response;
    logic [31:0] data;
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] value;
      int          landed;

      // odd offsets start after an odd number of accesses
      write_expect(12'h01C, 32'h0000_0111, OKAY);
      if (offset % 2 == 1) begin
        read_expect(12'h01C, 32'h0111, OKAY);
      end

      value  = 32'h0000_0222 + 32'(offset);
      landed = writes_seen(12'h01C, value);
      fork
        axi_write(12'h01C, value, 4'hF, response);
        begin
          clk_cycles(offset);
          axi_reset(AXI_RESET);
        end
      join
      if (axi_rst_n !== 1'b1) begin
        wait (axi_rst_n);
      end
      write_expect(12'h01C, 32'h0000_0333, OKAY);
      clk_cycles(20);
      read_expect(12'h01C, 32'h0333, OKAY);
      if (writes_seen(12'h01C, value) - landed > 1) begin
        fail($sformatf("offset %0d: write replayed after the AXI reset", offset));
      end
      read_expect(12'h000, 32'h0, OKAY);

      fork
        axi_read(12'h008, data, response);
        begin
          clk_cycles(offset);
          axi_reset(AXI_RESET);
        end
      join
      if (axi_rst_n !== 1'b1) begin
        wait (axi_rst_n);
      end
      read_expect(12'h01C, 32'h0333, OKAY);
      read_expect(12'h400, {16'h1000, 16'h0100}, OKAY);
      read_expect(12'h804, 32'h3333_4444, OKAY);
    end
  endtask

  // Accesses that start in each cycle near the end of a core reset, with
  // the reset ending on either phase of axi_clk. Each is answered SLVERR
  // exactly when its commit cycle saw the reset.
  task automatic test_core_reset_end();
    for (int phase = 0; phase < 2; phase++) begin
      for (int lead = 0; lead < 16; lead++) begin
        int          response;
        logic [31:0] value;
        logic [31:0] data;
        value = 32'h0000_0500 + 32'(16 * phase + lead);
        @(posedge axi_clk);
        clk_cycles(phase);
        fork
          core_reset(CORE_RESET);
          begin
            clk_cycles(CORE_RESET - lead);
            axi_write(12'h018, value, 4'hF, response);
          end
        join
        if (response != (last_commit_in_reset ? SLVERR : OKAY)) begin
          fail($sformatf("phase %0d lead %0d: response %0d, commit in reset %0d",
                         phase, lead, response, last_commit_in_reset));
        end
        clk_cycles(4);
        read_expect(12'h018, response == OKAY ? value : 32'h0, OKAY);
      end
    end
  endtask

  // An access presented in the first cycle after each reset ends
  task automatic test_access_after_reset();
    for (int parity = 0; parity < 2; parity++) begin
      logic [31:0] value;
      if (parity == 1) begin
        read_expect(12'h000, 32'h0, OKAY);
      end

      value = 32'h0000_0040 + 32'(parity);
      fork
        core_reset(CORE_RESET);
        begin
          wait (!rst_n);
          wait (rst_n);
          write_expect(12'h018, value, OKAY);
        end
      join
      read_expect(12'h018, value, OKAY);

      if (parity == 1) begin
        read_expect(12'h000, 32'h0, OKAY);
      end
      value = 32'h0000_0042 + 32'(parity);
      fork
        core_reset(CORE_RESET);
        axi_reset(AXI_RESET);
      join
      write_expect(12'h018, value, OKAY);
      read_expect(12'h018, value, OKAY);

      if (parity == 1) begin
        read_expect(12'h000, 32'h0, OKAY);
      end
      fork
        axi_reset(AXI_RESET);
        begin
          wait (!axi_rst_n);
          wait (axi_rst_n);
          read_expect(12'h018, value, OKAY);
        end
      join

      // the write waits on the bus through the last cycles of the reset
      if (parity == 1) begin
        read_expect(12'h000, 32'h0, OKAY);
      end
      value = 32'h0000_0044 + 32'(parity);
      fork
        axi_reset(AXI_RESET);
        begin
          wait (!axi_rst_n);
          axi_cycles(AXI_RESET - 2);
          hold_in_reset = 1'b1;
          write_expect(12'h018, value, OKAY);
          hold_in_reset = 1'b0;
        end
      join
      read_expect(12'h018, value, OKAY);
      if (writes_seen(12'h018, value) != 1) begin
        fail($sformatf("parity %0d: %0d writes for one access after the AXI reset", parity, writes_seen(12'h018, value)));
      end
    end
  endtask

  // An access offered in the cycle in which the AXI reset is applied, so
  // that the slave would raise its readies at the edge at which the
  // registered reset falls. The access is held on the bus and must be
  // taken once, after the reset.
  task automatic test_access_at_axi_reset();
    logic [31:0] value;
    value = 32'h0000_0060;
    hold_in_reset = 1'b1;
    fork
      axi_reset(AXI_RESET);
      write_expect(12'h018, value, OKAY);
    join
    hold_in_reset = 1'b0;
    read_expect(12'h018, value, OKAY);
    if (writes_seen(12'h018, value) != 1) begin
      fail($sformatf("%0d writes for one access held through the AXI reset", writes_seen(12'h018, value)));
    end

    hold_in_reset = 1'b1;
    fork
      axi_reset(AXI_RESET);
      read_expect(12'h018, value, OKAY);
    join
    hold_in_reset = 1'b0;
  endtask

  // A core reset in each cycle of a radius read and of a candidate read.
  // A read answered OKAY returns the right word.
  task automatic test_core_reset_mid_read();
    for (int offset = 0; offset < 20; offset++) begin
      int          response;
      logic [31:0] data;
      fork
        axi_read(offset % 2 == 0 ? 12'h804 : 12'h404, data, response);
        begin
          clk_cycles(offset);
          core_reset(CORE_RESET);
        end
      join
      if (response == OKAY && data !== (offset % 2 == 0 ? 32'h3333_4444 : 32'h3000_2000)) begin
        fail($sformatf("offset %0d: read answered OKAY with %h", offset, data));
      end
      if (response == SLVERR && data !== 32'h0) begin
        fail($sformatf("offset %0d: read answered SLVERR with %h", offset, data));
      end
      clk_cycles(2);
      read_expect(12'h804, 32'h3333_4444, OKAY);
      read_expect(12'h404, 32'h3000_2000, OKAY);
    end
  endtask

  task automatic test_counters();
    count_pulse = 8'h7F;
    clk_cycles(3);
    #0.1;
    count_pulse = 8'h01;
    clk_cycles(65540);
    #0.1;
    count_pulse = 8'h00;
    clk_cycles(2);
    read_expect(12'h040, 32'h0000_FFFF, OKAY);
    for (int k = 1; k < 7; k++) begin
      read_expect(12'h040 + 12'(4 * k), 32'h3, OKAY);
    end
    core_reset(CORE_RESET);
    clk_cycles(2);
    read_expect(12'h040, 32'h0, OKAY);
  endtask

  // ====================================================================
  // Clock gates
  // ====================================================================

  // Gated clocks of the AXI core (0 to 3), the fit parameters (4 to 7)
  // and the table words (8 on, A and B of each row)
  localparam int GATES = 8 + 48;

  logic [GATES-1:0] gate_clocks;
  int               gate_pulses [GATES];

  assign gate_clocks[0] = u_axi_core.request_clk;
  assign gate_clocks[1] = u_axi_core.decode_clk;
  assign gate_clocks[2] = u_axi_core.commit_clk;
  assign gate_clocks[3] = u_axi_core.response_clk;
  assign gate_clocks[4] = u_config_regs.qxx_clk;
  assign gate_clocks[5] = u_config_regs.qtt_clk;
  assign gate_clocks[6] = u_config_regs.c0xx_clk;
  assign gate_clocks[7] = u_config_regs.c0tt_clk;

  for (genvar l = 0; l < 24; l++) begin : g_layer_gates
    assign gate_clocks[8 + 2 * l]     = u_config_regs.g_layer[l].word_a_clk;
    assign gate_clocks[8 + 2 * l + 1] = u_config_regs.g_layer[l].word_b_clk;
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate_count
    always @(posedge gate_clocks[g]) begin
      gate_pulses[g]++;
    end
  end

  task automatic clear_pulses();
    for (int g = 0; g < GATES; g++) gate_pulses[g] = 0;
  endtask

  // Every gate pulses exactly the given number of times since the clear
  task automatic expect_pulses(input int expected, input string when);
    for (int g = 0; g < GATES; g++) begin
      if (gate_pulses[g] != expected) begin
        fail($sformatf("%s: gate %0d pulsed %0d times, expected %0d", when, g, gate_pulses[g], expected));
      end
    end
  endtask

  function automatic logic [31:0] fit_value(input int k, input int pass);
    return 32'(16'(16'h1357 * (k + 1) + 16'h0F0F * pass));
  endfunction

  function automatic logic [31:0] table_word(input int w, input int pass);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (w + 1) + 32'h0101_0101 * pass;
    return w[0] ? {2'b00, value[29:0]} : value;
  endfunction

  task automatic write_all_groups(input int pass);
    for (int k = 0; k < 4; k++) begin
      write_expect(12'h010 + 12'(4 * k), fit_value(k, pass), OKAY);
    end
    for (int w = 0; w < 48; w++) begin
      write_expect(12'h100 + 12'(4 * w), table_word(w, pass), OKAY);
    end
  endtask

  task automatic check_all_groups(input int pass, input bit fit_reset, input string when);
    for (int k = 0; k < 4; k++) begin
      int          response;
      logic [31:0] data;
      axi_read(12'h010 + 12'(4 * k), data, response);
      if (response != OKAY || data !== (fit_reset ? 32'h0 : fit_value(k, pass))) begin
        fail($sformatf("%s: fit parameter %0d reads %h", when, k, data));
      end
    end
    for (int w = 0; w < 48; w++) begin
      int          response;
      logic [31:0] data;
      axi_read(12'h100 + 12'(4 * w), data, response);
      if (response != OKAY || data !== table_word(w, pass)) begin
        fail($sformatf("%s: table word %0d reads %h, expected %h", when, w, data, table_word(w, pass)));
      end
    end
    if ({c0tt, c0xx, qtt, qxx} !== (fit_reset ? 64'h0 : {fit_value(3, pass)[15:0], fit_value(2, pass)[15:0],
                                                         fit_value(1, pass)[15:0], fit_value(0, pass)[15:0]})) begin
      fail($sformatf("%s: fit parameter outputs differ from the registers", when));
    end
    for (int l = 0; l < 24; l++) begin
      if ({layer_stagger[l], layer_z[l]} !== table_word(2 * l, pass)
          || {layer_group[l], layer_gate[l], layer_r[l]} !== table_word(2 * l + 1, pass)[29:0]) begin
        fail($sformatf("%s: layer %0d outputs differ from the table", when, l));
      end
    end
  endtask

  // Every fit parameter and table word, written and read back. A gate
  // opened by the wrong write leaves its word unwritten.
  task automatic test_gated_writes();
    for (int pass = 1; pass <= 2; pass++) begin
      write_all_groups(pass);
      check_all_groups(pass, 1'b0, $sformatf("pass %0d", pass));
    end
  endtask

  // The gates stay shut while nothing is accessed, and a reset of the
  // minimum length reaches the gated fit parameters through them. The
  // first access after each reset starts in the cycle the reset ends.
  task automatic test_reset_gates_shut();
    int          response;
    logic [31:0] data;
    write_all_groups(3);
    clk_cycles(8);
    clear_pulses();
    clk_cycles(40);
    expect_pulses(0, "idle");

    fork
      core_reset(CORE_RESET);
      begin
        clk_cycles(CORE_RESET);
        axi_read(12'h014, data, response);
      end
    join
    if (response != OKAY || data !== 32'h0) begin
      fail($sformatf("first read after the core reset: %h response %0d", data, response));
    end
    check_all_groups(3, 1'b1, "after the core reset");

    write_all_groups(4);
    clk_cycles(8);
    fork
      axi_reset(AXI_RESET);
      begin
        axi_cycles(AXI_RESET);
        axi_read(12'h01C, data, response);
      end
    join
    if (response != OKAY || data !== fit_value(3, 4)) begin
      fail($sformatf("first read after the AXI reset: %h response %0d", data, response));
    end
    check_all_groups(4, 1'b0, "after the AXI reset");
  endtask

  // Scan shift opens every gate through its test enable; functional mode
  // then finds the registers as they were and loads them again.
  task automatic test_scan_shift();
    write_all_groups(5);
    clk_cycles(8);
    @(negedge clk);
    clear_pulses();
    scan_en = 1'b1;
    clk_cycles(6);
    @(negedge clk);
    scan_en = 1'b0;
    expect_pulses(6, "scan shift");
    clear_pulses();
    clk_cycles(10);
    expect_pulses(0, "after scan shift");
    check_all_groups(5, 1'b0, "after scan shift");
    write_all_groups(6);
    check_all_groups(6, 1'b0, "functional after scan shift");
  endtask

  // The counters count their own pulses whatever is written elsewhere
  task automatic test_counters_between_writes();
    logic [31:0] counts [8];
    int          response;
    for (int k = 0; k < 8; k++) begin
      axi_read(12'h040 + 12'(4 * k), counts[k], response);
    end
    fork
      write_all_groups(7);
      begin
        for (int n = 0; n < 50; n++) begin
          @(negedge clk);
          count_pulse = 8'h7F;
          @(negedge clk);
          count_pulse = 8'h00;
          clk_cycles(5);
        end
      end
    join
    clk_cycles(2);
    for (int k = 0; k < 7; k++) begin
      read_expect(12'h040 + 12'(4 * k), 32'(counts[k] + 50), OKAY);
    end
  endtask

  // ====================================================================
  // Track output
  // ====================================================================

  logic [63:0] expected_records [$];
  int          records_seen;
  int          ready_mode;

  always @(posedge clk) begin
    if (rst_q && trk_valid && trk_ready) begin
      if (expected_records.size() == 0) begin
        fail($sformatf("unexpected record %h", trk_data));
      end else begin
        logic [63:0] expected;
        expected = expected_records.pop_front();
        if (trk_data !== expected) begin
          fail($sformatf("record %h, expected %h", trk_data, expected));
        end
      end
      records_seen <= records_seen + 1;
    end
  end

  int readouts_done = 0;

  always_ff @(posedge clk) begin
    if (readout_done) begin
      readouts_done <= readouts_done + 1;
    end
  end

  // trk_valid and trk_data hold until taken
  logic        held_valid;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (rst_q && held_valid && !(trk_valid && trk_data === held_data)) begin
      fail("record changed or withdrawn until it was taken");
    end
    held_valid <= rst_q && trk_valid && !trk_ready;
    held_data  <= trk_data;
  end

  always @(negedge clk) begin
    case (ready_mode)
      0:       trk_ready <= 1'b1;
      1:       trk_ready <= $urandom_range(3) == 0;
      default: trk_ready <= 1'b0;
    endcase
  end

  task automatic fill_entries(input int pattern);
    for (int e = 0; e < E; e++) begin
      logic [1:0] state;
      state = ((e * 7 + pattern) % 3 == 0) ? 2'd1 : 2'd2;
      if (pattern == 2) state = 2'd2;
      cand_entries[e] = {state, 3'(e), 5'd24, 12'(e + pattern + 'h300), 16'h0,
                         16'h0, 16'h0, 16'(16 * pattern + e + 'h7000), 16'(16'h0800 + e)};
    end
  endtask

  task automatic readout(input logic [7:0] event_number, input int mode);
    int count;
    ready_mode = mode;
    count = 0;
    for (int e = 0; e < E; e++) begin
      if (cand_entries[e][101:100] == 2'd2) begin
        expected_records.push_back({event_number, 5'(e), cand_entries[e][99:97], cand_entries[e][91:80], 4'd0,
                                    cand_entries[e][31:16], cand_entries[e][15:0]});
        count++;
      end
    end
    @(negedge clk);
    readout_event = event_number;
    readout_start = 1'b1;
    @(negedge clk);
    readout_start = 1'b0;
    fork
      begin
        int cycles;
        int done_before;
        cycles      = 0;
        done_before = readouts_done;
        while (readouts_done == done_before && cycles < 5000) begin
          @(posedge clk);
          cycles++;
          if (mode == 2 && cycles == 200) ready_mode = 1;
        end
        if (readouts_done != done_before + 1) fail("readout_done did not pulse once");
      end
      begin
        // debug reads meet the read-out on port 1
        read_expect(12'h404 + 12'(16 * 3), {16'h0, 16'h0}, OKAY);
        read_expect(12'h40C + 12'(16 * 17), {22'd0, cand_entries[17][101:100], 3'(17), 5'd24}, OKAY);
      end
    join
    ready_mode = 1;
    wait (expected_records.size() == 0);
    clk_cycles(4);
    if (!output_idle) fail("track output not idle after its records left");
  endtask

  task automatic test_track_output();
    int tracks_before;
    logic [31:0] data;
    int response;
    axi_read(12'h05C, data, response);
    tracks_before = int'(data);
    records_seen = 0;
    fill_entries(0);
    readout(8'h05, 0);
    fill_entries(1);
    readout(8'h06, 1);
    fill_entries(2);
    readout(8'hFF, 2);
    clk_cycles(4);
    read_expect(12'h05C, 32'(tracks_before + records_seen), OKAY);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    frontend_idle = 1'b1;
    lane_idle     = 1'b1;
    count_pulse   = '0;
    readout_start = 1'b0;
    readout_event = '0;
    ready_mode    = 0;
    held_valid    = 1'b0;
    cand_entries  = '0;
    clk_cycles(CORE_RESET);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    clk_cycles(4);

    test_reset_values();
    test_registers();
    test_errors();
    test_rwi();
    test_radius();
    test_candidates();
    test_write_first();
    test_core_reset_mid_access();
    test_access_in_core_reset();
    test_axi_reset_mid_access();
    test_access_after_reset();
    test_access_at_axi_reset();
    test_core_reset_end();
    test_core_reset_mid_read();
    test_track_output();
    test_gated_writes();
    test_reset_gates_shut();
    test_scan_shift();
    test_counters();
    test_counters_between_writes();

    $display("%0d accesses answered, %0d records checked", accesses, records_seen);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
