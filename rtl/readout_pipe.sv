// ======================================================================
// readout_pipe.sv
// Readout bus crossing, two flop stages
// ======================================================================

module readout_pipe (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic [7:0]   in_tag,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_tag,
  output logic         out_valid
);

  logic [255:0] stage1_data;
  logic [7:0]   stage1_tag;
  logic         stage1_valid;
  logic [255:0] stage2_data;
  logic [7:0]   stage2_tag;
  logic         stage2_valid;

  // The bus has no reset: two edges flush it
  always_ff @(posedge clk) begin
    stage1_data  <= in_data;
    stage1_tag   <= in_tag;
    stage1_valid <= in_valid;
    stage2_data  <= stage1_data;
    stage2_tag   <= stage1_tag;
    stage2_valid <= stage1_valid;
  end

  assign out_data  = stage2_data;
  assign out_tag   = stage2_tag;
  assign out_valid = stage2_valid;

endmodule
