# ============================================================================
# eco.sdc   constraints for the functional ECO's repair
# ============================================================================

source constraints/flow.sdc

# Test-mode resets
# Paths through the test-mode reset gates exist only with test_mode at 1,
# where shift mode bounds them as scan inputs (10 ns less the scan input
# budget of 4 ns). The ECO's repair takes that bound too, so that it spends
# no cells on the functional cycle that flow.sdc keeps on them for the
# release 1.1 layout.
set_max_delay 6000 -from $reset_ports -through [get_pins *u_pin_gate/Y]
