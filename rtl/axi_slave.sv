// ======================================================================
// axi_slave.sv
// AXI4-Lite slave, request side of the register handshake
// ======================================================================

module axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,

  // AXI4-Lite, byte address bits 1:0 ignored
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // request to the core clock
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,

  // response from the core clock
  input  logic        ack_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state_q;
  logic   strobe_ok_q;
  logic   awready_q;
  logic   wready_q;
  logic   arready_q;
  logic   bvalid_q;
  logic   rvalid_q;
  logic   toggle_q;

  // Access state
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state_q   <= IDLE;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      toggle_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
            state_q   <= ACCEPT;
          end else if (s_axi_arvalid) begin
            arready_q <= 1'b1;
            state_q   <= ACCEPT;
          end
        end

        // A bad strobe is answered here and never reaches the core
        ACCEPT: begin
          awready_q <= 1'b0;
          wready_q  <= 1'b0;
          arready_q <= 1'b0;
          if (request_write && !strobe_ok_q) begin
            bvalid_q <= 1'b1;
            state_q  <= RESPOND;
          end else begin
            toggle_q <= !toggle_q;
            state_q  <= WAIT;
          end
        end

        WAIT: begin
          if (ack_toggle == toggle_q) begin
            bvalid_q <= request_write;
            rvalid_q <= !request_write;
            state_q  <= RESPOND;
          end
        end

        RESPOND: begin
          if (bvalid_q && s_axi_bready) begin
            bvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
          if (rvalid_q && s_axi_rready) begin
            rvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Request holding registers, qualified by the state
  always_ff @(posedge axi_clk) begin
    if (state_q == IDLE) begin
      if (s_axi_awvalid && s_axi_wvalid) begin
        request_write <= 1'b1;
        request_addr  <= s_axi_awaddr[11:2];
        request_wdata <= s_axi_wdata;
        strobe_ok_q   <= s_axi_wstrb == 4'hF;
      end else begin
        request_write <= 1'b0;
        request_addr  <= s_axi_araddr[11:2];
      end
    end
  end

  // Response registers
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else if (state_q == ACCEPT && request_write && !strobe_ok_q) begin
      s_axi_bresp <= SLVERR;
    end else if (state_q == WAIT && ack_toggle == toggle_q) begin
      s_axi_bresp <= response_error ? SLVERR : OKAY;
      s_axi_rresp <= response_error ? SLVERR : OKAY;
      s_axi_rdata <= response_rdata;
    end
  end

  // The ready registers clear only at the end of the first reset cycle
  assign s_axi_awready  = awready_q && !axi_reset;
  assign s_axi_wready   = wready_q && !axi_reset;
  assign s_axi_arready  = arready_q && !axi_reset;
  assign s_axi_bvalid   = bvalid_q;
  assign s_axi_rvalid   = rvalid_q;
  assign request_toggle = toggle_q;

endmodule
