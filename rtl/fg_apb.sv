// ============================================================================
// fg_apb.sv   APB3 slave and register bridge to clk
// ============================================================================

module fg_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic apb_reset;
  logic core_down;
  logic bridge_apb_reset;
  logic bridge_reset;

  fg_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // Core-in-reset flag on the APB side
  fg_reset_sync u_core_down_sync (
    .clk       (pclk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_down)
  );

  fg_reset_sync u_bridge_reset_sync (
    .clk       (clk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (bridge_apb_reset)
  );

  assign bridge_reset = core_reset | bridge_apb_reset;

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  logic        req;
  logic        ack;
  logic        ack_seen;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        pending;
  logic        raise;
  logic        complete_ok;
  logic        complete_error;

  fg_bit_sync u_ack_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (ack),
    .q     (ack_seen)
  );

  // Four-phase handshake. A new request waits until the previous
  // acknowledge has fallen, so nothing left over from a reset can complete it.
  assign pending        = apb_psel & apb_penable & ~apb_pready;
  assign complete_error = pending & core_down;
  assign complete_ok    = req & ack_seen & ~core_down;
  assign raise          = pending & ~req & ~ack_seen & ~core_down;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      req         <= raise | (req & ~ack_seen & ~core_down);
      apb_pready  <= complete_ok | complete_error;
      apb_pslverr <= complete_error | (complete_ok & resp_error);
      apb_prdata  <= complete_ok ? resp_rdata : '0;
    end
  end

  // Request word, held for the whole handshake
  always_ff @(posedge pclk) begin
    if (raise) begin
      req_addr  <= apb_paddr;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // clk side
  // --------------------------------------------------------------------------

  logic req_seen;
  logic start;

  fg_bit_sync u_req_sync (
    .clk   (clk),
    .reset (bridge_reset),
    .d     (req),
    .q     (req_seen)
  );

  assign start = req_seen & ~ack & ~access_valid & ~access_done;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      access_valid <= 1'b0;
      ack          <= 1'b0;
    end else begin
      access_valid <= start;
      ack          <= access_done | (ack & req_seen);
    end
  end

  // Request word into clk
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Response, held until the acknowledge falls
  always_ff @(posedge clk) begin
    if (access_done) begin
      resp_rdata <= access_rdata;
      resp_error <= access_error;
    end
  end

endmodule
