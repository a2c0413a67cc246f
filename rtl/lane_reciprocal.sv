// ======================================================================
// lane_reciprocal.sv
// Piecewise-linear reciprocal of the innovation variance
// ======================================================================

module lane_reciprocal (
  input  logic        clk,
  input  logic        normalize_enable,
  input  logic        lookup_enable,
  input  logic        test_enable,
  input  logic [14:0] variance,
  output logic [15:0] rinv,
  output logic [3:0]  exponent
);

  // normalize
  logic [14:0] mantissa;
  logic [3:0]  leading_zeros;

  always_comb begin
    mantissa = variance;
    leading_zeros[3] = mantissa[14:7] == '0;
    if (leading_zeros[3]) begin
      mantissa = mantissa << 8;
    end
    leading_zeros[2] = mantissa[14:11] == '0;
    if (leading_zeros[2]) begin
      mantissa = mantissa << 4;
    end
    leading_zeros[1] = mantissa[14:13] == '0;
    if (leading_zeros[1]) begin
      mantissa = mantissa << 2;
    end
    leading_zeros[0] = !mantissa[14];
    if (leading_zeros[0]) begin
      mantissa = mantissa << 1;
    end
  end

  logic       normalize_clk;
  logic [5:0] segment_q;
  logic [7:0] offset_q;
  logic [3:0] exponent_q;

  clock_gate u_gate_normalize (
    .clk         (clk),
    .enable      (normalize_enable),
    .test_enable (test_enable),
    .gclk        (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    segment_q  <= mantissa[13:8];
    offset_q   <= mantissa[7:0];
    exponent_q <= 4'd14 - leading_zeros;
  end

  // segment lookup
  logic [15:0] base;
  logic [8:0]  slope;

  recip_table u_recip_table (
    .segment (segment_q),
    .base    (base),
    .slope   (slope)
  );

  logic        lookup_clk;
  logic [15:0] base_q;
  logic [8:0]  slope_q;
  logic [7:0]  offset_q2;

  clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (test_enable),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    base_q    <= base;
    slope_q   <= slope;
    offset_q2 <= offset_q;
    exponent  <= exponent_q;
  end

  // interpolate
  // base - P(slope, offset, 8) is folded into one sum: the rounding of the
  // product turns into +127 once the product is subtracted.
  logic [24:0] interpolated;

  assign interpolated = {1'b0, base_q, 8'd127} - 25'(slope_q * offset_q2);
  assign rinv         = interpolated[23:8];

endmodule
