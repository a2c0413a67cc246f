// ======================================================================
// axi_core.sv
// Core-clock side of the register handshake
// ======================================================================

module axi_core #(
  parameter int E = 18
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         axi_reset,

  // request from the AXI clock
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [11:2]  request_addr,
  input  logic [31:0]  request_wdata,

  // response to the AXI clock
  output logic         ack_toggle,
  output logic         response_error,
  output logic [31:0]  response_rdata,

  // configuration registers
  input  logic         run,
  input  logic         idle,
  output logic         reg_write,
  output logic [8:2]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,

  // radius table through intake
  output logic         radius_cfg_we,
  output logic         radius_cfg_re,
  output logic [7:0]   radius_cfg_addr,
  output logic [63:0]  radius_cfg_wdata,
  input  logic [63:0]  radius_cfg_rdata,

  // candidate file through track output
  output logic         cand_read_request,
  output logic [4:0]   cand_read_entry,
  input  logic         cand_read_ack,
  input  logic [101:0] cand_read_data
);

  // ====================================================================
  // Toggle detect and request copy
  // ====================================================================

  // The request fields are stable from before the toggle until the
  // acknowledge, so the copy loads them in the cycle that sees the toggle.
  logic         request_q;
  logic         write_q;
  logic [11:2]  addr_q;
  logic [31:0]  wdata_q;
  logic         request_clk;

  // The toggle pair and everything in flight belong to the AXI reset
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request_toggle;
    end
  end

  // The toggle comes straight from a flop of the AXI slave
  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_toggle != request_q || reset),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= request_write;
    addr_q  <= request_addr;
    wdata_q <= request_wdata;
  end

  // ====================================================================
  // Address decode and read data
  // ====================================================================

  logic [11:0] byte_addr;
  logic        decoded_q;
  logic        is_ctrl_q;
  logic        is_register_q;
  logic        is_table_q;
  logic        is_cand_q;
  logic        is_radius_q;
  logic [31:0] read_data_q;
  logic        decode_clk;

  assign byte_addr = {addr_q, 2'b00};
  assign reg_addr  = addr_q[8:2];
  assign reg_wdata = wdata_q;

  // One cycle decodes the address and reads the registers, so the
  // commit cycle after it holds only the checks.
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      decoded_q <= 1'b0;
    end else begin
      decoded_q <= request_q;
    end
  end

  clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (request_q != decoded_q || reset),
    .test_enable (scan_en),
    .gclk        (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    is_ctrl_q     <= byte_addr == 12'h000;
    is_register_q <= byte_addr <= 12'h008
                     || (byte_addr >= 12'h010 && byte_addr <= 12'h024)
                     || (byte_addr >= 12'h040 && byte_addr <= 12'h05C)
                     || (byte_addr >= 12'h100 && byte_addr < 12'h100 + 12'(8 * 24));
    is_table_q    <= (byte_addr >= 12'h010 && byte_addr <= 12'h024)
                     || (byte_addr >= 12'h100 && byte_addr < 12'h100 + 12'(8 * 24))
                     || byte_addr[11];
    is_cand_q     <= byte_addr >= 12'h400 && byte_addr < 12'h400 + 12'(16 * E);
    is_radius_q   <= byte_addr[11];
    read_data_q   <= reg_rdata;
  end

  // ====================================================================
  // Commit
  // ====================================================================

  logic ack_q;
  logic busy_q;
  logic pending;
  logic answer;
  logic core_running;
  logic tables_open;
  logic write_ok;
  logic read_ok;
  logic start_radius_read;
  logic start_cand_read;
  logic single;
  logic open_q;

  // Nothing is committed while either reset is asserted. During the core
  // reset a pending access is still answered, with SLVERR.
  assign pending      = decoded_q != ack_q && !busy_q;
  assign answer       = pending && !axi_reset;
  assign core_running = !reset;
  assign tables_open  = !run && idle;

  always_comb begin
    write_ok = is_ctrl_q || (tables_open && is_table_q);
    read_ok  = is_register_q || is_cand_q || (tables_open && is_radius_q);
  end

  assign reg_write         = answer && core_running && write_q && write_ok && !is_radius_q;
  assign start_radius_read = answer && core_running && !write_q && read_ok && is_radius_q;
  assign start_cand_read   = answer && core_running && !write_q && is_cand_q;
  assign single            = answer && !start_radius_read && !start_cand_read;

  // Every commit, table access and response falls in a cycle with an
  // access open, so the registers below load only then.
  logic commit_clk;
  logic response_clk;

  assign open_q = decoded_q != ack_q;

  clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (open_q || reset),
    .test_enable (scan_en),
    .gclk        (commit_clk)
  );

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (open_q || reset || axi_reset),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  // ====================================================================
  // Radius table staging and access
  // ====================================================================

  logic [31:0] staging_q;
  logic        radius_wait1_q;
  logic        radius_wait2_q;

  always_ff @(posedge commit_clk) begin
    if (reset) begin
      staging_q <= '0;
    end else if (answer && write_q && write_ok && is_radius_q && !addr_q[2]) begin
      staging_q <= wdata_q;
    end
  end

  // A committed table write must still reach the SRAM if a reset
  // follows at once, so these pulses are cleared by their own input.
  always_ff @(posedge clk) begin
    radius_cfg_we <= answer && core_running && write_q && write_ok && is_radius_q && addr_q[2];
    radius_cfg_re <= start_radius_read;
  end

  always_ff @(posedge commit_clk) begin
    radius_cfg_addr  <= addr_q[10:3];
    radius_cfg_wdata <= {wdata_q, staging_q};
  end

  always_ff @(posedge clk) begin
    if (axi_reset || reset) begin
      radius_wait1_q <= 1'b0;
      radius_wait2_q <= 1'b0;
    end else begin
      radius_wait1_q <= radius_cfg_re;
      radius_wait2_q <= radius_wait1_q;
    end
  end

  // ====================================================================
  // Candidate debug read
  // ====================================================================

  always_ff @(posedge clk) begin
    if (axi_reset || reset) begin
      cand_read_request <= 1'b0;
    end else if (start_cand_read) begin
      cand_read_request <= 1'b1;
    end else if (cand_read_ack) begin
      cand_read_request <= 1'b0;
    end
  end

  always_ff @(posedge commit_clk) begin
    if (start_cand_read) begin
      cand_read_entry <= addr_q[8:4];
    end
  end

  // ====================================================================
  // Response
  // ====================================================================

  logic        radius_done;
  logic        cand_done;
  logic        abandon;
  logic [31:0] radius_half;
  logic [31:0] cand_word;

  assign radius_done = radius_wait2_q;
  assign cand_done   = cand_read_request && cand_read_ack;
  assign abandon     = busy_q && reset;
  assign radius_half = addr_q[2] ? radius_cfg_rdata[63:32] : radius_cfg_rdata[31:0];

  always_comb begin
    case (addr_q[3:2])
      2'd0:    cand_word = {cand_read_data[31:16], cand_read_data[15:0]};
      2'd1:    cand_word = {cand_read_data[63:48], cand_read_data[47:32]};
      2'd2:    cand_word = {4'd0, cand_read_data[91:80], cand_read_data[79:64]};
      default: cand_word = {22'd0, cand_read_data[101:100], cand_read_data[99:97], cand_read_data[96:92]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      ack_q  <= 1'b0;
      busy_q <= 1'b0;
    end else if (single) begin
      ack_q <= !ack_q;
    end else if (start_radius_read || start_cand_read) begin
      busy_q <= 1'b1;
    end else if (abandon || (busy_q && (radius_done || cand_done))) begin
      ack_q  <= !ack_q;
      busy_q <= 1'b0;
    end
  end

  // A table or candidate read is never abandoned or done in the cycle
  // that starts it, so its start needs no branch here.
  always_ff @(posedge response_clk) begin
    if (axi_reset) begin
      response_error <= 1'b0;
      response_rdata <= '0;
    end else if (single) begin
      response_error <= !core_running || !(write_q ? write_ok : read_ok);
      response_rdata <= (core_running && !write_q && read_ok) ? read_data_q : '0;
    end else if (abandon) begin
      response_error <= 1'b1;
      response_rdata <= '0;
    end else if (busy_q && (radius_done || cand_done)) begin
      response_error <= 1'b0;
      response_rdata <= radius_done ? radius_half : cand_word;
    end
  end

  assign ack_toggle = ack_q;

endmodule
