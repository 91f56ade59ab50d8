// ============================================================================
// fg_hash.sv   keyed Toeplitz hash of the key to a set
// ============================================================================

module fg_hash #(
  parameter int WALK_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [WALK_DEPTH-1:1] stage_valid,
  input  logic [255:0]          addresses,
  // Seed bit 295 never reaches the set, because the highest pair is key bit
  // 287 with set bit 7.
  input  logic [295:0]          seed,
  input  logic [31:0]           ident,
  output logic [7:0]            set
);

  // Set bit j is the parity of key bit i AND seed bit i + j over the key.
  // The addresses are hashed from cycle 1 and the Identification in cycle
  // WALK_DEPTH + 1. The seed bits of the Identification part travel with the
  // vector, so that both parts use the seed of cycle 1.

  // --------------------------------------------------------------------------
  // Address part, cycles 1 and 2
  // --------------------------------------------------------------------------

  logic [7:0][7:0] partial;
  logic            partial_clk;
  logic [7:0][7:0] partial_q;
  logic [38:0]     partial_seed_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int g = 0; g < 8; g++) begin
        partial[j][g] = ^(addresses[32*g +: 32] & seed[32*g + j +: 32]);
      end
    end
  end

  fg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_q      <= partial;
    partial_seed_q <= seed[294:256];
  end

  // --------------------------------------------------------------------------
  // Carry to cycle WALK_DEPTH + 1
  // --------------------------------------------------------------------------

  for (genvar s = 2; s <= WALK_DEPTH; s++) begin : g_stage
    logic [7:0]  address_set_in;
    logic [38:0] seed_high_in;
    logic        gated_clk;
    logic [7:0]  address_set_q;
    logic [38:0] seed_high_q;

    if (s == 2) begin : g_fold
      always_comb begin
        for (int j = 0; j < 8; j++) begin
          address_set_in[j] = ^partial_q[j];
        end
      end
      assign seed_high_in = partial_seed_q;
    end else begin : g_carry
      assign address_set_in = g_stage[s-1].address_set_q;
      assign seed_high_in   = g_stage[s-1].seed_high_q;
    end

    fg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      address_set_q <= address_set_in;
      seed_high_q   <= seed_high_in;
    end
  end

  // --------------------------------------------------------------------------
  // Identification part and set, cycle WALK_DEPTH + 1
  // --------------------------------------------------------------------------

  logic [38:0] seed_high;
  logic [7:0]  next_set;

  assign seed_high = g_stage[WALK_DEPTH].seed_high_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      next_set[j] = g_stage[WALK_DEPTH].address_set_q[j] ^ (^(ident & seed_high[j +: 32]));
    end
  end

  always_ff @(posedge clk) begin
    set <= next_set;
  end

endmodule
