// ======================================================================
// nearest_slot.sv
// Nearest directory slot to the predicted position
// ======================================================================

module nearest_slot (
  input  logic                    clk,
  input  logic                    distance_enable,
  input  logic                    compare_enable,
  input  logic                    test_enable,
  input  logic signed [15:0]      position,
  input  logic [7:0][17:0]        wire_position,
  input  logic [7:0]              slot_valid,
  output logic [7:0]              choice,
  output logic                    found
);

  // distances
  logic             distance_clk;
  logic [7:0][16:0] distance_q;
  logic [7:0]       slot_valid_q;

  clock_gate u_gate_distance (
    .clk         (clk),
    .enable      (distance_enable),
    .test_enable (test_enable),
    .gclk        (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    for (int i = 0; i < 8; i++) begin
      logic signed [18:0] above;
      logic signed [18:0] below;
      above = 19'(position) - 19'($signed(wire_position[i]));
      below = 19'($signed(wire_position[i])) - 19'(position);
      distance_q[i] <= above[18] ? below[16:0] : above[16:0];
    end
    slot_valid_q <= slot_valid;
  end

  // pairwise compare
  // Bit pair(i, j) (i < j) is set when slot i is valid and either slot j is
  // invalid or slot i is no farther than slot j, so the lower slot wins a
  // tie.
  function automatic int pair(input int i, input int j);
    return i * 7 - i * (i - 1) / 2 + j - i - 1;
  endfunction

  logic        compare_clk;
  logic [27:0] beats_q;
  logic [7:0]  slot_valid_q2;

  clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (compare_enable),
    .test_enable (test_enable),
    .gclk        (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        beats_q[pair(i, j)] <= slot_valid_q[i] && (!slot_valid_q[j] || distance_q[i] <= distance_q[j]);
      end
    end
    slot_valid_q2 <= slot_valid_q;
  end

  // winner
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      choice[i] = slot_valid_q2[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          choice[i] = choice[i] && !beats_q[pair(j, i)];
        end
        if (j > i) begin
          choice[i] = choice[i] && beats_q[pair(i, j)];
        end
      end
    end
  end

  assign found = |slot_valid_q2;

endmodule
