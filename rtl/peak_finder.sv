// ======================================================================
// peak_finder.sv
// Hough peak scan and seed queue
// ======================================================================

module peak_finder (
  input  logic        clk,
  input  logic        reset,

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

  // Step i reads word i of both banks (rows 2i and 2i+1) and decides rows
  // 2i-1 and 2i. Step 16 reads nothing and decides row 31. Step 0 is
  // issued with the start, when the FIFO is empty. A later step is issued
  // only when the peak FIFO has room for it and every step still in
  // flight, counting the entry that leaves this cycle.
  localparam int DEPTH = 4;

  logic       active;
  logic [4:0] step;
  logic       issue;
  logic       issue_valid;
  logic [4:0] issue_step;
  logic       mid_valid;
  logic [4:0] mid_step;
  logic       land_valid;
  logic [4:0] land_step;
  logic       land_touched0;
  logic       land_touched1;
  logic [2:0] occupancy;
  logic       pop;
  logic [2:0] in_flight;
  logic       room_kept;
  logic       room_popped;

  // Both room checks come from flops, so the late pop only selects one.
  assign in_flight   = 3'(issue_valid) + 3'(mid_valid) + 3'(land_valid);
  assign room_kept   = occupancy + in_flight < 3'(DEPTH);
  assign room_popped = occupancy + in_flight < 3'(DEPTH + 1);
  assign issue       = scan_start
                       || (active && step != 5'd17 && (pop ? room_popped : room_kept));

  always_ff @(posedge clk) begin
    if (reset) begin
      step        <= '0;
      issue_valid <= 1'b0;
      scan_read   <= 1'b0;
      mid_valid   <= 1'b0;
      land_valid  <= 1'b0;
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
    end
    scan_addr     <= scan_start ? 4'd0 : step[3:0];
    issue_step    <= scan_start ? 5'd0 : step;
    mid_step      <= issue_step;
    land_step     <= mid_step;
    land_touched0 <= touched0[mid_step[3:0]];
    land_touched1 <= touched1[mid_step[3:0]];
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

  always_ff @(posedge clk) begin
    if (land_valid && !last_step) begin
      held_row    <= odd_row;
      held_above  <= lower_next;
      held_within <= compare_within(odd_row);
      held_thresh <= over_thresh(odd_row, thresh);
    end
  end

  // ====================================================================
  // Peak FIFO
  // ====================================================================

  logic [DEPTH-1:0][31:0] fifo_peaks;
  logic [DEPTH-1:0][4:0]  fifo_step;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic                   push;

  // Every landing writes the tail entry, and only a step with peaks
  // keeps it. The credits keep the tail entry free at every landing.
  assign push = land_valid && step_peaks != '0;

  // ====================================================================
  // Seed extraction
  // ====================================================================

  // The first peak of the head entry goes to the seed queue each cycle.
  // Once 16 seeds are queued, every further entry leaves at once and its
  // peaks are counted as dropped.
  logic [15:0][8:0] queue;
  logic [4:0]       queue_count;
  logic             queue_full;
  logic [31:0]      head;
  logic [4:0]       head_step;
  logic [31:0]      head_rest;
  logic [31:0]      head_first;
  logic [4:0]       first_index;
  logic [7:0]       blocks;
  logic             head_single;
  logic             take;
  logic [5:0]       peak_angle;

  // No two neighbours can both be peaks, so each 2x2 block of an entry
  // holds at most one, and the blocks tell how many peaks are left.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      blocks[m] = head[2*m] || head[2*m+1] || head[16+2*m] || head[16+2*m+1];
    end
  end

  assign queue_full  = queue_count[4];
  assign head        = fifo_peaks[read_pointer];
  assign head_step   = fifo_step[read_pointer];
  assign head_rest   = head & (head - 32'd1);
  assign head_first  = head & ~head_rest;
  assign head_single = (blocks & (blocks - 8'd1)) == '0;
  assign take        = occupancy != '0 && !queue_full;
  assign pop         = occupancy != '0 && (queue_full || head_single);
  assign peak_angle  = {head_step, 1'b0} + 6'(first_index[4]) - 6'd1;

  always_comb begin
    first_index = '0;
    for (int k = 0; k < 32; k++) begin
      if (head_first[k]) begin
        first_index = first_index | 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || scan_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      queue_count   <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        occupancy <= occupancy + 3'd1;
      end else if (pop && !push) begin
        occupancy <= occupancy - 3'd1;
      end
      if (take) begin
        queue_count <= queue_count + 5'd1;
      end
    end
    if (land_valid) begin
      fifo_peaks[write_pointer] <= step_peaks;
      fifo_step[write_pointer]  <= land_step;
    end
    if (take && !pop) begin
      fifo_peaks[read_pointer] <= head_rest;
    end
    if (take) begin
      queue[queue_count[3:0]] <= {peak_angle[4:0], first_index[3:0]};
    end
  end

  assign seed_count = queue_count;
  assign seed_angle = queue[seed_index][8:4];
  assign seed_bin   = queue[seed_index][3:0];

  // ====================================================================
  // Dropped peaks
  // ====================================================================

  logic [3:0] dropped;
  logic [3:0] drop_add;
  logic [7:0] drop_pending;

  always_comb begin
    dropped = '0;
    for (int m = 0; m < 8; m++) begin
      dropped = dropped + 4'(blocks[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_add     <= '0;
      drop_pending <= '0;
    end else begin
      drop_add     <= (occupancy != '0 && queue_full) ? dropped : 4'd0;
      drop_pending <= drop_pending + 8'(drop_add) - 8'(drop_pending != '0);
    end
  end

  assign cnt_peak_drop = drop_pending != '0;

  // ====================================================================
  // Scan control
  // ====================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= 1'b0;
      scan_done  <= 1'b0;
    end else begin
      scan_done  <= active && step == 5'd17 && in_flight == '0 && occupancy == '0;
      if (scan_start) begin
        active <= 1'b1;
      end else if (step == 5'd17 && in_flight == '0 && occupancy == '0) begin
        active <= 1'b0;
      end
    end
  end

  assign banks_free  = land_valid && land_step == 5'd15;
  assign finder_idle = !active && drop_add == '0 && drop_pending == '0;

endmodule
