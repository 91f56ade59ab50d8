// ============================================================================
// mode_sync_unsynchronized.v   mode pin gating a register past its synchronizer
// ============================================================================

module cedrela_fg (
  input  clk,
  input  hv_valid,
  input  mbist_mode,
  output valid_n,
  output memory_test_n
);

  wire stage1_n;
  wire accept;

  DFFHQNx1_ASAP7_75t_R \u_mbist_mode_sync.sync_stage1$_DFF_P_ (.CLK(clk), .D(mbist_mode), .QN(stage1_n));
  DFFHQNx1_ASAP7_75t_R \u_mbist_mode_sync.sync_stage2$_DFF_P_ (.CLK(clk), .D(stage1_n), .QN(memory_test_n));

  // Raw pin into the input valid register
  AND2x2_ASAP7_75t_R accept_gate (.A(hv_valid), .B(mbist_mode), .Y(accept));
  DFFHQNx1_ASAP7_75t_R \u_ingress.valid$_SDFF_PP0_ (.CLK(clk), .D(accept), .QN(valid_n));

endmodule
