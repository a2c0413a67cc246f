// ======================================================================
// slot_walker.sv
// Walks the valid slots of a hit buffer in order
// ======================================================================

module slot_walker (
  input  logic             clk,
  input  logic             reset,
  input  logic [23:0][3:0] count,
  input  logic             start,
  input  logic             advance,
  output logic             valid,
  output logic [4:0]       layer,
  output logic [2:0]       slot
);

  logic [23:0] filled;
  logic [23:0] ahead;
  logic [23:0] candidates;
  logic        found;
  logic [4:0]  next_layer;
  logic [3:0]  layer_count;
  logic        more_in_layer;

  // next filled layer
  always_comb begin
    for (int l = 0; l < 24; l++) begin
      filled[l] = count[l] != 4'd0;
      ahead[l]  = start || 5'(l) > layer;
    end
    candidates = filled & ahead;
    found      = |candidates;
    next_layer = '0;
    for (int l = 23; l >= 0; l--) begin
      if (candidates[l]) begin
        next_layer = 5'(l);
      end
    end
  end

  // slots left in this layer
  always_comb begin
    layer_count = '0;
    for (int l = 0; l < 24; l++) begin
      if (layer == 5'(l)) begin
        layer_count = count[l];
      end
    end
    more_in_layer = {1'b0, slot} + 4'd1 < layer_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      layer <= '0;
      slot  <= '0;
    end else if (start || (advance && valid && !more_in_layer)) begin
      valid <= found;
      layer <= next_layer;
      slot  <= '0;
    end else if (advance && valid) begin
      slot <= slot + 3'd1;
    end
  end

endmodule
