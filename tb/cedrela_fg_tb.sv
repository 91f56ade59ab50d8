// ============================================================================
// cedrela_fg_tb.sv   self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module cedrela_fg_tb;

  import fg_bench_pkg::*;

  fg_bench_if bus ();
  fg_bench    bench;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  cedrela_fg dut (
    .clk         (bus.clk),
    .rst_n       (bus.rst_n),
    .hv_valid    (bus.hv_valid),
    .hv_data     (bus.hv_data),
    .desc_valid  (bus.desc_valid),
    .desc_data   (bus.desc_data),
    .pclk        (bus.pclk),
    .presetn     (bus.presetn),
    .apb_paddr   (bus.apb_paddr),
    .apb_psel    (bus.apb_psel),
    .apb_penable (bus.apb_penable),
    .apb_pwrite  (bus.apb_pwrite),
    .apb_pwdata  (bus.apb_pwdata),
    .apb_prdata  (bus.apb_prdata),
    .apb_pready  (bus.apb_pready),
    .apb_pslverr (bus.apb_pslverr),
    .scan_en     (bus.scan_en),
    .test_mode   (bus.test_mode),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out),
    .mbist_mode  (bus.mbist_mode)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    string text;
    real period_ns;
    int period_ps;
    int high_ps;
    period_ns = 0.941;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    bus.clk = 1'b0;
    forever begin
      #((period_ps - high_ps) * 1ps);
      bus.clk = 1'b1;
      #(high_ps * 1ps);
      bus.clk = 1'b0;
    end
  end

  // The APB clock starts at an odd phase and is unrelated to clk
  initial begin
    bus.pclk = 1'b0;
    #3.3ns;
    forever begin
      bus.pclk = 1'b1;
      #5ns;
      bus.pclk = 1'b0;
      #5ns;
    end
  end

  // ==========================================================================
  // Monitors and run
  // ==========================================================================

  always @(posedge bus.clk) begin
    if (bench != null) bench.drive_cycle();
  end

  always @(negedge bus.clk) begin
    if (bench != null) begin
      bench.monitor_cycle();
      bench.xprop_monitor();
    end
  end

  always @(posedge bus.pclk) begin
    if (bench != null) bench.pclk_edge();
  end

  always @(negedge bus.pclk) begin
    if (bench != null) bench.apb_monitor();
  end

  always @(bus.mbist_mode) begin
    if (bench != null) bench.mbist_change();
  end

  initial begin
    #2ms;
    bench.fail("watchdog: simulation time limit");
    bench.finish_run();
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
