// ======================================================================
// sram_hit_buffer.sv
// Hit buffer SRAM with gated clock and output register
// ======================================================================

module sram_hit_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        ram_clk;
  logic [31:0] ram_rdata;
  logic        read_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  fakeram7_256x32 u_ram (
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
