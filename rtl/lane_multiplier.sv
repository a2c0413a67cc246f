// ======================================================================
// lane_multiplier.sv
// Two-stage signed multiply with a fused addend
// ======================================================================

module lane_multiplier #(
  parameter int AW       = 16,
  parameter int BW       = 16,
  parameter int CW       = 34,
  parameter int RW       = 34,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 test_enable,
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  input  logic signed [CW-1:0] addend,
  output logic signed [RW-1:0] result
);

  localparam int HW = BW - 8;

  logic signed [AW+HW-1:0] high_q;
  logic signed [AW+8:0]    low_q;

  // partial products
  logic product_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    high_q <= a * $signed(b[BW-1:8]);
    low_q  <= a * $signed({1'b0, b[7:0]});
  end

  // sum of halves and addend
  // The addend joins in the second stage, a cycle after a and b, and the
  // sum is left unregistered, so the caller can shift and saturate it
  // ahead of its own stage register.
  logic signed [RW-1:0] high_wide;
  logic signed [RW-1:0] low_wide;
  logic signed [RW-1:0] addend_wide;

  assign high_wide   = RW'(high_q);
  assign low_wide    = RW'(low_q);
  assign addend_wide = RW'(addend);

  if (SUBTRACT) begin : g_subtract
    assign result = addend_wide - (high_wide <<< 8) - low_wide;
  end else begin : g_add
    assign result = addend_wide + (high_wide <<< 8) + low_wide;
  end

endmodule
