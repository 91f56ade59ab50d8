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

  // Scan controls the reset from the pin
  assign reset = test_mode ? ~reset_n : ~sync_stage4;

endmodule
