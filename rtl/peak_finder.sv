// ======================================================================
// peak_finder.sv
// Hough peak scan, region trackers and seed queue
// ======================================================================

module peak_finder (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // configuration
  input  logic [3:0]  thresh,

  // control
  input  logic        scan_start,
  output logic        banks_free,
  output logic        scan_done,
  output logic        finder_idle,

  // banks
  output logic        scan_read,
  output logic [3:0]  scan_addr,
  input  logic [63:0] bank0_rdata,
  input  logic [63:0] bank1_rdata,
  input  logic [15:0] touched0,
  input  logic [15:0] touched1,

  // seed queue
  output logic [4:0]  seed_count,
  input  logic [3:0]  seed_index,
  output logic [4:0]  seed_angle,
  output logic [3:0]  seed_bin,

  // status
  output logic        cnt_peak_drop
);

  // ====================================================================
  // Neighbour rules
  // ====================================================================

  // Between an earlier row and the next one: bit j of each part compares
  // bin j of the earlier row with bin j (same), j+1 (right) and j-1
  // (left) of the later row.
  typedef struct packed {
    logic [15:0] left;
    logic [15:0] right;
    logic [15:0] same;
  } row_compare_t;

  function automatic row_compare_t compare_rows(input logic [63:0] earlier, input logic [63:0] later);
    row_compare_t result;
    result = '0;
    for (int j = 0; j < 16; j++) begin
      result.same[j] = earlier[4*j +: 4] >= later[4*j +: 4];
      if (j < 15) begin
        result.right[j] = earlier[4*j +: 4] >= later[4*(j+1) +: 4];
      end
      if (j > 0) begin
        result.left[j] = earlier[4*j +: 4] >= later[4*(j-1) +: 4];
      end
    end
    return result;
  endfunction

  // earlier-row bins not below any neighbour in the later row
  function automatic logic [15:0] above_later(input row_compare_t compare);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) begin
      result[j] = compare.same[j]
                  && (j == 15 || compare.right[j])
                  && (j == 0 || compare.left[j]);
    end
    return result;
  endfunction

  // later-row bins above every neighbour in the earlier row
  function automatic logic [15:0] above_earlier(input row_compare_t compare);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) begin
      result[j] = !compare.same[j]
                  && (j == 0 || !compare.right[j-1])
                  && (j == 15 || !compare.left[j+1]);
    end
    return result;
  endfunction

  // bit j: bin j is not below bin j+1
  function automatic logic [14:0] compare_within(input logic [63:0] row);
    logic [14:0] result;
    for (int j = 0; j < 15; j++) begin
      result[j] = row[4*j +: 4] >= row[4*(j+1) +: 4];
    end
    return result;
  endfunction

  // above the left neighbour and not below the right one
  function automatic logic [15:0] within_row(input logic [14:0] order);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) begin
      result[j] = (j == 0 || !order[j-1]) && (j == 15 || order[j]);
    end
    return result;
  endfunction

  function automatic logic [15:0] over_thresh(input logic [63:0] row, input logic [3:0] level);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) begin
      result[j] = row[4*j +: 4] >= level;
    end
    return result;
  endfunction

  // ====================================================================
  // Bank reads
  // ====================================================================

  // Step i reads word i of both banks (rows 2i and 2i+1) and lands three
  // cycles after its issue. Steps are issued every second cycle, so that
  // the word stays on the bank outputs for the landing cycle and the one
  // after it. Step 16 reads nothing and decides row 31.
  logic       active;
  logic [4:0] step;
  logic       issue;
  logic       issue_valid;
  logic [4:0] issue_step;
  logic       mid_valid;
  logic [4:0] mid_step;
  logic       land_valid;
  logic       land_second;
  logic [4:0] land_step;
  logic       land_touched0;
  logic       land_touched1;

  assign issue = scan_start || (active && step != 5'd17 && !issue_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      step        <= '0;
      issue_valid <= 1'b0;
      scan_read   <= 1'b0;
      mid_valid   <= 1'b0;
      land_valid  <= 1'b0;
      land_second <= 1'b0;
    end else begin
      if (scan_start) begin
        step <= 5'd1;
      end else if (issue) begin
        step <= step + 5'd1;
      end
      issue_valid <= issue;
      scan_read   <= scan_start || (issue && !step[4]);
      mid_valid   <= issue_valid;
      land_valid  <= mid_valid;
      land_second <= land_valid;
    end
    scan_addr  <= scan_start ? 4'd0 : step[3:0];
    issue_step <= scan_start ? 5'd0 : step;
    mid_step   <= issue_step;
  end

  // Steps land and rows are decided only while the scan is active, so the
  // registers of those steps share one gate.
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (reset || active),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (mid_valid) begin
      land_step     <= mid_step;
      land_touched0 <= touched0[mid_step[3:0]];
      land_touched1 <= touched1[mid_step[3:0]];
    end
  end

  // ====================================================================
  // Row decisions
  // ====================================================================

  logic               first_step;
  logic               last_step;
  logic [63:0]        even_row;
  logic [63:0]        odd_row;
  row_compare_t       upper_lower;
  row_compare_t       lower_next;
  logic [15:0]        upper_peaks;
  logic [15:0]        lower_peaks;
  logic [31:0]        step_peaks;

  // held from the previous step: row 2i-1, its rules against row 2i-2
  logic [63:0]        held_row;
  row_compare_t       held_above;
  logic [14:0]        held_within;
  logic [15:0]        held_thresh;

  assign first_step = land_step == 5'd0;
  assign last_step  = land_step[4];
  assign even_row   = land_touched0 ? bank0_rdata : '0;
  assign odd_row    = land_touched1 ? bank1_rdata : '0;

  assign upper_lower = compare_rows(held_row, even_row);
  assign lower_next  = compare_rows(even_row, odd_row);

  always_comb begin
    upper_peaks = held_thresh
                  & within_row(held_within)
                  & above_earlier(held_above)
                  & (last_step ? 16'hffff : above_later(upper_lower));
    lower_peaks = over_thresh(even_row, thresh)
                  & within_row(compare_within(even_row))
                  & (first_step ? 16'hffff : above_earlier(upper_lower))
                  & above_later(lower_next);
    step_peaks  = {last_step ? 16'd0 : lower_peaks, first_step ? 16'd0 : upper_peaks};
  end

  // The held row is row 2i-1 in the landing cycle of step i, row 2i in the
  // cycle after it, and row 2i+1 from then on, so that the run links below
  // always compare it with a row of the word on the bank outputs.
  always_ff @(posedge row_clk) begin
    if (land_valid && !last_step) begin
      held_above  <= lower_next;
      held_within <= compare_within(odd_row);
      held_thresh <= over_thresh(odd_row, thresh);
    end
    if (land_valid && !last_step) begin
      held_row <= even_row;
    end else if (land_second && !last_step) begin
      held_row <= odd_row;
    end
  end

  // ====================================================================
  // Run links
  // ====================================================================

  // Value at the last stop at or before each bin. The search runs within
  // groups of four bins and then across the groups, to keep it short.
  function automatic logic [15:0][4:0] last_stop(input logic [15:0] stop, input logic [15:0][4:0] value);
    logic [15:0]      local_stop;
    logic [15:0][4:0] local_value;
    logic [15:0][4:0] result;
    for (int k = 0; k < 16; k++) begin
      if (stop[k] || k % 4 == 0) begin
        local_stop[k]  = stop[k];
        local_value[k] = value[k];
      end else begin
        local_stop[k]  = local_stop[k-1];
        local_value[k] = local_value[k-1];
      end
    end
    for (int k = 0; k < 16; k++) begin
      result[k] = (local_stop[k] || k < 4) ? local_value[k] : result[4*(k/4) - 1];
    end
    return result;
  endfunction

  // For each bin q of an earlier row, taken as the first bin of a run of
  // count c, the first bin of the later-row run that holds the lowest bin
  // of count c next to that run. Inside the run only bins of the same
  // index can match, and the diagonals count only at the run's two ends.
  typedef struct packed {
    logic [15:0]      found;
    logic [15:0][3:0] start;
  } follow_t;

  function automatic follow_t follow_runs(input logic [63:0] earlier, input logic [63:0] later);
    follow_t          result;
    logic [15:0]      same;
    logic [15:0]      left;
    logic [15:0]      right;
    logic [14:0]      earlier_link;
    logic [14:0]      later_link;
    logic [15:0]      run_first;
    logic [15:0][4:0] bin_index;
    logic [15:0][4:0] later_start;
    logic [15:0]      match_stop;
    logic [15:0][4:0] match_value;
    logic [15:0][4:0] match;
    for (int q = 0; q < 16; q++) begin
      same[q]  = earlier[4*q +: 4] == later[4*q +: 4];
      left[q]  = q > 0 && earlier[4*q +: 4] == later[4*(q-1) +: 4];
      right[q] = q < 15 && earlier[4*q +: 4] == later[4*(q+1) +: 4];
    end
    for (int k = 0; k < 15; k++) begin
      earlier_link[k] = earlier[4*k +: 4] == earlier[4*(k+1) +: 4];
      later_link[k]   = later[4*k +: 4] == later[4*(k+1) +: 4];
    end

    // first bin of each later-row run
    for (int k = 0; k < 16; k++) begin
      run_first[k] = k == 0 || !later_link[k-1];
      bin_index[k] = 5'(k);
    end
    later_start = last_stop(run_first, bin_index);

    // First same-index match at or after q within the earlier run, or the
    // diagonal past its end. The search runs from bin 15 down.
    for (int q = 0; q < 16; q++) begin
      match_stop[15-q]  = same[q] || q == 15 || !earlier_link[q];
      match_value[15-q] = same[q] ? {1'b1, 4'(q)} : {right[q], 4'(q + 1)};
    end
    match = last_stop(match_stop, match_value);

    for (int q = 0; q < 16; q++) begin
      result.found[q] = left[q] || match[15-q][4];
      result.start[q] = left[q] ? later_start[q > 0 ? q - 1 : 0][3:0] : match[15-q][3:0];
    end
    return result;
  endfunction

  // tracker clock, open during the scan
  logic track_clk;

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (reset || scan_start || active),
    .test_enable (scan_en),
    .gclk        (track_clk)
  );

  // The landing cycle of step i links rows 2i-1 and 2i, the cycle after it
  // rows 2i and 2i+1. Nothing follows row 31.
  logic [63:0] later_row;
  follow_t     follow_now;
  follow_t     next_run;
  logic [15:0] start_peaks;
  logic [15:0] waiting_peaks;

  assign later_row  = land_second ? odd_row : even_row;
  assign follow_now = follow_runs(held_row, later_row);

  always_ff @(posedge track_clk) begin
    if (land_valid || land_second) begin
      next_run.found <= last_step ? 16'd0 : follow_now.found;
      next_run.start <= follow_now.start;
    end
    if (reset || scan_start) begin
      start_peaks   <= '0;
      waiting_peaks <= '0;
    end else if (land_valid) begin
      start_peaks   <= step_peaks[15:0];
      waiting_peaks <= step_peaks[31:16];
    end else if (land_second) begin
      start_peaks   <= waiting_peaks;
    end
  end

  // ====================================================================
  // Region trackers
  // ====================================================================

  // Tracker t follows the region of seeded peak t one row a cycle. A move
  // into row r takes the links of rows r-1 and r and starts the trackers
  // of the peaks of row r-1. Moves into row 2i come in the cycle after the
  // landing of step i, and moves into row 2i+1 with the landing of step i+1.
  // Two peaks of one row never share a run, and a tracker that starts on
  // an earlier tracker's run moves with it from then on, or both stop, so
  // runs are compared only between trackers that held them before the move.
  logic                   move;
  logic [5:0]             row_base;
  logic [4:0]             start_row;
  logic [7:0]             start_pairs;
  logic [7:0][4:0]        target;
  logic [4:0]             start_total;
  logic [4:0]             placed;
  logic [15:0]            starting;
  logic [15:0][15:0]      start_bins;
  logic [15:0][3:0]       start_bin;
  logic [15:0][15:0]      held;
  logic [15:0][15:0]      current;
  logic [15:0]            found;
  logic [15:0][3:0]       found_start;
  logic [15:0]            meets;

  // tracker state
  logic [4:0]             allocated;
  logic [15:0]            alive;
  logic [15:0][3:0]       follow;
  logic [15:0]            joined;

  assign move        = land_valid || land_second;
  assign row_base    = {land_step, 1'b0} - (land_second ? 6'd1 : 6'd2);
  assign start_row   = row_base[4:0];

  // Neighbouring bins are never both peaks, so each pair of bins holds at
  // most one, and the pairs before it give its rank in the row.
  always_comb begin
    start_total = '0;
    for (int m = 0; m < 8; m++) begin
      start_pairs[m] = start_peaks[2*m] || start_peaks[2*m+1];
      target[m]      = allocated + start_total;
      start_total    = start_total + 5'(start_pairs[m]);
    end
    placed = allocated + start_total;
  end

  always_comb begin
    logic [15:0] through;
    through = '0;
    for (int t = 0; t < 16; t++) begin
      start_bins[t] = '0;
      for (int m = 0; m < 8; m++) begin
        if (target[m] == 5'(t)) begin
          start_bins[t][2*m +: 2] = start_peaks[2*m +: 2];
        end
      end
      starting[t]  = start_bins[t] != '0;
      start_bin[t] = '0;
      for (int j = 0; j < 16; j++) begin
        if (start_bins[t][j]) begin
          start_bin[t] = start_bin[t] | 4'(j);
        end
      end

      // current run, then its run in the next row
      held[t]        = alive[t] ? 16'd1 << follow[t] : 16'd0;
      current[t]     = start_bins[t] | held[t];
      found[t]       = (current[t] & next_run.found) != '0;
      found_start[t] = '0;
      for (int j = 0; j < 16; j++) begin
        if (current[t][j]) begin
          found_start[t] = found_start[t] | next_run.start[j];
        end
      end

      // same run as an earlier tracker
      meets[t] = (held[t] & through) != '0;
      through  = through | held[t];
    end
  end

  always_ff @(posedge track_clk) begin
    if (reset || scan_start) begin
      allocated <= '0;
      alive     <= '0;
      joined    <= '0;
    end else if (move) begin
      allocated <= placed > 5'd16 ? 5'd16 : placed;
      alive     <= found;
      joined    <= joined | meets;
    end
    for (int t = 0; t < 16; t++) begin
      if (move && found[t]) begin
        follow[t] <= found_start[t];
      end
    end
  end

  // ====================================================================
  // Seed queue
  // ====================================================================

  // Each seeded peak writes its own entry when its tracker starts. A lead
  // peak's entry is replaced by its seed in the cycle after its region
  // ends, which is final then, as no later region can meet it. Its first
  // row and bin are those of the entry. A region of one row keeps the
  // peak's place.
  logic [15:0][8:0] queue;
  logic [15:0]      ending;
  logic [4:0]       ending_row;
  logic [15:0][8:0] centre;

  // The entries move after the last tracker move, when the tracker clock
  // may already be off, so the region ends are kept on the free clock.
  always_ff @(posedge clk) begin
    if (reset || scan_start) begin
      ending <= '0;
    end else begin
      ending <= move ? alive & ~found : '0;
    end
  end

  always_ff @(posedge row_clk) begin
    if (move) begin
      ending_row <= start_row;
    end
  end

  always_comb begin
    logic [5:0] row_sum;
    logic [4:0] bin_sum;
    for (int t = 0; t < 16; t++) begin
      row_sum   = 6'(queue[t][8:4]) + 6'(ending_row);
      bin_sum   = 5'(queue[t][3:0]) + 5'(follow[t]) + 5'd1;
      centre[t] = {row_sum[5:1], bin_sum[4:1]};
    end
  end

  // The entries load on moves, during the scan, and on region ends, which
  // are set only in the cycle after a move: while the scan is active or in
  // the cycle of scan_done.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (reset || active || scan_done),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int t = 0; t < 16; t++) begin
      if (move && starting[t]) begin
        queue[t] <= {start_row, start_bin[t]};
      end else if (ending[t] && !joined[t]) begin
        queue[t] <= centre[t];
      end
    end
  end

  assign seed_count = allocated;
  assign seed_angle = queue[seed_index][8:4];
  assign seed_bin   = queue[seed_index][3:0];

  // ====================================================================
  // Dropped peaks
  // ====================================================================

  logic [3:0] drop_add;
  logic [7:0] drop_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_add     <= '0;
      drop_pending <= '0;
    end else begin
      drop_add     <= (move && placed > 5'd16) ? 4'(placed - 5'd16) : 4'd0;
      drop_pending <= drop_pending + 8'(drop_add) - 8'(drop_pending != '0);
    end
  end

  assign cnt_peak_drop = drop_pending != '0;

  // ====================================================================
  // Scan control
  // ====================================================================

  // The last move, past row 31, comes in the cycle after step 16 lands,
  // and the scan is done in the cycle after that.
  always_ff @(posedge clk) begin
    if (reset) begin
      active    <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scan_done <= land_second && last_step;
      if (scan_start) begin
        active <= 1'b1;
      end else if (land_second && last_step) begin
        active <= 1'b0;
      end
    end
  end

  assign banks_free  = land_valid && land_step == 5'd15;
  assign finder_idle = !active && drop_add == '0 && drop_pending == '0;

endmodule
