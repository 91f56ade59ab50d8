# ============================================================================
# release_1_5/shift.sdc   scan shift mode
# ============================================================================

# Grade
# The base grade runs the core clock at 941 ps. The full-rate grade's mode
# files set clk_period before they source this file. Shift
# runs at 10 ns in both grades, and clk_period bounds the crossings alone.
if {![info exists clk_period]} {
    set clk_period 941
}
set core_period 10000
source constraints/clocks.sdc

# Mode
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Resets come straight from the pins, past the synchronizers
set_case_analysis 1 [get_ports test_mode]
# The macros stay on the table's ports
set_case_analysis 0 [get_ports mbist_mode]

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
set scan_budget 4000
source constraints/scan.sdc

# Resets
# In test mode the reset pins also drive every functional flip-flop's
# synchronous reset through the test-mode gates. Scan controls them there
# like a scan input, so every path from them gets the shift period less the
# scan input budget, synchronizer clears included. Clock latency counts at
# both ends, as it does for scan_in.
set_max_delay [expr {$core_period - $scan_budget}] -from $reset_ports
