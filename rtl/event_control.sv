// ======================================================================
// event_control.sv
// Event sequencing from vote to buffer release
// ======================================================================

module event_control (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // configuration
  input  logic [15:0]  c0xx,
  input  logic [15:0]  c0tt,

  // hit buffers
  input  logic [1:0]   buffer_free,
  input  logic [1:0]   buffer_full,
  output logic [1:0]   buffer_vote,
  output logic [1:0]   buffer_scan,
  output logic [1:0]   buffer_hold,
  output logic [1:0]   buffer_fit,
  output logic [1:0]   buffer_release,
  output logic         copy_start,
  input  logic         copy_done,

  // seeder
  output logic         vote_start,
  input  logic         vote_done,
  input  logic         seeder_idle,

  // peak finder
  output logic         scan_start,
  input  logic         banks_free,
  input  logic         scan_done,
  input  logic         finder_idle,
  input  logic [4:0]   seed_count,
  output logic [3:0]   seed_index,
  input  logic [4:0]   seed_angle,
  input  logic [3:0]   seed_bin,

  // candidate file write port 1
  output logic         seed_we,
  output logic [4:0]   seed_entry,
  output logic [101:0] seed_data,
  output logic         file_clear,

  // lane and track output
  output logic         fit_start,
  output logic [7:0]   fit_event,
  output logic         fit_buffer,
  input  logic         fit_done,
  output logic         readout_start,
  input  logic         readout_done,

  // status
  input  logic         intake_idle,
  output logic         front_idle,
  output logic         vote_active,
  output logic         fit_active
);

  typedef enum logic [1:0] {
    VOTE_IDLE,
    VOTE_ARM,
    VOTE_RUN,
    VOTE_DONE
  } vote_state_t;

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_BANKS,
    SCAN_FINISH
  } scan_state_t;

  typedef enum logic [2:0] {
    SEED_IDLE,
    SEED_COPY,
    SEED_READY,
    SEED_LOAD,
    SEED_FIRE
  } seed_state_t;

  typedef enum logic [1:0] {
    FIT_IDLE,
    FIT_RUN,
    FIT_READ
  } fit_state_t;

  localparam logic [1:0] ACTIVE = 2'd1;

  vote_state_t vote_state;
  scan_state_t scan_state;
  seed_state_t seed_state;
  fit_state_t  fit_state;
  logic        queue_pending;

  // ====================================================================
  // Vote
  // ====================================================================

  // Events are voted in order, so event k uses buffer k mod 2. The buffer
  // is marked a cycle or more before the seeder starts, so that the
  // seeder sees its counts. The seeder starts in the cycle in which the
  // peak scan of the previous event reads its last bank word.
  logic vote_buffer;
  logic scan_go;

  assign scan_go = (vote_state == VOTE_DONE || (vote_state == VOTE_RUN && vote_done))
                   && scan_state == SCAN_IDLE && !queue_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      vote_state  <= VOTE_IDLE;
      vote_buffer <= 1'b0;
      buffer_vote <= '0;
      buffer_scan <= '0;
      vote_start  <= 1'b0;
    end else begin
      buffer_vote <= '0;
      buffer_scan <= '0;
      vote_start  <= 1'b0;
      case (vote_state)
        VOTE_IDLE: begin
          if (buffer_full[vote_buffer]) begin
            buffer_vote[vote_buffer] <= 1'b1;
            vote_state               <= VOTE_ARM;
          end
        end
        VOTE_ARM: begin
          if ((scan_state != SCAN_BANKS || banks_free) && seeder_idle) begin
            vote_start <= 1'b1;
            vote_state <= VOTE_RUN;
          end
        end
        VOTE_RUN: begin
          if (vote_done) begin
            buffer_scan[vote_buffer] <= 1'b1;
            vote_state               <= VOTE_DONE;
          end
          if (scan_go) begin
            vote_buffer <= !vote_buffer;
            vote_state  <= VOTE_IDLE;
          end
        end
        default: begin
          if (scan_go) begin
            vote_buffer <= !vote_buffer;
            vote_state  <= VOTE_IDLE;
          end
        end
      endcase
    end
  end

  // ====================================================================
  // Peak scan
  // ====================================================================

  // The next vote may start once the banks are read, while the last
  // peaks still move into the seed queue. A scan waits for the seed queue
  // of the previous event to be loaded.
  logic [7:0] scan_event;
  logic [7:0] queue_event;
  logic [4:0] queue_count;
  logic [1:0] release_scan;
  logic [1:0] release_fit;
  logic       finish_clk;

  // The event numbers and the seed queue load only at the end of a scan
  clock_gate u_gate_finish (
    .clk         (clk),
    .enable      (scan_state == SCAN_FINISH || reset),
    .test_enable (scan_en),
    .gclk        (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    if (reset) begin
      scan_event <= '0;
    end else if (scan_state == SCAN_FINISH && scan_done) begin
      scan_event <= scan_event + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_state    <= SCAN_IDLE;
      scan_start    <= 1'b0;
      buffer_hold   <= '0;
      release_scan  <= '0;
    end else begin
      scan_start   <= 1'b0;
      buffer_hold  <= '0;
      release_scan <= '0;
      case (scan_state)
        SCAN_IDLE: begin
          if (scan_go) begin
            scan_start <= 1'b1;
            scan_state <= SCAN_BANKS;
          end
        end
        SCAN_BANKS: begin
          if (banks_free) begin
            scan_state <= SCAN_FINISH;
          end
        end
        default: begin
          if (scan_done) begin
            if (seed_count == '0) begin
              release_scan[scan_event[0]] <= 1'b1;
            end else begin
              buffer_hold[scan_event[0]] <= 1'b1;
            end
            scan_state <= SCAN_IDLE;
          end
        end
      endcase
    end
  end

  // ====================================================================
  // Directory copy and seed load
  // ====================================================================

  // The directory copy waits for the end of the previous fit, which is
  // the lane's last directory lookup. The seeds wait for the previous
  // read-out and file clear.
  logic [3:0] load_index;
  logic [15:0] seed_tan;

  angle_table u_angle_table (
    .angle (seed_angle),
    .tan   (seed_tan),
    .sec   ()
  );

  assign seed_index = load_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      seed_state    <= SEED_IDLE;
      queue_pending <= 1'b0;
      copy_start    <= 1'b0;
      buffer_fit    <= '0;
      seed_we       <= 1'b0;
      fit_start     <= 1'b0;
    end else begin
      copy_start <= 1'b0;
      buffer_fit <= '0;
      seed_we    <= 1'b0;
      fit_start  <= 1'b0;
      if (scan_state == SCAN_FINISH && scan_done && seed_count != '0) begin
        queue_pending <= 1'b1;
      end
      case (seed_state)
        SEED_IDLE: begin
          if (queue_pending && fit_state != FIT_RUN) begin
            copy_start <= 1'b1;
            seed_state <= SEED_COPY;
          end
        end
        SEED_COPY: begin
          if (copy_done) begin
            seed_state <= SEED_READY;
          end
        end
        SEED_READY: begin
          if (fit_state == FIT_IDLE) begin
            buffer_fit[queue_event[0]] <= 1'b1;
            seed_state                 <= SEED_LOAD;
          end
        end
        SEED_LOAD: begin
          seed_we <= 1'b1;
          if (5'(load_index) + 5'd1 == queue_count) begin
            seed_state <= SEED_FIRE;
          end
        end
        default: begin
          fit_start     <= 1'b1;
          queue_pending <= 1'b0;
          seed_state    <= SEED_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge finish_clk) begin
    if (scan_state == SCAN_FINISH && scan_done) begin
      queue_event <= scan_event;
      queue_count <= seed_count;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_state != SEED_LOAD) begin
      load_index <= '0;
    end else begin
      load_index <= load_index + 4'd1;
    end
  end

  // The file takes a seed only with seed_we, which is set by the same
  // edges, so the seed word holds between loads.
  logic seed_clk;

  clock_gate u_gate_seed (
    .clk         (clk),
    .enable      (seed_state == SEED_LOAD || reset),
    .test_enable (scan_en),
    .gclk        (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_entry <= 5'(load_index);
    seed_data  <= {ACTIVE, 3'd0, 5'd0, 12'd0,
                   c0tt[15] ? 16'h7fff : c0tt,
                   16'd0,
                   c0xx[15] ? 16'h7fff : c0xx,
                   seed_tan,
                   2'd0, seed_bin, 10'h200};
  end

  // ====================================================================
  // Fit and read-out
  // ====================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_state     <= FIT_IDLE;
      readout_start <= 1'b0;
      file_clear    <= 1'b0;
      release_fit   <= '0;
    end else begin
      readout_start <= 1'b0;
      file_clear    <= 1'b0;
      release_fit   <= '0;
      case (fit_state)
        FIT_IDLE: begin
          if (seed_state == SEED_FIRE) begin
            fit_state <= FIT_RUN;
          end
        end
        FIT_RUN: begin
          if (fit_done) begin
            readout_start <= 1'b1;
            fit_state     <= FIT_READ;
          end
        end
        default: begin
          if (readout_done) begin
            file_clear              <= 1'b1;
            release_fit[fit_buffer] <= 1'b1;
            fit_state               <= FIT_IDLE;
          end
        end
      endcase
    end
  end

  logic fire_clk;

  clock_gate u_gate_fire (
    .clk         (clk),
    .enable      (seed_state == SEED_FIRE || reset),
    .test_enable (scan_en),
    .gclk        (fire_clk)
  );

  always_ff @(posedge fire_clk) begin
    if (reset) begin
      fit_event <= '0;
    end else if (seed_state == SEED_FIRE) begin
      fit_event <= queue_event;
    end
  end

  assign fit_buffer     = fit_event[0];
  assign buffer_release = release_scan | release_fit;

  // ====================================================================
  // Status
  // ====================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      front_idle  <= 1'b1;
      vote_active <= 1'b0;
      fit_active  <= 1'b0;
    end else begin
      front_idle  <= intake_idle && buffer_free == 2'b11
                     && vote_state == VOTE_IDLE && scan_state == SCAN_IDLE
                     && seed_state == SEED_IDLE && !queue_pending && fit_state == FIT_IDLE
                     && seeder_idle && finder_idle;
      vote_active <= vote_state == VOTE_RUN;
      fit_active  <= fit_state == FIT_RUN;
    end
  end

endmodule
