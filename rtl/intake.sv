// ======================================================================
// intake.sv
// Hit word intake and drift radius lookup
// ======================================================================

module intake (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // hit stream
  input  logic             hit_valid,
  input  logic [31:0]      hit_data,
  output logic             hit_ready,

  // configuration
  input  logic             run,
  input  logic [23:0][1:0] layer_group,
  input  logic             radius_cfg_we,
  input  logic             radius_cfg_re,
  input  logic [7:0]       radius_cfg_addr,
  input  logic [63:0]      radius_cfg_wdata,
  output logic [63:0]      radius_cfg_rdata,

  // hit buffers
  input  logic [1:0]       buffer_free,
  input  logic [23:0][3:0] count_a,
  input  logic [23:0][3:0] count_b,
  output logic             count_inc,
  output logic             count_buffer,
  output logic [4:0]       count_layer,
  output logic [1:0]       fill_open,
  output logic [1:0]       fill_close,
  output logic             fill_write,
  output logic             fill_buffer,
  output logic [7:0]       fill_addr,
  output logic [31:0]      fill_data,

  // status
  output logic             cnt_event,
  output logic             cnt_hit,
  output logic             cnt_layer_full,
  output logic             cnt_bad_layer,
  output logic             intake_idle
);

  // ====================================================================
  // Acceptance
  // ====================================================================

  logic       ready_q;
  logic       in_event_q;
  logic       target_q;
  logic       accept;
  logic       in_event_next;
  logic       target_next;
  logic [1:0] free_now;
  logic       ready_next;

  // ready_q clears only at the end of the first reset cycle
  assign hit_ready = ready_q && !reset;
  assign accept    = hit_valid && hit_ready;

  // A buffer opened by the word in stage 1 still reads as free this
  // cycle, so it is masked here to keep a one-word event from letting the
  // next event into the same buffer.
  always_comb begin
    in_event_next = in_event_q;
    target_next   = target_q;
    if (accept) begin
      in_event_next = !hit_data[31];
      target_next   = target_q ^ hit_data[31];
    end
    free_now   = buffer_free & ~fill_open;
    ready_next = in_event_next || (run && free_now[target_next]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q    <= 1'b0;
      in_event_q <= 1'b0;
      target_q   <= 1'b0;
    end else begin
      ready_q    <= ready_next;
      in_event_q <= in_event_next;
      target_q   <= target_next;
    end
  end

  // ====================================================================
  // Stage 1: captured word
  // ====================================================================

  logic       s1_valid;
  logic       s1_first;
  logic       s1_buffer;
  logic       s1_eoe;
  logic [4:0] s1_layer;
  logic [5:0] s1_straw;
  logic [7:0] s1_drift;
  logic       s2_valid;
  logic       s2_store;
  logic       s2_eoe;
  logic       s2_buffer;
  logic [7:0] s2_addr;
  logic [5:0] s2_straw;
  logic [1:0] s2_group;
  logic [7:0] s2_drift;
  logic       s1_clk;

  // accept decodes hit_valid, a port, so the gate takes ready_q alone
  clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (ready_q || reset),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge s1_clk) begin
    if (accept) begin
      s1_first  <= !in_event_q;
      s1_buffer <= target_q;
      s1_eoe    <= hit_data[31];
      s1_layer  <= hit_data[28:24];
      s1_straw  <= hit_data[21:16];
      s1_drift  <= hit_data[7:0];
    end
  end

  // layer checks and slot
  logic       bad_layer;
  logic [3:0] stored_count;
  logic       same_layer;
  logic [3:0] slot_count;
  logic [1:0] group;
  logic       layer_full;
  logic       store;

  always_comb begin
    stored_count = '0;
    group        = '0;
    for (int l = 0; l < 24; l++) begin
      if (s1_layer == 5'(l)) begin
        stored_count = s1_buffer ? count_b[l] : count_a[l];
        group        = layer_group[l];
      end
    end
  end

  // The count of the word in stage 2 is still being incremented, so it
  // is added here.
  assign same_layer = s2_store && s2_buffer == s1_buffer && s2_addr[7:3] == s1_layer;
  assign slot_count = stored_count + 4'(same_layer);
  assign bad_layer  = s1_layer[4] && s1_layer[3];
  assign layer_full = slot_count[3];
  assign store      = s1_valid && !bad_layer && !layer_full;

  assign fill_open[0] = s1_valid && s1_first && !s1_buffer;
  assign fill_open[1] = s1_valid && s1_first && s1_buffer;

  // ====================================================================
  // Stage 2: radius table read
  // ====================================================================

  // slot count update
  assign count_inc    = s2_store;
  assign count_buffer = s2_buffer;
  assign count_layer  = s2_addr[7:3];

  // From stage 2 on, the data of each stage loads with the valid flag of
  // the stage before it and holds through bubbles. Every use of a stage's
  // data is qualified by its own valid or store flag.
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;

  clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid || reset),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_valid || reset),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (s3_valid || reset),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (s4_valid || reset),
    .test_enable (scan_en),
    .gclk        (s5_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid       <= 1'b0;
      s2_store       <= 1'b0;
      cnt_event      <= 1'b0;
      cnt_hit        <= 1'b0;
      cnt_layer_full <= 1'b0;
      cnt_bad_layer  <= 1'b0;
    end else begin
      s2_valid       <= s1_valid;
      s2_store       <= store;
      cnt_event      <= s1_valid && s1_eoe;
      cnt_hit        <= store;
      cnt_layer_full <= s1_valid && !bad_layer && layer_full;
      cnt_bad_layer  <= s1_valid && bad_layer;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_eoe    <= s1_eoe;
    s2_buffer <= s1_buffer;
    s2_addr   <= {s1_layer, slot_count[2:0]};
    s2_straw  <= s1_straw;
    s2_group  <= group;
    s2_drift  <= s1_drift;
  end

  // The configuration path reaches the table only while intake is idle,
  // so the port mux is steered by the lookup alone.
  logic        table_ce;
  logic [7:0]  table_addr;
  logic [63:0] table_rdata;

  assign table_ce   = s2_store || radius_cfg_we || radius_cfg_re;
  assign table_addr = s2_store ? s2_drift : radius_cfg_addr;

  sram_radius_table u_radius_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (radius_cfg_we),
    .addr    (table_addr),
    .wdata   (radius_cfg_wdata),
    .rdata   (table_rdata)
  );

  assign radius_cfg_rdata = table_rdata;

  // ====================================================================
  // Stages 3 and 4: table latency
  // ====================================================================

  logic       s3_valid;
  logic       s3_store;
  logic       s3_eoe;
  logic       s3_buffer;
  logic [7:0] s3_addr;
  logic [5:0] s3_straw;
  logic [1:0] s3_group;
  logic       s4_valid;
  logic       s4_store;
  logic       s4_eoe;
  logic       s4_buffer;
  logic [7:0] s4_addr;
  logic [5:0] s4_straw;
  logic [1:0] s4_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_store <= 1'b0;
      s4_valid <= 1'b0;
      s4_store <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_store <= s2_store;
      s4_valid <= s3_valid;
      s4_store <= s3_store;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_eoe    <= s2_eoe;
    s3_buffer <= s2_buffer;
    s3_addr   <= s2_addr;
    s3_straw  <= s2_straw;
    s3_group  <= s2_group;
  end

  always_ff @(posedge s4_clk) begin
    s4_eoe    <= s3_eoe;
    s4_buffer <= s3_buffer;
    s4_addr   <= s3_addr;
    s4_straw  <= s3_straw;
    s4_group  <= s3_group;
  end

  // ====================================================================
  // Stage 5: hit buffer write and event close
  // ====================================================================

  logic [15:0] radius;

  assign radius = table_rdata[16*s4_group +: 16];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_write <= 1'b0;
      fill_close <= '0;
    end else begin
      fill_write    <= s4_store;
      fill_close[0] <= s4_valid && s4_eoe && !s4_buffer;
      fill_close[1] <= s4_valid && s4_eoe && s4_buffer;
    end
  end

  always_ff @(posedge s5_clk) begin
    fill_buffer <= s4_buffer;
    fill_addr   <= s4_addr;
    fill_data   <= {10'd0, s4_straw, radius};
  end

  assign intake_idle = !(in_event_q || s1_valid || s2_valid || s3_valid || s4_valid
                         || fill_write || fill_close != 2'b00);

endmodule
