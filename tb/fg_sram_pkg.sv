// ============================================================================
// fg_sram_pkg.sv   shared state of the memory simulation models
// ============================================================================

`timescale 1ns/1ps

package fg_sram_pkg;

  // The fault plusarg names the instance; the bench arms and disarms it here
  bit    fault_armed = 0;
  int    fault_matches = 0;
  string fault_instance = "";

  // Accesses with a definite chip enable and an unknown address or write enable
  int    unknown_accesses = 0;

  // Accesses that read a word, by which the bench times the memory test
  int    reads = 0;

endpackage
