// ============================================================================
// fg_sram_256x128.sv   256 x 128 table macro with test port
// ============================================================================

module fg_sram_256x128 (
  input  logic         clk,
  input  logic         mbist_mode,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_miscompare
);

  logic         macro_ce;
  logic         macro_clk;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  // Test port select
  assign macro_ce    = mbist_mode ? bist_ce : ce;
  assign macro_we    = mbist_mode ? bist_we : we;
  assign macro_addr  = mbist_mode ? bist_addr : addr;
  assign macro_wdata = mbist_mode ? {128{bist_data}} : wdata;

  // Macro clock gate
  // The macro's view charges its clock energy on every edge, whether it is
  // accessed or not, so the macro is clocked only in the cycles that access
  // it. The gate latches the macro's own chip enable, the net the macro
  // samples at the same edge, so it opens in every cycle that reads or
  // writes, in func and in mbist alike. scan_en opens it in shift.
  fg_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Read check
  always_ff @(posedge clk) begin
    bist_miscompare <= bist_check & (rdata != {128{bist_expect}});
  end

endmodule
