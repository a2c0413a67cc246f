// ======================================================================
// kalman_lane.sv
// Barrel scheduler and 18-stage Kalman step
// ======================================================================

module kalman_lane #(
  parameter int E = 18
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // fit control
  input  logic                  fit_start,
  output logic                  fit_done,
  output logic                  lane_idle,

  // configuration
  input  logic [15:0]           qxx,
  input  logic [15:0]           qtt,
  input  logic [2:0]            max_miss,
  input  logic [23:0][15:0]     layer_z,
  input  logic [23:0][15:0]     layer_stagger,
  input  logic [23:0][15:0]     layer_r,
  input  logic [23:0][11:0]     layer_gate,

  // straw directory and hit buffer
  input  logic [23:0][7:0][5:0] dir_straw,
  input  logic [23:0][3:0]      dir_count,
  output logic                  lane_hb_re,
  output logic [7:0]            lane_hb_addr,
  input  logic [31:0]           lane_hb_rdata,

  // candidate file
  output logic                  rd0_en,
  output logic [4:0]            rd0_addr,
  input  logic [101:0]          rd0_data,
  output logic                  wr0_en,
  output logic [4:0]            wr0_addr,
  output logic [101:0]          wr0_data,
  input  logic [E-1:0][1:0]     state_vec,
  input  logic                  free_any,
  input  logic [4:0]            free_entry,
  output logic                  fork_we,
  output logic [4:0]            fork_entry,
  output logic [101:0]          fork_data,

  // counter pulses
  output logic                  cnt_fork_drop,
  output logic                  cnt_killed
);

  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DONE   = 2'd2;
  localparam logic [1:0] DEAD   = 2'd3;

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value[39:15] == '0 || value[39:15] == '1) begin
      return value[15:0];
    end
    return value[39] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // ====================================================================
  // Barrel
  // ====================================================================

  logic       start_q;
  logic       first_q;
  logic       running_q;
  logic [4:0] read_slot_q;
  logic [4:0] slot_q;
  logic       any_active;
  logic       issue;

  always_comb begin
    any_active = 1'b0;
    for (int e = 0; e < E; e++) begin
      any_active = any_active || state_vec[e] == ACTIVE;
    end
  end

  // A step keeps its entry ACTIVE until its write-back, so an empty file
  // also means that no step is in flight. The first fit cycle is not
  // tested, since the fit ends at the first cycle after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_q   <= 1'b0;
      first_q   <= 1'b0;
      running_q <= 1'b0;
      fit_done  <= 1'b0;
    end else begin
      start_q  <= fit_start;
      first_q  <= start_q;
      fit_done <= running_q && !first_q && !any_active;
      if (start_q) begin
        running_q <= 1'b1;
      end else if (!first_q && !any_active) begin
        running_q <= 1'b0;
      end
    end
  end

  // The file read is one cycle ahead of the slot, so the entry considered
  // in cycle c is addressed in cycle c-1 and the first fit cycle is two
  // cycles after fit_start.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot_q <= '0;
      slot_q      <= '0;
    end else begin
      if (fit_start || read_slot_q == 5'(E - 1)) begin
        read_slot_q <= '0;
      end else begin
        read_slot_q <= read_slot_q + 5'd1;
      end
      slot_q <= read_slot_q;
    end
  end

  assign rd0_en    = start_q || running_q;
  assign rd0_addr  = read_slot_q;
  assign lane_idle = !start_q && !running_q;
  assign issue     = running_q && rd0_data[101:100] == ACTIVE;

  // ====================================================================
  // Valid flags
  // ====================================================================

  logic [16:1] valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[15:1], issue};
    end
  end

  // ====================================================================
  // Stage clocks
  // ====================================================================

  // Stage k captures the step that stage k-1 holds, so its gate opens on
  // valid_q[k-1]. Stage 1 captures port 0's read data, and issue decodes
  // that data, so its gate opens on the read enable and its registers keep
  // issue as their load condition. Each gate is also open during reset.
  logic [17:1] stage_enable;
  logic [17:1] stage_clk;

  assign stage_enable[1]    = rd0_en || reset;
  assign stage_enable[17:2] = valid_q | {16{reset}};

  for (genvar k = 1; k <= 17; k++) begin : g_stage
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  // ====================================================================
  // Stage 0: entry fields and layer lookup
  // ====================================================================

  logic signed [15:0] s0_x;
  logic signed [15:0] s0_t;
  logic signed [15:0] s0_cxx;
  logic signed [15:0] s0_cxt;
  logic signed [15:0] s0_ctt;
  logic [11:0]        s0_chi;
  logic [4:0]         s0_layer;
  logic [2:0]         s0_miss;
  logic [31:0][15:0]  z_table;
  logic [31:0][15:0]  z_previous_table;
  logic [31:0][15:0]  stagger_table;
  logic [31:0][15:0]  r_table;
  logic [31:0][11:0]  gate_table;
  logic [31:0][47:0]  straw_table;
  logic [31:0][3:0]   count_table;

  assign s0_x     = rd0_data[15:0];
  assign s0_t     = rd0_data[31:16];
  assign s0_cxx   = rd0_data[47:32];
  assign s0_cxt   = rd0_data[63:48];
  assign s0_ctt   = rd0_data[79:64];
  assign s0_chi   = rd0_data[91:80];
  assign s0_layer = rd0_data[96:92];
  assign s0_miss  = rd0_data[99:97];

  // Layers 24 to 31 never issue, and read as zero so that every index
  // of the lookup is defined.
  assign z_table          = {128'd0, layer_z};
  assign z_previous_table = {128'd0, layer_z[22:0], 16'd0};
  assign stagger_table    = {128'd0, layer_stagger};
  assign r_table          = {128'd0, layer_r};
  assign gate_table       = {96'd0, layer_gate};
  assign straw_table      = {384'd0, dir_straw};
  assign count_table      = {32'd0, dir_count};

  logic [4:0]         s1_entry;
  logic [4:0]         s1_layer;
  logic [2:0]         s1_miss;
  logic [11:0]        s1_chi;
  logic signed [15:0] s1_x;
  logic signed [15:0] s1_t;
  logic signed [15:0] s1_cxt;
  logic signed [15:0] s1_ctt;
  logic signed [15:0] s1_cxx;
  logic [15:0]        s1_z;
  logic [15:0]        s1_z_previous;
  logic signed [15:0] s1_stagger;
  logic [15:0]        s1_r;
  logic [11:0]        s1_gate;
  logic [7:0][5:0]    s1_straw;
  logic [3:0]         s1_count;

  always_ff @(posedge stage_clk[1]) begin
    if (issue) begin
      s1_entry      <= slot_q;
      s1_layer      <= s0_layer;
      s1_miss       <= s0_miss;
      s1_chi        <= s0_chi;
      s1_x          <= s0_x;
      s1_t          <= s0_t;
      s1_cxt        <= s0_cxt;
      s1_ctt        <= s0_ctt;
      s1_cxx        <= s0_cxx;
      s1_z          <= z_table[s0_layer];
      s1_z_previous <= z_previous_table[s0_layer];
      s1_stagger    <= stagger_table[s0_layer];
      s1_r          <= r_table[s0_layer];
      s1_gate       <= gate_table[s0_layer];
      s1_straw      <= straw_table[s0_layer];
      s1_count      <= count_table[s0_layer];
    end
  end

  // ====================================================================
  // Stage 1: layer distance, process noise, valid slots
  // ====================================================================

  logic [4:0]         s2_entry;
  logic [4:0]         s2_layer;
  logic [2:0]         s2_miss;
  logic [11:0]        s2_chi;
  logic signed [15:0] s2_x;
  logic signed [15:0] s2_t;
  logic signed [15:0] s2_cxt;
  logic signed [15:0] s2_ctt;
  logic signed [17:0] s2_cxx_noise;
  logic signed [15:0] s2_cttp;
  logic signed [16:0] s2_dz;
  logic signed [15:0] s2_stagger;
  logic [15:0]        s2_r;
  logic [11:0]        s2_gate;
  logic [7:0][5:0]    s2_straw;
  logic [7:0]         s2_slot_valid;

  always_ff @(posedge stage_clk[2]) begin
    s2_entry     <= s1_entry;
    s2_layer     <= s1_layer;
    s2_miss      <= s1_miss;
    s2_chi       <= s1_chi;
    s2_x         <= s1_x;
    s2_t         <= s1_t;
    s2_cxt       <= s1_cxt;
    s2_ctt       <= s1_ctt;
    s2_cxx_noise <= 18'(s1_cxx) + 18'(qxx);
    s2_cttp      <= sat16(40'(s1_ctt) + 40'(qtt));
    s2_dz        <= 17'(s1_z) - 17'(s1_z_previous);
    s2_stagger   <= s1_stagger;
    s2_r         <= s1_r;
    s2_gate      <= s1_gate;
    s2_straw     <= s1_straw;
    for (int i = 0; i < 8; i++) begin
      s2_slot_valid[i] <= 4'(i) < s1_count;
    end
  end

  // ====================================================================
  // Stages 2-3: predicted position and slope covariance
  // ====================================================================

  logic signed [33:0] xp_sum;
  logic signed [33:0] cxtp_sum;
  logic signed [33:0] cxx_partial_sum;

  logic [4:0]         s3_entry;
  logic [4:0]         s3_layer;
  logic [2:0]         s3_miss;
  logic [11:0]        s3_chi;
  logic signed [15:0] s3_x;
  logic signed [15:0] s3_t;
  logic signed [15:0] s3_cxt;
  logic signed [17:0] s3_cxx_noise;
  logic signed [15:0] s3_cttp;
  logic signed [16:0] s3_dz;
  logic signed [15:0] s3_stagger;
  logic [15:0]        s3_r;
  logic [11:0]        s3_gate;
  logic [7:0][5:0]    s3_straw;
  logic [7:0]         s3_slot_valid;

  always_ff @(posedge stage_clk[3]) begin
    s3_entry      <= s2_entry;
    s3_layer      <= s2_layer;
    s3_miss       <= s2_miss;
    s3_chi        <= s2_chi;
    s3_x          <= s2_x;
    s3_t          <= s2_t;
    s3_cxt        <= s2_cxt;
    s3_cxx_noise  <= s2_cxx_noise;
    s3_cttp       <= s2_cttp;
    s3_dz         <= s2_dz;
    s3_stagger    <= s2_stagger;
    s3_r          <= s2_r;
    s3_gate       <= s2_gate;
    s3_straw      <= s2_straw;
    s3_slot_valid <= s2_slot_valid;
  end

  lane_multiplier #(.AW(16), .BW(17), .CW(24), .RW(34)) u_mul_xp (
    .clk         (clk),
    .enable      (stage_enable[3]),
    .test_enable (scan_en),
    .a           (s2_t),
    .b           (s2_dz),
    .addend      ({s3_x, 8'h80}),
    .result      (xp_sum)
  );

  lane_multiplier #(.AW(16), .BW(17), .CW(24), .RW(34)) u_mul_cxtp (
    .clk         (clk),
    .enable      (stage_enable[3]),
    .test_enable (scan_en),
    .a           (s2_ctt),
    .b           (s2_dz),
    .addend      ({s3_cxt, 8'h80}),
    .result      (cxtp_sum)
  );

  lane_multiplier #(.AW(16), .BW(17), .CW(26), .RW(34)) u_mul_cxx_partial (
    .clk         (clk),
    .enable      (stage_enable[3]),
    .test_enable (scan_en),
    .a           (s2_cxt),
    .b           (s2_dz),
    .addend      ({s3_cxx_noise, 8'h80}),
    .result      (cxx_partial_sum)
  );

  // ====================================================================
  // Stage 3: prediction sums and wire positions
  // ====================================================================

  logic [4:0]         s4_entry;
  logic [4:0]         s4_layer;
  logic [2:0]         s4_miss;
  logic [11:0]        s4_chi;
  logic signed [15:0] s4_xp;
  logic signed [15:0] s4_cxtp;
  logic signed [25:0] s4_cxx_partial;
  logic signed [15:0] s4_t;
  logic signed [15:0] s4_cttp;
  logic signed [16:0] s4_dz;
  logic signed [15:0] s4_stagger;
  logic [15:0]        s4_r;
  logic [11:0]        s4_gate;
  logic [7:0][5:0]    s4_straw;
  logic [7:0][17:0]   s4_wire;
  logic [7:0]         s4_slot_valid;

  always_ff @(posedge stage_clk[4]) begin
    s4_entry       <= s3_entry;
    s4_layer       <= s3_layer;
    s4_miss        <= s3_miss;
    s4_chi         <= s3_chi;
    s4_xp          <= sat16(40'(xp_sum >>> 8));
    s4_cxtp        <= sat16(40'(cxtp_sum >>> 8));
    s4_cxx_partial <= 26'(cxx_partial_sum >>> 8);
    s4_t           <= s3_t;
    s4_cttp        <= s3_cttp;
    s4_dz          <= s3_dz;
    s4_stagger     <= s3_stagger;
    s4_r           <= s3_r;
    s4_gate        <= s3_gate;
    s4_straw       <= s3_straw;
    s4_slot_valid  <= s3_slot_valid;
    for (int i = 0; i < 8; i++) begin
      s4_wire[i] <= {4'd0, s3_straw[i], 8'h80} + 18'(s3_stagger);
    end
  end

  // ====================================================================
  // Stages 4-6: predicted position covariance, nearest slot, variance
  // ====================================================================

  logic signed [35:0] cxxp_sum;

  logic [7:0] slot_choice;
  logic       slot_found;

  nearest_slot u_nearest_slot (
    .clk             (clk),
    .distance_enable (stage_enable[5]),
    .compare_enable  (stage_enable[6]),
    .test_enable     (scan_en),
    .position        (s4_xp),
    .wire_position   (s4_wire),
    .slot_valid      (s4_slot_valid),
    .choice          (slot_choice),
    .found           (slot_found)
  );

  logic [4:0]         s5_entry;
  logic [4:0]         s5_layer;
  logic [2:0]         s5_miss;
  logic [11:0]        s5_chi;
  logic signed [15:0] s5_xp;
  logic signed [15:0] s5_cxtp;
  logic signed [25:0] s5_cxx_partial;
  logic signed [15:0] s5_t;
  logic signed [15:0] s5_cttp;
  logic signed [15:0] s5_stagger;
  logic [15:0]        s5_r;
  logic [11:0]        s5_gate;
  logic [7:0][5:0]    s5_straw;

  always_ff @(posedge stage_clk[5]) begin
    s5_entry       <= s4_entry;
    s5_layer       <= s4_layer;
    s5_miss        <= s4_miss;
    s5_chi         <= s4_chi;
    s5_xp          <= s4_xp;
    s5_cxtp        <= s4_cxtp;
    s5_cxx_partial <= s4_cxx_partial;
    s5_t           <= s4_t;
    s5_cttp        <= s4_cttp;
    s5_stagger     <= s4_stagger;
    s5_r           <= s4_r;
    s5_gate        <= s4_gate;
    s5_straw       <= s4_straw;
  end

  lane_multiplier #(.AW(16), .BW(17), .CW(34), .RW(36)) u_mul_cxxp (
    .clk         (clk),
    .enable      (stage_enable[5]),
    .test_enable (scan_en),
    .a           (s4_cxtp),
    .b           (s4_dz),
    .addend      ({s5_cxx_partial, 8'h80}),
    .result      (cxxp_sum)
  );

  logic [4:0]         s6_entry;
  logic [4:0]         s6_layer;
  logic [2:0]         s6_miss;
  logic [11:0]        s6_chi;
  logic signed [15:0] s6_xp;
  logic signed [15:0] s6_cxxp;
  logic signed [15:0] s6_cxtp;
  logic signed [15:0] s6_t;
  logic signed [15:0] s6_cttp;
  logic signed [15:0] s6_stagger;
  logic [15:0]        s6_r;
  logic [11:0]        s6_gate;
  logic [7:0][5:0]    s6_straw;

  always_ff @(posedge stage_clk[6]) begin
    s6_entry   <= s5_entry;
    s6_layer   <= s5_layer;
    s6_miss    <= s5_miss;
    s6_chi     <= s5_chi;
    s6_xp      <= s5_xp;
    s6_cxxp    <= sat16(40'(cxxp_sum >>> 8));
    s6_cxtp    <= s5_cxtp;
    s6_t       <= s5_t;
    s6_cttp    <= s5_cttp;
    s6_stagger <= s5_stagger;
    s6_r       <= s5_r;
    s6_gate    <= s5_gate;
    s6_straw   <= s5_straw;
  end

  // variance and chosen slot
  logic signed [15:0] variance_sat;
  logic [2:0]         slot_index;
  logic [5:0]         slot_straw;

  assign variance_sat = sat16(40'(s6_cxxp) + 40'(s6_r));

  always_comb begin
    slot_index = '0;
    slot_straw = '0;
    for (int i = 0; i < 8; i++) begin
      if (slot_choice[i]) begin
        slot_index = slot_index | 3'(i);
        slot_straw = slot_straw | s6_straw[i];
      end
    end
  end

  logic [4:0]         s7_entry;
  logic [4:0]         s7_layer;
  logic [2:0]         s7_miss;
  logic [11:0]        s7_chi;
  logic [14:0]        s7_variance;
  logic               s7_hit;
  logic               s7_hb_re;
  logic [7:0]         s7_hb_addr;
  logic [5:0]         s7_straw;
  logic signed [15:0] s7_xp;
  logic signed [15:0] s7_cxxp;
  logic signed [15:0] s7_cxtp;
  logic signed [15:0] s7_t;
  logic signed [15:0] s7_cttp;
  logic signed [15:0] s7_stagger;
  logic [11:0]        s7_gate;

  always_ff @(posedge stage_clk[7]) begin
    s7_entry    <= s6_entry;
    s7_layer    <= s6_layer;
    s7_miss     <= s6_miss;
    s7_chi      <= s6_chi;
    s7_variance <= variance_sat > 16'sd0 ? variance_sat[14:0] : 15'd1;
    s7_hit      <= slot_found;
    s7_hb_addr  <= {s6_layer, slot_index};
    s7_straw    <= slot_straw;
    s7_xp       <= s6_xp;
    s7_cxxp     <= s6_cxxp;
    s7_cxtp     <= s6_cxtp;
    s7_t        <= s6_t;
    s7_cttp     <= s6_cttp;
    s7_stagger  <= s6_stagger;
    s7_gate     <= s6_gate;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s7_hb_re <= 1'b0;
    end else begin
      s7_hb_re <= valid_q[6] && slot_found;
    end
  end

  assign lane_hb_re   = s7_hb_re;
  assign lane_hb_addr = s7_hb_addr;

  // ====================================================================
  // Stages 7-9: hit read, reciprocal, residuals
  // ====================================================================

  logic [15:0] rinv;
  logic [3:0]  exponent;

  lane_reciprocal u_reciprocal (
    .clk              (clk),
    .normalize_enable (stage_enable[8]),
    .lookup_enable    (stage_enable[9]),
    .test_enable      (scan_en),
    .variance         (s7_variance),
    .rinv             (rinv),
    .exponent         (exponent)
  );

  logic [4:0]         s8_entry;
  logic [4:0]         s8_layer;
  logic [2:0]         s8_miss;
  logic [11:0]        s8_chi;
  logic               s8_hit;
  logic signed [17:0] s8_wire;
  logic signed [15:0] s8_xp;
  logic signed [15:0] s8_cxxp;
  logic signed [15:0] s8_cxtp;
  logic signed [15:0] s8_t;
  logic signed [15:0] s8_cttp;
  logic [11:0]        s8_gate;

  always_ff @(posedge stage_clk[8]) begin
    s8_entry <= s7_entry;
    s8_layer <= s7_layer;
    s8_miss  <= s7_miss;
    s8_chi   <= s7_chi;
    s8_hit   <= s7_hit;
    s8_wire  <= {4'd0, s7_straw, 8'h80} + 18'(s7_stagger);
    s8_xp    <= s7_xp;
    s8_cxxp  <= s7_cxxp;
    s8_cxtp  <= s7_cxtp;
    s8_t     <= s7_t;
    s8_cttp  <= s7_cttp;
    s8_gate  <= s7_gate;
  end

  logic [4:0]         s9_entry;
  logic [4:0]         s9_layer;
  logic [2:0]         s9_miss;
  logic [11:0]        s9_chi;
  logic               s9_hit;
  logic signed [18:0] s9_wire_offset;
  logic signed [15:0] s9_xp;
  logic signed [15:0] s9_cxxp;
  logic signed [15:0] s9_cxtp;
  logic signed [15:0] s9_t;
  logic signed [15:0] s9_cttp;
  logic [11:0]        s9_gate;

  always_ff @(posedge stage_clk[9]) begin
    s9_entry       <= s8_entry;
    s9_layer       <= s8_layer;
    s9_miss        <= s8_miss;
    s9_chi         <= s8_chi;
    s9_hit         <= s8_hit;
    s9_wire_offset <= 19'(s8_wire) - 19'(s8_xp);
    s9_xp          <= s8_xp;
    s9_cxxp        <= s8_cxxp;
    s9_cxtp        <= s8_cxtp;
    s9_t           <= s8_t;
    s9_cttp        <= s8_cttp;
    s9_gate        <= s8_gate;
  end

  // residuals
  logic signed [19:0] radius;

  assign radius = 20'(lane_hb_rdata[15:0]);

  logic [4:0]         s10_entry;
  logic [4:0]         s10_layer;
  logic [2:0]         s10_miss;
  logic [11:0]        s10_chi;
  logic               s10_hit;
  logic [15:0]        s10_rinv;
  logic [3:0]         s10_exponent;
  logic signed [15:0] s10_res_plus;
  logic signed [15:0] s10_res_minus;
  logic signed [15:0] s10_xp;
  logic signed [15:0] s10_cxxp;
  logic signed [15:0] s10_cxtp;
  logic signed [15:0] s10_t;
  logic signed [15:0] s10_cttp;
  logic [11:0]        s10_gate;

  always_ff @(posedge stage_clk[10]) begin
    s10_entry     <= s9_entry;
    s10_layer     <= s9_layer;
    s10_miss      <= s9_miss;
    s10_chi       <= s9_chi;
    s10_hit       <= s9_hit;
    s10_rinv      <= rinv;
    s10_exponent  <= exponent;
    s10_res_plus  <= sat16(40'(20'(s9_wire_offset) + radius));
    s10_res_minus <= sat16(40'(20'(s9_wire_offset) - radius));
    s10_xp        <= s9_xp;
    s10_cxxp      <= s9_cxxp;
    s10_cxtp      <= s9_cxtp;
    s10_t         <= s9_t;
    s10_cttp      <= s9_cttp;
    s10_gate      <= s9_gate;
  end

  // ====================================================================
  // Stages 10-12: gains and scaled residuals
  // ====================================================================

  logic signed [16:0] rinv_signed;

  assign rinv_signed = {1'b0, s10_rinv};

  logic signed [31:0] k0_sum;
  logic signed [31:0] k1_sum;
  logic signed [31:0] u_plus_sum;
  logic signed [31:0] u_minus_sum;

  logic [4:0]         s11_entry;
  logic [4:0]         s11_layer;
  logic [2:0]         s11_miss;
  logic [11:0]        s11_chi;
  logic               s11_hit;
  logic [3:0]         s11_exponent;
  logic [13:0]        s11_half_unit;
  logic signed [15:0] s11_res_plus;
  logic signed [15:0] s11_res_minus;
  logic signed [15:0] s11_xp;
  logic signed [15:0] s11_cxxp;
  logic signed [15:0] s11_cxtp;
  logic signed [15:0] s11_t;
  logic signed [15:0] s11_cttp;
  logic [11:0]        s11_gate;

  always_ff @(posedge stage_clk[11]) begin
    s11_entry     <= s10_entry;
    s11_layer     <= s10_layer;
    s11_miss      <= s10_miss;
    s11_chi       <= s10_chi;
    s11_hit       <= s10_hit;
    s11_exponent  <= s10_exponent;
    s11_half_unit <= s10_exponent == 4'd0 ? 14'd0 : 14'd1 << (s10_exponent - 4'd1);
    s11_res_plus  <= s10_res_plus;
    s11_res_minus <= s10_res_minus;
    s11_xp        <= s10_xp;
    s11_cxxp      <= s10_cxxp;
    s11_cxtp      <= s10_cxtp;
    s11_t         <= s10_t;
    s11_cttp      <= s10_cttp;
    s11_gate      <= s10_gate;
  end

  lane_multiplier #(.AW(16), .BW(17), .CW(16), .RW(32)) u_mul_k0 (
    .clk         (clk),
    .enable      (stage_enable[11]),
    .test_enable (scan_en),
    .a           (s10_cxxp),
    .b           (rinv_signed),
    .addend      ({2'b00, s11_half_unit}),
    .result      (k0_sum)
  );

  lane_multiplier #(.AW(16), .BW(17), .CW(16), .RW(32)) u_mul_k1 (
    .clk         (clk),
    .enable      (stage_enable[11]),
    .test_enable (scan_en),
    .a           (s10_cxtp),
    .b           (rinv_signed),
    .addend      ({2'b00, s11_half_unit}),
    .result      (k1_sum)
  );

  lane_multiplier #(.AW(16), .BW(17), .CW(16), .RW(32)) u_mul_u_plus (
    .clk         (clk),
    .enable      (stage_enable[11]),
    .test_enable (scan_en),
    .a           (s10_res_plus),
    .b           (rinv_signed),
    .addend      ({2'b00, s11_half_unit}),
    .result      (u_plus_sum)
  );

  lane_multiplier #(.AW(16), .BW(17), .CW(16), .RW(32)) u_mul_u_minus (
    .clk         (clk),
    .enable      (stage_enable[11]),
    .test_enable (scan_en),
    .a           (s10_res_minus),
    .b           (rinv_signed),
    .addend      ({2'b00, s11_half_unit}),
    .result      (u_minus_sum)
  );

  logic [4:0]         s12_entry;
  logic [4:0]         s12_layer;
  logic [2:0]         s12_miss;
  logic [11:0]        s12_chi;
  logic               s12_hit;
  logic [3:0]         s12_exponent;
  logic signed [31:0] s12_k0_sum;
  logic signed [31:0] s12_k1_sum;
  logic signed [31:0] s12_u_plus_sum;
  logic signed [31:0] s12_u_minus_sum;
  logic signed [15:0] s12_res_plus;
  logic signed [15:0] s12_res_minus;
  logic signed [15:0] s12_xp;
  logic signed [15:0] s12_cxxp;
  logic signed [15:0] s12_cxtp;
  logic signed [15:0] s12_t;
  logic signed [15:0] s12_cttp;
  logic [11:0]        s12_gate;

  always_ff @(posedge stage_clk[12]) begin
    s12_entry       <= s11_entry;
    s12_layer       <= s11_layer;
    s12_miss        <= s11_miss;
    s12_chi         <= s11_chi;
    s12_hit         <= s11_hit;
    s12_exponent    <= s11_exponent;
    s12_k0_sum      <= k0_sum;
    s12_k1_sum      <= k1_sum;
    s12_u_plus_sum  <= u_plus_sum;
    s12_u_minus_sum <= u_minus_sum;
    s12_res_plus    <= s11_res_plus;
    s12_res_minus   <= s11_res_minus;
    s12_xp          <= s11_xp;
    s12_cxxp        <= s11_cxxp;
    s12_cxtp        <= s11_cxtp;
    s12_t           <= s11_t;
    s12_cttp        <= s11_cttp;
    s12_gate        <= s11_gate;
  end

  // variable shift
  logic [4:0]         s13_entry;
  logic [4:0]         s13_layer;
  logic [2:0]         s13_miss;
  logic [11:0]        s13_chi;
  logic               s13_hit;
  logic signed [15:0] s13_k0;
  logic signed [15:0] s13_k1;
  logic signed [15:0] s13_u_plus;
  logic signed [15:0] s13_u_minus;
  logic signed [15:0] s13_res_plus;
  logic signed [15:0] s13_res_minus;
  logic signed [15:0] s13_xp;
  logic signed [15:0] s13_cxxp;
  logic signed [15:0] s13_cxtp;
  logic signed [15:0] s13_t;
  logic signed [15:0] s13_cttp;
  logic [11:0]        s13_gate;

  always_ff @(posedge stage_clk[13]) begin
    s13_entry     <= s12_entry;
    s13_layer     <= s12_layer;
    s13_miss      <= s12_miss;
    s13_chi       <= s12_chi;
    s13_hit       <= s12_hit;
    s13_k0        <= sat16(40'(s12_k0_sum >>> s12_exponent));
    s13_k1        <= sat16(40'(s12_k1_sum >>> s12_exponent));
    s13_u_plus    <= sat16(40'(s12_u_plus_sum >>> s12_exponent));
    s13_u_minus   <= sat16(40'(s12_u_minus_sum >>> s12_exponent));
    s13_res_plus  <= s12_res_plus;
    s13_res_minus <= s12_res_minus;
    s13_xp        <= s12_xp;
    s13_cxxp      <= s12_cxxp;
    s13_cxtp      <= s12_cxtp;
    s13_t         <= s12_t;
    s13_cttp      <= s12_cttp;
    s13_gate      <= s12_gate;
  end

  // ====================================================================
  // Stages 13-14: updates and chi-square increments
  // ====================================================================

  // The covariance terms compute c - P(k, c, 15) as one sum, in which the
  // rounding of the subtracted product becomes 2^14 - 1.
  logic signed [32:0] cxxu_sum;
  logic signed [32:0] cxtu_sum;
  logic signed [32:0] cttu_sum;
  logic signed [32:0] x_plus_sum;
  logic signed [32:0] x_minus_sum;
  logic signed [32:0] t_plus_sum;
  logic signed [32:0] t_minus_sum;
  logic signed [31:0] dchi_plus_sum;
  logic signed [31:0] dchi_minus_sum;

  logic [4:0]         s14_entry;
  logic [4:0]         s14_layer;
  logic [2:0]         s14_miss;
  logic [11:0]        s14_chi;
  logic               s14_hit;
  logic signed [15:0] s14_xp;
  logic signed [15:0] s14_cxxp;
  logic signed [15:0] s14_cxtp;
  logic signed [15:0] s14_t;
  logic signed [15:0] s14_cttp;
  logic [11:0]        s14_gate;

  always_ff @(posedge stage_clk[14]) begin
    s14_entry <= s13_entry;
    s14_layer <= s13_layer;
    s14_miss  <= s13_miss;
    s14_chi   <= s13_chi;
    s14_hit   <= s13_hit;
    s14_xp    <= s13_xp;
    s14_cxxp  <= s13_cxxp;
    s14_cxtp  <= s13_cxtp;
    s14_t     <= s13_t;
    s14_cttp  <= s13_cttp;
    s14_gate  <= s13_gate;
  end

  lane_multiplier #(.AW(16), .BW(16), .CW(31), .RW(33), .SUBTRACT(1'b1)) u_mul_cxxu (
    .clk         (clk),
    .enable      (stage_enable[14]),
    .test_enable (scan_en),
    .a           (s13_k0),
    .b           (s13_cxxp),
    .addend      ({s14_cxxp, 15'h3fff}),
    .result      (cxxu_sum)
  );

  lane_multiplier #(.AW(16), .BW(16), .CW(31), .RW(33), .SUBTRACT(1'b1)) u_mul_cxtu (
    .clk         (clk),
    .enable      (stage_enable[14]),
    .test_enable (scan_en),
    .a           (s13_k0),
    .b           (s13_cxtp),
    .addend      ({s14_cxtp, 15'h3fff}),
    .result      (cxtu_sum)
  );

  lane_multiplier #(.AW(16), .BW(16), .CW(31), .RW(33), .SUBTRACT(1'b1)) u_mul_cttu (
    .clk         (clk),
    .enable      (stage_enable[14]),
    .test_enable (scan_en),
    .a           (s13_k1),
    .b           (s13_cxtp),
    .addend      ({s14_cttp, 15'h3fff}),
    .result      (cttu_sum)
  );

  lane_multiplier #(.AW(16), .BW(16), .CW(31), .RW(33)) u_mul_x_plus (
    .clk         (clk),
    .enable      (stage_enable[14]),
    .test_enable (scan_en),
    .a           (s13_k0),
    .b           (s13_res_plus),
    .addend      ({s14_xp, 15'h4000}),
    .result      (x_plus_sum)
  );

  lane_multiplier #(.AW(16), .BW(16), .CW(31), .RW(33)) u_mul_x_minus (
    .clk         (clk),
    .enable      (stage_enable[14]),
    .test_enable (scan_en),
    .a           (s13_k0),
    .b           (s13_res_minus),
    .addend      ({s14_xp, 15'h4000}),
    .result      (x_minus_sum)
  );

  lane_multiplier #(.AW(16), .BW(16), .CW(31), .RW(33)) u_mul_t_plus (
    .clk         (clk),
    .enable      (stage_enable[14]),
    .test_enable (scan_en),
    .a           (s13_k1),
    .b           (s13_res_plus),
    .addend      ({s14_t, 15'h4000}),
    .result      (t_plus_sum)
  );

  lane_multiplier #(.AW(16), .BW(16), .CW(31), .RW(33)) u_mul_t_minus (
    .clk         (clk),
    .enable      (stage_enable[14]),
    .test_enable (scan_en),
    .a           (s13_k1),
    .b           (s13_res_minus),
    .addend      ({s14_t, 15'h4000}),
    .result      (t_minus_sum)
  );

  lane_multiplier #(.AW(16), .BW(16), .CW(12), .RW(32)) u_mul_dchi_plus (
    .clk         (clk),
    .enable      (stage_enable[14]),
    .test_enable (scan_en),
    .a           (s13_u_plus),
    .b           (s13_res_plus),
    .addend      (12'sd1024),
    .result      (dchi_plus_sum)
  );

  lane_multiplier #(.AW(16), .BW(16), .CW(12), .RW(32)) u_mul_dchi_minus (
    .clk         (clk),
    .enable      (stage_enable[14]),
    .test_enable (scan_en),
    .a           (s13_u_minus),
    .b           (s13_res_minus),
    .addend      (12'sd1024),
    .result      (dchi_minus_sum)
  );

  // The increment res * u is never negative, since u carries the sign of
  // res, so its top bit is dropped.
  logic [4:0]         s15_entry;
  logic [4:0]         s15_layer;
  logic [2:0]         s15_miss;
  logic [11:0]        s15_chi;
  logic               s15_hit;
  logic signed [15:0] s15_x_plus;
  logic signed [15:0] s15_x_minus;
  logic signed [15:0] s15_t_plus;
  logic signed [15:0] s15_t_minus;
  logic signed [15:0] s15_cxxu;
  logic signed [15:0] s15_cxtu;
  logic signed [15:0] s15_cttu;
  logic [19:0]        s15_dchi_plus;
  logic [19:0]        s15_dchi_minus;
  logic signed [15:0] s15_xp;
  logic signed [15:0] s15_cxxp;
  logic signed [15:0] s15_cxtp;
  logic signed [15:0] s15_t;
  logic signed [15:0] s15_cttp;
  logic [11:0]        s15_gate;

  always_ff @(posedge stage_clk[15]) begin
    s15_entry      <= s14_entry;
    s15_layer      <= s14_layer;
    s15_miss       <= s14_miss;
    s15_chi        <= s14_chi;
    s15_hit        <= s14_hit;
    s15_x_plus     <= sat16(40'(x_plus_sum >>> 15));
    s15_x_minus    <= sat16(40'(x_minus_sum >>> 15));
    s15_t_plus     <= sat16(40'(t_plus_sum >>> 15));
    s15_t_minus    <= sat16(40'(t_minus_sum >>> 15));
    s15_cxxu       <= sat16(40'(cxxu_sum >>> 15));
    s15_cxtu       <= sat16(40'(cxtu_sum >>> 15));
    s15_cttu       <= sat16(40'(cttu_sum >>> 15));
    s15_dchi_plus  <= dchi_plus_sum[30:11];
    s15_dchi_minus <= dchi_minus_sum[30:11];
    s15_xp         <= s14_xp;
    s15_cxxp       <= s14_cxxp;
    s15_cxtp       <= s14_cxtp;
    s15_t          <= s14_t;
    s15_cttp       <= s14_cttp;
    s15_gate       <= s14_gate;
  end

  // ====================================================================
  // Stage 15: gate and chi-square
  // ====================================================================

  logic [20:0] chi_plus_sum;
  logic [20:0] chi_minus_sum;
  logic [2:0]  miss_next;

  assign chi_plus_sum  = 21'(s15_chi) + 21'(s15_dchi_plus);
  assign chi_minus_sum = 21'(s15_chi) + 21'(s15_dchi_minus);
  assign miss_next     = s15_miss == 3'd7 ? 3'd7 : s15_miss + 3'd1;

  logic [4:0]         s16_entry;
  logic [4:0]         s16_layer_next;
  logic               s16_last;
  logic [2:0]         s16_miss;
  logic [2:0]         s16_miss_next;
  logic               s16_dead;
  logic [11:0]        s16_chi;
  logic [11:0]        s16_chi_plus;
  logic [11:0]        s16_chi_minus;
  logic               s16_pass_plus;
  logic               s16_pass_minus;
  logic               s16_plus_better;
  logic signed [15:0] s16_x_plus;
  logic signed [15:0] s16_x_minus;
  logic signed [15:0] s16_t_plus;
  logic signed [15:0] s16_t_minus;
  logic signed [15:0] s16_cxxu;
  logic signed [15:0] s16_cxtu;
  logic signed [15:0] s16_cttu;
  logic signed [15:0] s16_xp;
  logic signed [15:0] s16_cxxp;
  logic signed [15:0] s16_cxtp;
  logic signed [15:0] s16_t;
  logic signed [15:0] s16_cttp;

  always_ff @(posedge stage_clk[16]) begin
    s16_entry       <= s15_entry;
    s16_layer_next  <= s15_layer + 5'd1;
    s16_last        <= s15_layer == 5'd23;
    s16_miss        <= s15_miss;
    s16_miss_next   <= miss_next;
    s16_dead        <= miss_next > max_miss;
    s16_chi         <= s15_chi;
    s16_chi_plus    <= |chi_plus_sum[20:12] ? 12'hfff : chi_plus_sum[11:0];
    s16_chi_minus   <= |chi_minus_sum[20:12] ? 12'hfff : chi_minus_sum[11:0];
    s16_pass_plus   <= s15_hit && s15_dchi_plus <= 20'(s15_gate);
    s16_pass_minus  <= s15_hit && s15_dchi_minus <= 20'(s15_gate);
    s16_plus_better <= s15_dchi_plus <= s15_dchi_minus;
    s16_x_plus      <= s15_x_plus;
    s16_x_minus     <= s15_x_minus;
    s16_t_plus      <= s15_t_plus;
    s16_t_minus     <= s15_t_minus;
    s16_cxxu        <= s15_cxxu;
    s16_cxtu        <= s15_cxtu;
    s16_cttu        <= s15_cttu;
    s16_xp          <= s15_xp;
    s16_cxxp        <= s15_cxxp;
    s16_cxtp        <= s15_cxtp;
    s16_t           <= s15_t;
    s16_cttp        <= s15_cttp;
  end

  // ====================================================================
  // Stage 16: decision
  // ====================================================================

  logic [1:0]   live_state;
  logic [101:0] plus_record;
  logic [101:0] minus_record;
  logic [101:0] miss_record;
  logic         take_plus;
  logic         take_minus;
  logic         both_pass;

  assign live_state   = s16_last ? DONE : ACTIVE;
  assign plus_record  = {live_state, s16_miss, s16_layer_next, s16_chi_plus,
                         s16_cttu, s16_cxtu, s16_cxxu, s16_t_plus, s16_x_plus};
  assign minus_record = {live_state, s16_miss, s16_layer_next, s16_chi_minus,
                         s16_cttu, s16_cxtu, s16_cxxu, s16_t_minus, s16_x_minus};
  assign miss_record  = {s16_dead ? DEAD : live_state, s16_miss_next, s16_layer_next, s16_chi,
                         s16_cttp, s16_cxtp, s16_cxxp, s16_t, s16_xp};
  assign both_pass    = s16_pass_plus && s16_pass_minus;
  assign take_plus    = s16_pass_plus && (!s16_pass_minus || s16_plus_better);
  assign take_minus   = s16_pass_minus && !take_plus;

  logic         s17_fork;
  logic         s17_kill;
  logic [101:0] s17_fork_data;

  always_ff @(posedge stage_clk[17]) begin
    wr0_addr      <= s16_entry;
    s17_fork_data <= take_plus ? minus_record : plus_record;
    if (take_plus) begin
      wr0_data <= plus_record;
    end else if (take_minus) begin
      wr0_data <= minus_record;
    end else begin
      wr0_data <= miss_record;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr0_en   <= 1'b0;
      s17_fork <= 1'b0;
      s17_kill <= 1'b0;
    end else begin
      wr0_en   <= valid_q[16];
      s17_fork <= valid_q[16] && both_pass;
      s17_kill <= valid_q[16] && !s16_pass_plus && !s16_pass_minus && s16_dead;
    end
  end

  // ====================================================================
  // Stage 17: write-back and fork
  // ====================================================================

  assign fork_we       = s17_fork && free_any;
  assign fork_entry    = free_entry;
  assign fork_data     = s17_fork_data;
  assign cnt_fork_drop = s17_fork && !free_any;
  assign cnt_killed    = s17_kill;

  // ====================================================================
  // Assertions
  // ====================================================================

  // Assertions are held off until the first reset has acted, so that a
  // random or unknown start state does not fire them.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  // An entry still ACTIVE after its write-back issues again E cycles after
  // its previous issue.
  property reissue_after_e;
    @(posedge clk) disable iff (reset || !checks_on)
      $past(wr0_en && wr0_data[101:100] == ACTIVE, E - 17) |-> issue && slot_q == $past(wr0_addr, E - 17);
  endproperty

  assert property (reissue_after_e);

  // A fit starts only on an idle lane.
  assert property (@(posedge clk) disable iff (reset || !checks_on) fit_start |-> lane_idle);

endmodule
