// ======================================================================
// sram_radius_table.sv
// Radius table SRAM with gated clock and output register
// ======================================================================

module sram_radius_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ram_clk;
  logic [63:0] ram_rdata;
  logic        read_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (ram_rdata)
  );

  // output register
  always_ff @(posedge clk) begin
    read_q <= ce && !we;
    if (read_q) begin
      rdata <= ram_rdata;
    end
  end

endmodule
