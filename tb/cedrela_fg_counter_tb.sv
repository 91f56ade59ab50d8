// ============================================================================
// cedrela_fg_counter_tb.sv   testbench top that loads counter flops
// ============================================================================

`timescale 1ns/1ps

module cedrela_fg_counter_tb;

  cedrela_fg_tb bench_top ();

  // Counter load for test=counters. No run can reach 2^32 events and a write
  // only clears a counter, so the flops are forced here. Reaching into the
  // design keeps this top out of the portable testbench.
  always @(posedge bench_top.bus.counter_deposit) begin
    bench_top.dut.u_regs.counter[bench_top.bus.counter_index] = bench_top.bus.counter_value;
  end

endmodule
