// ======================================================================
// config_regs.sv
// Control, status, fit parameters, layer table and counters
// ======================================================================

module config_regs #(
  parameter int E = 18
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // register access
  input  logic                reg_write,
  input  logic [8:2]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,

  // engine status
  input  logic                frontend_idle,
  input  logic                lane_idle,
  input  logic                output_idle,
  input  logic                fit_active,
  input  logic                vote_active,
  input  logic [1:0]          buffers_free,
  output logic                idle,

  // counter pulses
  input  logic                cnt_event,
  input  logic                cnt_hit,
  input  logic                cnt_layer_full,
  input  logic                cnt_bad_layer,
  input  logic                cnt_peak_drop,
  input  logic                cnt_fork_drop,
  input  logic                cnt_killed,
  input  logic                cnt_track,

  // configuration
  output logic                run,
  output logic [15:0]         qxx,
  output logic [15:0]         qtt,
  output logic [15:0]         c0xx,
  output logic [15:0]         c0tt,
  output logic [3:0]          thresh,
  output logic [2:0]          max_miss,
  output logic [23:0][15:0]   layer_z,
  output logic [23:0][15:0]   layer_stagger,
  output logic [23:0][15:0]   layer_r,
  output logic [23:0][11:0]   layer_gate,
  output logic [23:0][1:0]    layer_group
);

  localparam int LAYERS = 24;

  // Word addresses
  localparam logic [8:2] CTRL     = 7'h00;
  localparam logic [8:2] STATUS   = 7'h01;
  localparam logic [8:2] ID       = 7'h02;
  localparam logic [8:2] QXX      = 7'h04;
  localparam logic [8:2] QTT      = 7'h05;
  localparam logic [8:2] C0XX     = 7'h06;
  localparam logic [8:2] C0TT     = 7'h07;
  localparam logic [8:2] THRESH   = 7'h08;
  localparam logic [8:2] MAX_MISS = 7'h09;
  localparam logic [8:2] COUNTERS = 7'h10;
  localparam logic [8:2] LAYERS_A = 7'h40;

  // ====================================================================
  // Control
  // ====================================================================

  // run, thresh and max_miss hold 8 flops in three registers, too few
  // for a gate each, so they stay on the free clock.
  always_ff @(posedge clk) begin
    if (reset) begin
      run      <= 1'b0;
      thresh   <= 4'd8;
      max_miss <= 3'd2;
    end else if (reg_write) begin
      case (reg_addr)
        CTRL:     run      <= reg_wdata[0];
        THRESH:   thresh   <= reg_wdata[3:0];
        MAX_MISS: max_miss <= reg_wdata[2:0];
        default: ;
      endcase
    end
  end

  // ====================================================================
  // Fit parameters
  // ====================================================================

  // Each register has its own gate, open for its write and for the reset
  logic write_qxx;
  logic write_qtt;
  logic write_c0xx;
  logic write_c0tt;
  logic qxx_clk;
  logic qtt_clk;
  logic c0xx_clk;
  logic c0tt_clk;

  assign write_qxx  = reg_write && reg_addr == QXX;
  assign write_qtt  = reg_write && reg_addr == QTT;
  assign write_c0xx = reg_write && reg_addr == C0XX;
  assign write_c0tt = reg_write && reg_addr == C0TT;

  clock_gate u_gate_qxx (
    .clk         (clk),
    .enable      (write_qxx || reset),
    .test_enable (scan_en),
    .gclk        (qxx_clk)
  );

  clock_gate u_gate_qtt (
    .clk         (clk),
    .enable      (write_qtt || reset),
    .test_enable (scan_en),
    .gclk        (qtt_clk)
  );

  clock_gate u_gate_c0xx (
    .clk         (clk),
    .enable      (write_c0xx || reset),
    .test_enable (scan_en),
    .gclk        (c0xx_clk)
  );

  clock_gate u_gate_c0tt (
    .clk         (clk),
    .enable      (write_c0tt || reset),
    .test_enable (scan_en),
    .gclk        (c0tt_clk)
  );

  always_ff @(posedge qxx_clk) begin
    if (reset) begin
      qxx <= '0;
    end else if (write_qxx) begin
      qxx <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge qtt_clk) begin
    if (reset) begin
      qtt <= '0;
    end else if (write_qtt) begin
      qtt <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge c0xx_clk) begin
    if (reset) begin
      c0xx <= '0;
    end else if (write_c0xx) begin
      c0xx <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge c0tt_clk) begin
    if (reset) begin
      c0tt <= '0;
    end else if (write_c0tt) begin
      c0tt <= reg_wdata[15:0];
    end
  end

  // ====================================================================
  // Layer table
  // ====================================================================

  // one gate per table word
  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic write_a;
    logic write_b;
    logic word_a_clk;
    logic word_b_clk;

    assign write_a = reg_write && reg_addr == LAYERS_A + 7'(2 * l);
    assign write_b = reg_write && reg_addr == LAYERS_A + 7'(2 * l + 1);

    clock_gate u_gate_a (
      .clk         (clk),
      .enable      (write_a || reset),
      .test_enable (scan_en),
      .gclk        (word_a_clk)
    );

    clock_gate u_gate_b (
      .clk         (clk),
      .enable      (write_b || reset),
      .test_enable (scan_en),
      .gclk        (word_b_clk)
    );

    // Each row keeps its own words, since the table outputs are shared by
    // rows on different gated clocks.
    logic [31:0] word_a_q;
    logic [29:0] word_b_q;

    always_ff @(posedge word_a_clk) begin
      if (write_a) begin
        word_a_q <= reg_wdata[31:0];
      end
    end

    always_ff @(posedge word_b_clk) begin
      if (write_b) begin
        word_b_q <= reg_wdata[29:0];
      end
    end

    assign layer_stagger[l] = word_a_q[31:16];
    assign layer_z[l]       = word_a_q[15:0];
    assign layer_group[l]   = word_b_q[29:28];
    assign layer_gate[l]    = word_b_q[27:16];
    assign layer_r[l]       = word_b_q[15:0];
  end

  // ====================================================================
  // Status
  // ====================================================================

  logic [3:0] status_q;

  // The units are idle out of reset, so idle reads 1 from the first
  // cycle after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle     <= 1'b1;
      status_q <= '0;
    end else begin
      idle     <= !run && frontend_idle && lane_idle && output_idle;
      status_q <= {buffers_free, vote_active, fit_active};
    end
  end

  // ====================================================================
  // Counters
  // ====================================================================

  logic [7:0]       count_pulse;
  logic [7:0][15:0] count_q;

  assign count_pulse = {cnt_track, cnt_killed, cnt_fork_drop, cnt_peak_drop,
                        cnt_bad_layer, cnt_layer_full, cnt_hit, cnt_event};

  for (genvar k = 0; k < 8; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        count_q[k] <= '0;
      end else if (count_pulse[k] && count_q[k] != 16'hFFFF) begin
        count_q[k] <= count_q[k] + 16'd1;
      end
    end
  end

  // ====================================================================
  // Read data
  // ====================================================================

  logic [31:0] layer_word_a;
  logic [31:0] layer_word_b;

  always_comb begin
    layer_word_a = '0;
    layer_word_b = '0;
    for (int l = 0; l < LAYERS; l++) begin
      if (reg_addr[7:3] == 5'(l)) begin
        layer_word_a = {layer_stagger[l], layer_z[l]};
        layer_word_b = {2'd0, layer_group[l], layer_gate[l], layer_r[l]};
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      CTRL:     reg_rdata = {31'd0, run};
      STATUS:   reg_rdata = {26'd0, status_q, run, idle};
      ID:       reg_rdata = {16'h4B46, 8'd0, 8'(E)};
      QXX:      reg_rdata = {16'd0, qxx};
      QTT:      reg_rdata = {16'd0, qtt};
      C0XX:     reg_rdata = {16'd0, c0xx};
      C0TT:     reg_rdata = {16'd0, c0tt};
      THRESH:   reg_rdata = {28'd0, thresh};
      MAX_MISS: reg_rdata = {29'd0, max_miss};
      default: begin
        if (reg_addr >= COUNTERS && reg_addr < COUNTERS + 7'd8) begin
          reg_rdata = {16'd0, count_q[reg_addr[4:2]]};
        end
        if (reg_addr >= LAYERS_A && reg_addr < LAYERS_A + 7'(2 * LAYERS)) begin
          reg_rdata = reg_addr[2] ? layer_word_b : layer_word_a;
        end
      end
    endcase
  end

endmodule
