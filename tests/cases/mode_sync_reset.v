// ============================================================================
// mode_sync_reset.v   mode synchronizer cleared by the core reset
// ============================================================================

module cedrela_fg (
  input  clk,
  input  reset_n,
  input  mbist_mode,
  output memory_test_n
);

  wire stage1_d;
  wire stage1_n;

  // Synchronous clear in front of the first stage
  AND2x2_ASAP7_75t_R clear_gate (.A(reset_n), .B(mbist_mode), .Y(stage1_d));
  DFFHQNx1_ASAP7_75t_R \u_mbist_mode_sync.sync_stage1$_DFF_P_ (.CLK(clk), .D(stage1_d), .QN(stage1_n));
  DFFHQNx1_ASAP7_75t_R \u_mbist_mode_sync.sync_stage2$_DFF_P_ (.CLK(clk), .D(stage1_n), .QN(memory_test_n));

endmodule
