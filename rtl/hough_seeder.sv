// ======================================================================
// hough_seeder.sv
// Hough vote of one event into the two banks
// ======================================================================

module hough_seeder (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // control
  input  logic              vote_start,
  output logic              vote_done,
  output logic              seeder_idle,

  // layer table
  input  logic [23:0][15:0] layer_z,
  input  logic [23:0][15:0] layer_stagger,

  // hit buffer being voted
  input  logic [23:0][3:0]  vote_count,
  output logic              vote_read,
  output logic [7:0]        vote_addr,
  input  logic [31:0]       vote_rdata,

  // peak scan
  input  logic              scan_read,
  input  logic [3:0]        scan_addr,
  output logic [63:0]       bank0_rdata,
  output logic [63:0]       bank1_rdata,
  output logic [15:0]       touched0,
  output logic [15:0]       touched1
);

  // ====================================================================
  // Hit fetch
  // ====================================================================

  logic       active;
  logic       walk_valid;
  logic [4:0] walk_layer;
  logic [2:0] walk_slot;
  logic       fetch;
  logic       fetch_busy;
  logic       next_valid;

  slot_walker u_vote_walker (
    .clk     (clk),
    .reset   (reset),
    .count   (vote_count),
    .start   (vote_start),
    .advance (fetch),
    .valid   (walk_valid),
    .layer   (walk_layer),
    .slot    (walk_slot)
  );

  // One hit is fetched ahead of the one being voted.
  assign fetch = active && walk_valid && !next_valid && !fetch_busy;

  logic       fetch_mid;
  logic       fetch_arrive;
  logic [4:0] mid_layer;
  logic [4:0] arrive_layer;

  assign fetch_busy = vote_read || fetch_mid || fetch_arrive;

  always_ff @(posedge clk) begin
    if (reset) begin
      vote_read    <= 1'b0;
      fetch_mid    <= 1'b0;
      fetch_arrive <= 1'b0;
    end else begin
      vote_read    <= fetch;
      fetch_mid    <= vote_read;
      fetch_arrive <= fetch_mid;
    end
    vote_addr    <= {walk_layer, walk_slot};
    mid_layer    <= vote_addr[7:3];
    arrive_layer <= mid_layer;
  end

  // wire position and layer z of the arriving hit
  logic signed [17:0] arrive_stagger;
  logic        [15:0] arrive_z;
  logic signed [17:0] arrive_wire;

  always_comb begin
    arrive_stagger = '0;
    arrive_z       = '0;
    for (int l = 0; l < 24; l++) begin
      if (arrive_layer == 5'(l)) begin
        arrive_stagger = 18'(signed'(layer_stagger[l]));
        arrive_z       = layer_z[l];
      end
    end
    arrive_wire = signed'({4'd0, vote_rdata[21:16], 8'h80}) + arrive_stagger;
  end

  logic               load;
  logic        [15:0] next_radius;
  logic        [15:0] next_z;
  logic signed [17:0] next_wire;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (fetch_arrive) begin
      next_valid <= 1'b1;
    end else if (load) begin
      next_valid <= 1'b0;
    end
  end

  // The next and held hit load once a hit, one cycle in 16 while voting.
  logic next_clk;
  logic hit_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (reset || fetch_arrive),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (fetch_arrive) begin
      next_radius <= vote_rdata[15:0];
      next_z      <= arrive_z;
      next_wire   <= arrive_wire;
    end
  end

  // ====================================================================
  // Angle issue
  // ====================================================================

  // Both banks take angle 2i and 2i+1 of the held hit in cycle i, so a
  // word is read again 16 cycles after its last read. The read-modify-
  // write below spans four cycles, so no forwarding is needed. The
  // assertion at the banks checks this.
  logic               issuing;
  logic        [3:0]  issue_index;
  logic        [15:0] hit_radius;
  logic        [15:0] hit_z;
  logic signed [17:0] hit_wire;

  assign load = next_valid && (!issuing || issue_index == 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing     <= 1'b0;
      issue_index <= '0;
    end else if (load) begin
      issuing     <= 1'b1;
      issue_index <= '0;
    end else if (issuing) begin
      issuing     <= issue_index != 4'd15;
      issue_index <= issue_index + 4'd1;
    end
  end

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (reset || load),
    .test_enable (scan_en),
    .gclk        (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (load) begin
      hit_radius <= next_radius;
      hit_z      <= next_z;
      hit_wire   <= next_wire;
    end
  end

  // ====================================================================
  // Bank pipelines
  // ====================================================================

  // stage valid and index, shared by both banks
  logic               s1_valid;
  logic               s2_valid;
  logic               s3_valid;
  logic               s4_valid;
  logic               s5_valid;
  logic               s6_valid;
  logic        [3:0]  s1_index;
  logic        [3:0]  s2_index;
  logic        [3:0]  s3_index;
  logic        [3:0]  s4_index;
  logic        [3:0]  s5_index;
  logic        [3:0]  s6_index;
  logic        [15:0] s1_radius;
  logic        [15:0] s1_z;
  logic signed [17:0] s1_wire;
  logic signed [17:0] s2_wire;
  logic signed [17:0] s3_wire;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= issuing;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
    s1_index  <= issue_index;
    s2_index  <= s1_index;
    s3_index  <= s2_index;
    s4_index  <= s3_index;
    s5_index  <= s4_index;
    s6_index  <= s5_index;
    s1_radius <= hit_radius;
    s1_z      <= hit_z;
    s1_wire   <= hit_wire;
    s2_wire   <= s1_wire;
    s3_wire   <= s2_wire;
  end

  logic [1:0][63:0] bank_rdata;
  logic [1:0][63:0] bank_wdata;
  logic [1:0][15:0] touched;

  for (genvar b = 0; b < 2; b++) begin : g_bank

    // angle table
    logic signed [15:0] table_tan;
    logic        [15:0] table_sec;

    angle_table u_angle_table (
      .angle (({issue_index, 1'b0} | 5'(b))),
      .tan   (table_tan),
      .sec   (table_sec)
    );

    // The slopes span -248 to 248, so nine bits carry them.
    logic signed [8:0]  s1_tan;
    logic        [15:0] s1_sec;

    always_ff @(posedge clk) begin
      s1_tan <= table_tan[8:0];
      s1_sec <= table_sec;
    end

    // partial products, split on the low and high byte
    logic signed [17:0] tan_low;
    logic signed [17:0] tan_high;
    logic        [23:0] sec_low;
    logic        [23:0] sec_high;

    always_ff @(posedge clk) begin
      tan_low  <= s1_tan * signed'({1'b0, s1_z[7:0]});
      tan_high <= s1_tan * signed'({1'b0, s1_z[15:8]});
      sec_low  <= s1_radius * s1_sec[7:0];
      sec_high <= s1_radius * s1_sec[15:8];
    end

    // P(tan, z, 8) and P(r, sec, 14)
    logic signed [17:0] tan_round;
    logic        [31:0] sec_sum;
    logic signed [17:0] s3_tan_offset;
    logic        [17:0] s3_sec_offset;

    assign tan_round = (tan_low + 18'sd128) >>> 8;
    assign sec_sum   = {sec_high, 8'd0} + 32'(sec_low) + 32'd8192;

    always_ff @(posedge clk) begin
      s3_tan_offset <= tan_high + tan_round;
      s3_sec_offset <= sec_sum[31:14];
    end

    // both tangent offsets, kept from the bin bits up
    logic signed [20:0] base;
    logic signed [20:0] plus;
    logic signed [20:0] minus;
    logic        [10:0] s4_plus;
    logic        [10:0] s4_minus;

    assign base  = 21'(s3_wire) - 21'(s3_tan_offset);
    assign plus  = base + signed'({3'd0, s3_sec_offset});
    assign minus = base - signed'({3'd0, s3_sec_offset});

    always_ff @(posedge clk) begin
      s4_plus  <= plus[20:10];
      s4_minus <= minus[20:10];
    end

    // bins, two votes per bin when both offsets fall into it
    logic             plus_in;
    logic             minus_in;
    logic [15:0]      plus_hit;
    logic [15:0]      minus_hit;
    logic [15:0][1:0] s5_increment;

    assign plus_in  = s4_plus[10:4] == '0;
    assign minus_in = s4_minus[10:4] == '0;

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        plus_hit[j]  = plus_in && s4_plus[3:0] == 4'(j);
        minus_hit[j] = minus_in && s4_minus[3:0] == 4'(j);
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < 16; j++) begin
        s5_increment[j] <= {plus_hit[j] && minus_hit[j], plus_hit[j] ^ minus_hit[j]};
      end
    end

    // saturating update of the word read two cycles earlier
    logic [63:0] old_word;
    logic [63:0] new_word;

    assign old_word = touched[b][s5_index] ? bank_rdata[b] : '0;

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        logic [4:0] sum;
        sum = {1'b0, old_word[4*j +: 4]} + {3'd0, s5_increment[j]};
        new_word[4*j +: 4] = sum[4] ? 4'd15 : sum[3:0];
      end
    end

    // touched flags
    always_ff @(posedge clk) begin
      if (reset || vote_start) begin
        touched[b] <= '0;
      end else if (s5_valid) begin
        touched[b][s5_index] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      bank_wdata[b] <= new_word;
    end
  end

  // ====================================================================
  // Banks
  // ====================================================================

  // The peak scan reads the banks only while no vote reads them. No read
  // may meet a write to its word still in the pipeline.
  logic [3:0] read_word;

  assign read_word = scan_read ? scan_addr : s3_index;

  // Assertions are held off until the first reset has acted, so that a
  // random or unknown start state does not fire them.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  one_reader : assert property (@(posedge clk) disable iff (reset || !checks_on) !(s3_valid && scan_read));

  read_before_write : assert property (@(posedge clk) disable iff (reset || !checks_on)
    (s3_valid || scan_read) |-> !((s4_valid && s4_index == read_word)
                                  || (s5_valid && s5_index == read_word)
                                  || (s6_valid && s6_index == read_word)));

  sram_hough_bank u_hough_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (s3_valid || scan_read),
    .raddr   ({2'd0, read_word}),
    .rdata   (bank_rdata[0]),
    .wen     (s6_valid),
    .waddr   ({2'd0, s6_index}),
    .wdata   (bank_wdata[0])
  );

  sram_hough_bank u_hough_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (s3_valid || scan_read),
    .raddr   ({2'd0, read_word}),
    .rdata   (bank_rdata[1]),
    .wen     (s6_valid),
    .waddr   ({2'd0, s6_index}),
    .wdata   (bank_wdata[1])
  );

  assign bank0_rdata = bank_rdata[0];
  assign bank1_rdata = bank_rdata[1];
  assign touched0    = touched[0];
  assign touched1    = touched[1];

  // ====================================================================
  // Vote control
  // ====================================================================

  // The vote is reported done once the last hit has read its last word,
  // which frees the bank read ports for the scan. The scan reads word i
  // after that, one word a cycle at most, so it always follows the write
  // of word i by the same hit.
  logic last_hit;
  logic done_sent;
  logic drained;

  assign drained = !walk_valid && !fetch_busy && !next_valid && !issuing
                   && !s1_valid && !s2_valid && !s3_valid && !s4_valid
                   && !s5_valid && !s6_valid;

  assign vote_done = active && !done_sent
                     && ((last_hit && !issuing && s3_valid && s3_index == 4'd15) || drained);

  always_ff @(posedge clk) begin
    if (reset) begin
      active    <= 1'b0;
      last_hit  <= 1'b0;
      done_sent <= 1'b0;
    end else if (vote_start) begin
      active    <= 1'b1;
      last_hit  <= 1'b0;
      done_sent <= 1'b0;
    end else begin
      if (drained) begin
        active <= 1'b0;
      end
      if (load) begin
        last_hit <= !walk_valid;
      end
      if (vote_done) begin
        done_sent <= 1'b1;
      end
    end
  end

  assign seeder_idle = !active;

endmodule
