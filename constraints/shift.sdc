# ============================================================================
# shift.sdc   scan shift mode
# ============================================================================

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
