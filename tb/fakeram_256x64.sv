// ============================================================================
// fakeram_256x64.sv   simulation model of the 64-bit table macro
// ============================================================================

`timescale 1ns/1ps

module fakeram_256x64 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [63:0]      wd_in,
  output logic [63:0]      rd_out
);

  localparam int BITS  = 64;
  localparam int WORDS = 256;

  logic [BITS-1:0] memory [WORDS];

  // Fault selection
  bit    fault_here;
  int    fault_bit;
  logic  fault_value;
  string pattern;
  string name;

  initial begin
    fault_here = 0;
    fault_bit = 0;
    fault_value = 1'b1;
    name = $sformatf("%m");
    if ($test$plusargs("sram_list")) $display("SRAM %s", name);
    if ($value$plusargs("sram_fault=%s", pattern) && contains(name, pattern)) begin
      fault_here = 1;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 0;
      if (!$value$plusargs("sram_fault_value=%b", fault_value)) fault_value = 1'b1;
      fault_bit = fault_bit % BITS;
      fg_sram_pkg::fault_matches++;
      fg_sram_pkg::fault_instance = name;
    end
  end

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // Read before write; an unknown address or write enable spoils the array
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || $isunknown(addr_in) || $isunknown(we_in)) begin
      if (ce_in === 1'b1) fg_sram_pkg::unknown_accesses++;
      if (ce_in === 1'b1 || we_in !== 1'b0)
        for (int i = 0; i < WORDS; i++) memory[i] <= 'x;
      rd_out <= 'x;
    end else begin
      logic [BITS-1:0] word;
      word = memory[addr_in];
      if (fault_here && fg_sram_pkg::fault_armed) word[fault_bit] = fault_value;
      rd_out <= word;
      if (we_in) memory[addr_in] <= wd_in;
      else fg_sram_pkg::reads++;
    end
  end

endmodule
