// ============================================================================
// fg_bench_if.sv   testbench side of the block's ports
// ============================================================================

`timescale 1ns/1ps

interface fg_bench_if;

  logic          clk;
  logic          rst_n;
  logic          hv_valid;
  logic [1087:0] hv_data;
  logic          desc_valid;
  logic [351:0]  desc_data;
  logic          pclk;
  logic          presetn;
  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          mbist_mode;

  // Counter load request, served by the counter testbench top alone
  logic          counter_deposit;
  int            counter_index;
  logic [31:0]   counter_value;

endinterface
