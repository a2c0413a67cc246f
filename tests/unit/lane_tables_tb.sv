// ======================================================================
// lane_tables_tb.sv
// Reciprocal and angle tables against the reference model
// ======================================================================

module lane_tables_tb;

  localparam int VARIANCES = 32767;

  logic clk = 1'b0;

  always #0.52 clk = !clk;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic [14:0]        variance;
  logic [15:0]        rinv;
  logic [3:0]         exponent;
  logic [4:0]         angle;
  logic signed [15:0] tan;
  logic [15:0]        sec;

  lane_reciprocal u_reciprocal (
    .clk              (clk),
    .normalize_enable (1'b1),
    .lookup_enable    (1'b1),
    .test_enable      (1'b0),
    .variance         (variance),
    .rinv             (rinv),
    .exponent         (exponent)
  );

  angle_table u_angle_table (
    .angle (angle),
    .tan   (tan),
    .sec   (sec)
  );

  // ====================================================================
  // Run
  // ====================================================================

  logic [31:0] words [VARIANCES + 32];
  int          errors;
  int          compared;

  task automatic check(input string what, input int index, input logic [31:0] got, input logic [31:0] want);
    compared++;
    if (got != want) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s %0d: got %h want %h", what, index, got, want);
      end
    end
  endtask

  initial begin
    string path;

    errors   = 0;
    compared = 0;
    variance = 15'd1;
    angle    = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "lane_tables_tb: +vectors=FILE is required");
    end
    $readmemh(path, words);

    // reciprocal, one variance a cycle, two cycles of latency
    @(negedge clk);
    for (int s = 1; s <= VARIANCES + 1; s++) begin
      if (s <= VARIANCES) begin
        variance = 15'(s);
      end
      @(negedge clk);
      if (s >= 2) begin
        check("reciprocal", s - 1, {12'd0, exponent, rinv}, words[s - 2]);
      end
    end

    // angles
    for (int a = 0; a < 32; a++) begin
      angle = 5'(a);
      #0.1;
      check("angle", a, {tan, sec}, words[VARIANCES + a]);
    end

    $display("lane_tables_tb: compared %0d, mismatches %0d", compared, errors);
    if (errors == 0 && compared == VARIANCES + 32) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
