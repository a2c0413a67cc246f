// ======================================================================
// track_output.sv
// Track record read-out and output FIFO
// ======================================================================

module track_output #(
  parameter int E = 18
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // read-out control
  input  logic         readout_start,
  input  logic [7:0]   readout_event,
  output logic         readout_done,
  output logic         output_idle,

  // candidate file read port 1
  output logic         rd1_en,
  output logic [4:0]   rd1_addr,
  input  logic [101:0] rd1_data,

  // debug reads
  input  logic         cand_read_request,
  input  logic [4:0]   cand_read_entry,
  output logic         cand_read_ack,
  output logic [101:0] cand_read_data,

  // track records
  output logic         trk_valid,
  output logic [63:0]  trk_data,
  input  logic         trk_ready,
  output logic         cnt_track
);

  localparam logic [1:0] DONE  = 2'd2;
  localparam int         DEPTH = 8;

  // ====================================================================
  // Read-out of the file
  // ====================================================================

  logic       reading_q;
  logic [4:0] index_q;
  logic [7:0] event_q;
  logic       issue;
  logic       inflight_q;
  logic       inflight_last_q;
  logic [4:0] inflight_entry_q;
  logic       debug_issue;
  logic       debug_inflight_q;
  logic [3:0] held;
  logic       reread;
  logic [4:0] reread_entry;
  logic       checking_q;
  logic       decide_q;

  // A read is issued only if its record would still fit, counting the
  // read in flight or the record held for its compare, never both.
  assign issue       = reading_q && !reread && (!checking_q || decide_q)
                       && 4'(held) + 4'(inflight_q || checking_q) < 4'(DEPTH);
  assign debug_issue = cand_read_request && !issue && !reread && !debug_inflight_q;
  assign rd1_en      = issue || reread || debug_issue;
  assign rd1_addr    = reread ? reread_entry : issue ? index_q : cand_read_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading_q        <= 1'b0;
      index_q          <= '0;
      inflight_q       <= 1'b0;
      inflight_last_q  <= 1'b0;
      debug_inflight_q <= 1'b0;
    end else begin
      inflight_q       <= issue;
      inflight_last_q  <= issue && index_q == 5'(E - 1);
      debug_inflight_q <= debug_issue;
      if (readout_start) begin
        reading_q <= 1'b1;
        index_q   <= '0;
      end else if (issue) begin
        index_q <= index_q + 5'd1;
        if (index_q == 5'(E - 1)) begin
          reading_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      event_q <= readout_event;
    end
    inflight_entry_q <= index_q;
  end

  assign cand_read_ack  = debug_inflight_q;
  assign cand_read_data = rd1_data;

  // ====================================================================
  // Unique records
  // ====================================================================

  // A DONE entry that arrives after a record was sent is held, and every
  // entry that sent one is read again through port 1, one a cycle, lowest
  // first. The last compare lands in a flop, and the held record is sent
  // in the next cycle only if no compare was equal in bits 50:0. The next
  // read waits for that cycle, so records keep their order. Re-read
  // addresses come from flops to keep port 1's read stage short.
  logic [46:0]  fields;
  logic         arrived_done;
  logic         hold_up;
  logic         sent_any_q;
  logic [4:0]   first_q;
  logic [E-1:0] rest_q;
  logic [E-1:0] left_q;
  logic [E-1:0] pool;
  logic [E-1:0] lowest;
  logic [4:0]   lowest_entry;
  logic         more_q;
  logic [4:0]   reread_entry_q;
  logic         reread_q;
  logic         reread_last_q;
  logic         check_last_q;
  logic [4:0]   check_entry_q;
  logic [46:0]  key_q;
  logic         equal_q;
  logic         direct_push;
  logic         checked_push;
  logic [4:0]   push_entry;

  assign fields       = {rd1_data[99:97], rd1_data[91:80], rd1_data[31:16], rd1_data[15:0]};
  assign arrived_done = inflight_q && rd1_data[101:100] == DONE;
  assign hold_up      = arrived_done && sent_any_q;
  assign reread       = hold_up || (checking_q && more_q);
  assign reread_entry = checking_q ? reread_entry_q : first_q;
  assign pool         = checking_q ? left_q : rest_q;
  assign direct_push  = arrived_done && !sent_any_q;
  assign checked_push = decide_q && !equal_q;
  assign push_entry   = checked_push ? check_entry_q : inflight_entry_q;

  // lowest entry of the pool, each bit from its own OR tree
  always_comb begin
    lowest_entry = '0;
    for (int e = 0; e < E; e++) begin
      lowest[e] = pool[e] && (pool & ((E'(1) << e) - E'(1))) == '0;
      if (lowest[e]) begin
        lowest_entry = 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_any_q    <= 1'b0;
      rest_q        <= '0;
      checking_q    <= 1'b0;
      more_q        <= 1'b0;
      reread_q      <= 1'b0;
      reread_last_q <= 1'b0;
      decide_q      <= 1'b0;
      readout_done  <= 1'b0;
    end else begin
      reread_q      <= reread;
      reread_last_q <= reread && pool == '0;
      decide_q      <= reread_last_q;
      readout_done  <= (inflight_last_q && !hold_up) || (decide_q && check_last_q);
      if (reread) begin
        more_q <= pool != '0;
      end
      if (hold_up) begin
        checking_q <= 1'b1;
      end else if (decide_q) begin
        checking_q <= 1'b0;
      end

      // entries that sent a record
      if (readout_start) begin
        sent_any_q <= 1'b0;
        rest_q     <= '0;
      end else if (direct_push || checked_push) begin
        sent_any_q <= 1'b1;
        for (int e = 0; e < E; e++) begin
          if (sent_any_q && push_entry == 5'(e)) begin
            rest_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Every load of the filter registers below comes with a read in flight
  // or during a compare, so their gate opens on those flags alone.
  logic filter_clk;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (reset || inflight_q || checking_q),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if ((direct_push || checked_push) && !sent_any_q) begin
      first_q <= push_entry;
    end
    if (reread) begin
      reread_entry_q <= lowest_entry;
      left_q         <= pool & ~lowest;
    end
    if (hold_up) begin
      key_q         <= fields;
      check_entry_q <= inflight_entry_q;
      check_last_q  <= inflight_last_q;
      equal_q       <= 1'b0;
    end else if (reread_q && fields == key_q) begin
      equal_q <= 1'b1;
    end
  end

  // ====================================================================
  // Records
  // ====================================================================

  logic        push;
  logic [63:0] record;

  assign push   = direct_push || checked_push;
  assign record = checked_push
                  ? {event_q, check_entry_q, key_q[46:44], key_q[43:32], 4'd0, key_q[31:0]}
                  : {event_q, inflight_entry_q, fields[46:44], fields[43:32], 4'd0, fields[31:0]};

  // ====================================================================
  // FIFO: output register and seven stored records
  // ====================================================================

  // The head record sits in the output register, so trk_valid and
  // trk_data leave straight from flops.
  localparam int STORE = DEPTH - 1;

  logic                  head_valid_q;
  logic [63:0]           head_q;
  logic [STORE-1:0][63:0] store_q;
  logic [2:0]            write_q;
  logic [2:0]            read_q;
  logic [2:0]            stored_q;
  logic                  take;
  logic                  head_free;
  logic                  stored_empty;
  logic                  from_store;
  logic                  to_store;
  logic [2:0]            stored_more;
  logic [2:0]            stored_less;
  logic                  refill;
  logic [63:0]           oldest;
  logic [63:0]           next_head;

  // trk_ready arrives late, so it only selects among values formed
  // from flops. Every record is also written to the free slot at write_q,
  // which is kept only if the head is taken, so the store's enables do
  // not wait for trk_ready.
  assign take         = head_valid_q && trk_ready;
  assign head_free    = !head_valid_q || trk_ready;
  assign stored_empty = stored_q == 3'd0;
  assign from_store   = head_free && !stored_empty;
  assign to_store     = push && (!head_free || !stored_empty);
  assign stored_more  = stored_q + 3'd1;
  assign stored_less  = stored_q - 3'd1;
  assign refill       = push || !stored_empty;
  assign next_head    = stored_empty ? record : oldest;
  assign held         = 4'(head_valid_q) + 4'(stored_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      write_q      <= '0;
      read_q       <= '0;
      stored_q     <= '0;
      cnt_track    <= 1'b0;
    end else begin
      cnt_track <= take;
      if (head_free) begin
        head_valid_q <= refill;
      end
      if (to_store) begin
        write_q <= write_q == 3'(STORE - 1) ? 3'd0 : write_q + 3'd1;
      end
      if (from_store) begin
        read_q <= read_q == 3'(STORE - 1) ? 3'd0 : read_q + 3'd1;
      end
      if (to_store && !from_store) begin
        stored_q <= stored_more;
      end else if (from_store && !to_store) begin
        stored_q <= stored_less;
      end
    end
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_q == 3'(i)) begin
        oldest = store_q[i];
      end
    end
  end

  // Gates of the head and the slots. A push decodes the file's read data
  // and a head load the port's ready, so each gate opens on the flops that
  // allow them and the registers keep their own load conditions.
  logic             push_window;
  logic             head_clk;
  logic [STORE-1:0] slot_clk;

  assign push_window = inflight_q || decide_q;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (reset || push_window || !stored_empty),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_free && refill) begin
      head_q <= next_head;
    end
  end

  for (genvar i = 0; i < STORE; i++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (reset || (push_window && write_q == 3'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      if (push && write_q == 3'(i)) begin
        store_q[i] <= record;
      end
    end
  end

  assign trk_valid   = head_valid_q;
  assign trk_data    = head_q;
  assign output_idle = !reading_q && !inflight_q && !checking_q && !head_valid_q && stored_q == 3'd0;

endmodule
