# ============================================================================
# release_1_5/eco.sdc   base grade layout and ECO repair constraints
# ============================================================================

source constraints/release_1_5/flow.sdc

# Test-mode resets
# Paths through the test-mode reset gates exist only with test_mode at 1,
# where shift mode bounds them as scan inputs (10 ns less the scan input
# budget of 4 ns). The base grade's layout from release 1.4 and the release
# 1.2 ECO's repair take that bound, so that they spend no cells on the
# functional cycle that flow.sdc keeps on them for the release 1.1 layout.
set_max_delay 6000 -from $reset_ports -through [get_pins *u_pin_gate/Y]
