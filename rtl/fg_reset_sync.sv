// ============================================================================
// fg_reset_sync.sv   reset synchronizer with scan bypass
// ============================================================================

module fg_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage3;
  logic sync_stage4;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // These two stages have no clear, so that assertion also reaches the logic
  // on a clock edge.
  always_ff @(posedge clk) begin
    sync_stage3 <= sync_stage2;
    sync_stage4 <= sync_stage3;
  end

  // Scan controls the reset from the pin. The pin path is a kit cell of its
  // own, so that synthesis cannot merge reset_n and test_mode into one gate,
  // and case analysis on test_mode cuts the path in functional mode.
  logic test_mode_n;
  logic pin_reset;

  assign test_mode_n = ~test_mode;

  NOR2xp33_ASAP7_75t_R u_pin_gate (
    .Y (pin_reset),
    .A (reset_n),
    .B (test_mode_n)
  );

  assign reset = pin_reset | (test_mode_n & ~sync_stage4);

endmodule
