// ============================================================================
// scan_shift_tb.sv   shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam time PERIOD = 10ns;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              rst_n = 1'b1;
  logic              presetn = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic              mbist_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               desc_valid;
  wire  [351:0]      desc_data;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;

  cedrela_fg dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hv_valid    (1'b0),
    .hv_data     ('0),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (mbist_mode)
  );

  // Both clocks run at the shift rate, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // ==========================================================================
  // Chains from the netlist trace
  // ==========================================================================

  int length    [CHAINS];
  bit inverted  [CHAINS];
  int errors    [CHAINS];
  int checked   [CHAINS];

  // Alternating bits, then a single one walking through zeros, then ones.
  // The lone one arrives at exactly one cycle, so a chain of any other length
  // is caught.
  function automatic bit pattern(int chain, int cycle);
    int size = length[chain];
    if (cycle < size) return cycle[0];
    if (cycle == size) return 1'b1;
    if (cycle <= 2 * size) return 1'b0;
    if (cycle <= 3 * size) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    int cycles;
    int failed;
    int value;
    int size;
    logic expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value)) begin
        $fatal(1, "no length or inversion given for chain %0d", chain);
      end
      inverted[chain] = value[0];
      if (length[chain] < 1) $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      cycles = (4 * length[chain] + 1 > cycles) ? 4 * length[chain] + 1 : cycles;
    end

    // Each cycle samples the outputs and sets the inputs in the low phase,
    // half a period before the rising edge that shifts
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        size = length[chain];
        if (cycle >= size && cycle < 4 * size + 1) begin
          expected = pattern(chain, cycle - size) ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       chain, cycle, scan_out[chain], expected, cycle - size);
            end
          end
        end
        scan_in[chain] = (cycle < 3 * size + 1) ? pattern(chain, cycle) : 1'b0;
      end
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, output %s, %5d bits checked, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != 3 * length[chain] + 1) failed++;
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed the shift test", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
