// ======================================================================
// candidate_file.sv
// Candidate register file, two read and two write ports
// ======================================================================

module candidate_file #(
  parameter int E = 18
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              clear,

  input  logic              rd0_en,
  input  logic [4:0]        rd0_addr,
  output logic [101:0]      rd0_data,
  input  logic              rd1_en,
  input  logic [4:0]        rd1_addr,
  output logic [101:0]      rd1_data,

  input  logic              wr0_en,
  input  logic [4:0]        wr0_addr,
  input  logic [101:0]      wr0_data,
  input  logic              wr1_en,
  input  logic [4:0]        wr1_addr,
  input  logic [101:0]      wr1_data,

  output logic [E-1:0][1:0] state_vec,
  output logic              free_any,
  output logic [4:0]        free_entry
);

  localparam logic [1:0] FREE = 2'd0;

  logic [E-1:0][99:0] body;
  logic [E-1:0][1:0]  state_q;
  logic [E-1:0][1:0]  state_next;

  // entries
  for (genvar e = 0; e < E; e++) begin : g_entry
    logic        select0;
    logic        select1;
    logic        gclk;
    logic [99:0] body_q;

    assign select0 = wr0_en && wr0_addr == 5'(e);
    assign select1 = wr1_en && wr1_addr == 5'(e);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select0 || select1 || reset),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (reset) begin
        body_q <= '0;
      end else if (select0) begin
        body_q <= wr0_data[99:0];
      end else begin
        body_q <= wr1_data[99:0];
      end
    end

    assign body[e] = body_q;

    // state on the free-running clock
    always_comb begin
      if (reset || clear) begin
        state_next[e] = FREE;
      end else if (select0) begin
        state_next[e] = wr0_data[101:100];
      end else if (select1) begin
        state_next[e] = wr1_data[101:100];
      end else begin
        state_next[e] = state_q[e];
      end
    end

    always_ff @(posedge clk) begin
      state_q[e] <= state_next[e];
    end
  end

  assign state_vec = state_q;

  // lowest free entry
  always_ff @(posedge clk) begin
    free_any   <= 1'b0;
    free_entry <= '0;
    for (int e = E - 1; e >= 0; e--) begin
      if (state_next[e] == FREE) begin
        free_any   <= 1'b1;
        free_entry <= 5'(e);
      end
    end
  end

  // read ports
  // Each read returns the entry as it stands at the end of the read
  // cycle, so a write in that cycle is forwarded.
  logic [101:0] read0;
  logic [101:0] read1;

  always_comb begin
    logic [99:0] stored0;
    logic [99:0] stored1;
    stored0 = '0;
    stored1 = '0;
    read0   = '0;
    read1   = '0;
    for (int e = 0; e < E; e++) begin
      if (rd0_addr == 5'(e)) begin
        stored0       = stored0 | body[e];
        read0[101:100] = state_next[e];
      end
      if (rd1_addr == 5'(e)) begin
        stored1       = stored1 | body[e];
        read1[101:100] = state_next[e];
      end
    end

    if (wr0_en && wr0_addr == rd0_addr) begin
      read0[99:0] = wr0_data[99:0];
    end else if (wr1_en && wr1_addr == rd0_addr) begin
      read0[99:0] = wr1_data[99:0];
    end else begin
      read0[99:0] = stored0;
    end

    if (wr0_en && wr0_addr == rd1_addr) begin
      read1[99:0] = wr0_data[99:0];
    end else if (wr1_en && wr1_addr == rd1_addr) begin
      read1[99:0] = wr1_data[99:0];
    end else begin
      read1[99:0] = stored1;
    end
  end

  logic gclk_read0;
  logic gclk_read1;

  clock_gate u_gate_read0 (
    .clk         (clk),
    .enable      (rd0_en),
    .test_enable (scan_en),
    .gclk        (gclk_read0)
  );

  clock_gate u_gate_read1 (
    .clk         (clk),
    .enable      (rd1_en),
    .test_enable (scan_en),
    .gclk        (gclk_read1)
  );

  always_ff @(posedge gclk_read0) begin
    rd0_data <= read0;
  end

  always_ff @(posedge gclk_read1) begin
    rd1_data <= read1;
  end

  // assertions
  // Assertions are held off until the first reset has acted, so that a
  // random or unknown start state does not fire them.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  // A fork or seed targets a FREE entry and the lane writes an ACTIVE one.
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      assert (!(wr0_en && wr1_en && wr0_addr == wr1_addr));
    end
  end

endmodule
