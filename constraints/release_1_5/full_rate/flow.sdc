# ============================================================================
# release_1_5/full_rate/flow.sdc   synthesis and layout of the full-rate grade
# ============================================================================

set clk_period 840
source constraints/release_1_5/flow.sdc

# Test-mode resets
# Paths through the test-mode reset gates exist only with test_mode at 1,
# where shift mode bounds them as scan inputs (10 ns less the scan input
# budget of 4 ns). The layout takes that bound, so that it spends no cells
# on a functional cycle for them.
set_max_delay 6000 -from $reset_ports -through [get_pins *u_pin_gate/Y]
