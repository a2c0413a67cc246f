// ======================================================================
// hit_buffers.sv
// Ping-pong hit buffers, slot counts and straw directory
// ======================================================================

module hit_buffers (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // intake
  input  logic                  count_inc,
  input  logic                  count_buffer,
  input  logic [4:0]            count_layer,
  input  logic [1:0]            fill_open,
  input  logic [1:0]            fill_close,
  input  logic                  fill_write,
  input  logic                  fill_buffer,
  input  logic [7:0]            fill_addr,
  input  logic [31:0]           fill_data,
  output logic [23:0][3:0]      count_a,
  output logic [23:0][3:0]      count_b,
  output logic [1:0]            buffer_free,
  output logic [1:0]            buffer_full,

  // event control
  input  logic [1:0]            buffer_vote,
  input  logic [1:0]            buffer_scan,
  input  logic [1:0]            buffer_hold,
  input  logic [1:0]            buffer_fit,
  input  logic [1:0]            buffer_release,
  input  logic                  copy_start,
  output logic                  copy_done,

  // seeder
  input  logic                  vote_read,
  input  logic [7:0]            vote_addr,
  output logic [31:0]           vote_rdata,
  output logic [23:0][3:0]      vote_count,

  // lane
  input  logic                  lane_hb_re,
  input  logic [7:0]            lane_hb_addr,
  output logic [31:0]           lane_hb_rdata,
  output logic [23:0][7:0][5:0] dir_straw,
  output logic [23:0][3:0]      dir_count
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    FILLING  = 3'd1,
    FULL     = 3'd2,
    VOTING   = 3'd3,
    SCANNING = 3'd4,
    WAITING  = 3'd5,
    FITTING  = 3'd6
  } buffer_state_t;

  buffer_state_t        state [2];
  logic [1:0][23:0][3:0] count;

  // ====================================================================
  // Ownership
  // ====================================================================

  // Each buffer steps through intake, vote, peak scan, directory copy
  // and fit. A released buffer goes back to intake with its counts
  // cleared. The next event may start its vote while this one is still
  // scanned, so the scan has a state of its own and every port has one
  // owner at a time.
  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge clk) begin
      if (reset || buffer_release[b]) begin
        state[b] <= FREE;
      end else if (fill_open[b]) begin
        state[b] <= FILLING;
      end else if (fill_close[b]) begin
        state[b] <= FULL;
      end else if (buffer_vote[b]) begin
        state[b] <= VOTING;
      end else if (buffer_scan[b]) begin
        state[b] <= SCANNING;
      end else if (buffer_hold[b]) begin
        state[b] <= WAITING;
      end else if (buffer_fit[b]) begin
        state[b] <= FITTING;
      end
    end

    for (genvar l = 0; l < 24; l++) begin : g_count
      always_ff @(posedge clk) begin
        if (reset || buffer_release[b]) begin
          count[b][l] <= '0;
        end else if (count_inc && count_buffer == b[0] && count_layer == 5'(l)) begin
          count[b][l] <= count[b][l] + 4'd1;
        end
      end
    end
  end

  logic [1:0] own_fill;
  logic [1:0] own_vote;
  logic [1:0] own_copy;
  logic [1:0] own_lane;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      own_fill[b]    = state[b] == FILLING;
      own_vote[b]    = state[b] == VOTING;
      own_copy[b]    = state[b] == WAITING;
      own_lane[b]    = state[b] == FITTING;
      buffer_free[b] = state[b] == FREE;
      buffer_full[b] = state[b] == FULL;
    end
  end

  assign count_a = count[0];
  assign count_b = count[1];

  // ====================================================================
  // Buffer ports
  // ====================================================================

  logic             copy_read;
  logic [7:0]       copy_addr;
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][31:0] ram_rdata;

  // Every source is a flop, so only this mux lies before the SRAM pins.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_we[b]   = own_fill[b] && fill_write && fill_buffer == b[0];
      ram_ce[b]   = ram_we[b]
                    || (own_vote[b] && vote_read)
                    || (own_copy[b] && copy_read)
                    || (own_lane[b] && lane_hb_re);
      ram_addr[b] = ({8{own_fill[b]}} & fill_addr)
                    | ({8{own_vote[b]}} & vote_addr)
                    | ({8{own_copy[b]}} & copy_addr)
                    | ({8{own_lane[b]}} & lane_hb_addr);
    end
  end

  sram_hit_buffer u_hit_buffer_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (ram_we[0]),
    .addr    (ram_addr[0]),
    .wdata   (fill_data),
    .rdata   (ram_rdata[0])
  );

  sram_hit_buffer u_hit_buffer_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (ram_we[1]),
    .addr    (ram_addr[1]),
    .wdata   (fill_data),
    .rdata   (ram_rdata[1])
  );

  // read data and counts by owner
  logic [31:0]      copy_rdata;
  logic [23:0][3:0] copy_count;

  assign vote_rdata    = own_vote[1] ? ram_rdata[1] : ram_rdata[0];
  assign copy_rdata    = own_copy[1] ? ram_rdata[1] : ram_rdata[0];
  assign lane_hb_rdata = own_lane[1] ? ram_rdata[1] : ram_rdata[0];
  assign vote_count    = own_vote[1] ? count[1] : count[0];
  assign copy_count    = own_copy[1] ? count[1] : count[0];
  assign dir_count     = own_lane[1] ? count[1] : count[0];

  // ====================================================================
  // Directory copy
  // ====================================================================

  logic       copy_active;
  logic       walk_valid;
  logic [4:0] walk_layer;
  logic [2:0] walk_slot;
  logic       walk_step;

  assign walk_step = copy_active && walk_valid;

  slot_walker u_copy_walker (
    .clk     (clk),
    .reset   (reset),
    .count   (copy_count),
    .start   (copy_start),
    .advance (walk_step),
    .valid   (walk_valid),
    .layer   (walk_layer),
    .slot    (walk_slot)
  );

  // read, two cycles of latency, then the directory write
  logic       pending_valid;
  logic [7:0] pending_addr;
  logic       arrive_valid;
  logic [7:0] arrive_addr;
  logic       dir_write;
  logic [4:0] dir_layer;
  logic [2:0] dir_slot;
  logic [5:0] dir_value;
  logic       copy_busy;

  assign copy_busy = copy_read || pending_valid || arrive_valid || dir_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_active   <= 1'b0;
      copy_done     <= 1'b0;
      copy_read     <= 1'b0;
      pending_valid <= 1'b0;
      arrive_valid  <= 1'b0;
      dir_write     <= 1'b0;
    end else begin
      copy_done <= copy_active && !walk_valid && !copy_busy;
      if (copy_start) begin
        copy_active <= 1'b1;
      end else if (!walk_valid && !copy_busy) begin
        copy_active <= 1'b0;
      end
      copy_read     <= walk_step;
      pending_valid <= copy_read;
      arrive_valid  <= pending_valid;
      dir_write     <= arrive_valid;
    end
    copy_addr    <= {walk_layer, walk_slot};
    pending_addr <= copy_addr;
    arrive_addr  <= pending_addr;
    dir_layer    <= arrive_addr[7:3];
    dir_slot     <= arrive_addr[2:0];
    dir_value    <= copy_rdata[21:16];
  end

  // ====================================================================
  // Straw directory
  // ====================================================================

  // One clock gate for each slot keeps the 1,152 directory flops free of
  // enable muxes.
  for (genvar l = 0; l < 24; l++) begin : g_dir_layer
    for (genvar s = 0; s < 8; s++) begin : g_dir_slot
      logic       slot_clk;
      logic [5:0] slot_straw;

      clock_gate u_dir_gate (
        .clk         (clk),
        .enable      (dir_write && dir_layer == 5'(l) && dir_slot == 3'(s)),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_straw <= dir_value;
      end

      assign dir_straw[l][s] = slot_straw;
    end
  end

endmodule
