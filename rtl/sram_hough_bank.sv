// ======================================================================
// sram_hough_bank.sv
// Hough bank register file with gated clocks and output register
// ======================================================================

module sram_hough_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic        read_clk;
  logic        write_clk;
  logic [63:0] ram_rdata;
  logic        read_q;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // Whole words are written, so every mask bit is set
  fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (ram_rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // output register
  always_ff @(posedge clk) begin
    read_q <= ren;
    if (read_q) begin
      rdata <= ram_rdata;
    end
  end

endmodule
