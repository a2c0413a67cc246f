// ======================================================================
// track_output.sv
// Track record read-out and output FIFO
// ======================================================================

module track_output #(
  parameter int E = 18
) (
  input  logic         clk,
  input  logic         reset,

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

  // A read is issued only if its record would still fit, counting the
  // read already in flight.
  assign issue       = reading_q && 4'(held) + 4'(inflight_q) < 4'(DEPTH);
  assign debug_issue = cand_read_request && !issue && !debug_inflight_q;
  assign rd1_en      = issue || debug_issue;
  assign rd1_addr    = issue ? index_q : cand_read_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading_q        <= 1'b0;
      index_q          <= '0;
      inflight_q       <= 1'b0;
      inflight_last_q  <= 1'b0;
      readout_done     <= 1'b0;
      debug_inflight_q <= 1'b0;
    end else begin
      inflight_q       <= issue;
      inflight_last_q  <= issue && index_q == 5'(E - 1);
      readout_done     <= inflight_last_q;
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
  // Records
  // ====================================================================

  logic        push;
  logic [63:0] record;

  assign push   = inflight_q && rd1_data[101:100] == DONE;
  assign record = {event_q, inflight_entry_q, rd1_data[99:97], rd1_data[91:80], 4'd0,
                   rd1_data[31:16], rd1_data[15:0]};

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

  always_ff @(posedge clk) begin
    if (head_free && refill) begin
      head_q <= next_head;
    end
    if (push) begin
      store_q[write_q] <= record;
    end
  end

  assign trk_valid   = head_valid_q;
  assign trk_data    = head_q;
  assign output_idle = !reading_q && !inflight_q && !head_valid_q && stored_q == 3'd0;

endmodule
