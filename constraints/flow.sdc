# ============================================================================
# flow.sdc   constraints for synthesis and layout
# ============================================================================

# The layout is built once for all three modes. The mode inputs stay free, so
# that shift paths get hold repair and the BIST multiplexers are timed, and the
# mode files then hold them by case analysis.

# Grade
# The base grade runs the core clock at 941 ps. The full-rate grade's mode
# files set clk_period before they source this file.
if {![info exists clk_period]} {
    set clk_period 941
}
set core_period $clk_period
source constraints/clocks.sdc
source constraints/derates.sdc
source constraints/ports.sdc

# Resets
# The layout is timed with test_mode free, so the paths through the
# test-mode reset gates are timed at the functional period too. Every path
# from the reset pins keeps the bound of one core cycle that the flow has had
# since release 1.0.
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
source constraints/crossings.sdc

# Header vector hold allowance
# The flow's extraction and its choice of reference register read the header
# vector's input paths 6 to 9 ps better at FF than sign-off does, so the
# flow repairs their hold against a least input delay 10 ps below that of
# the mode constraints.
set_input_delay {*}$core_outside -min -10 $header_ports

# Mode inputs
# scan_en and test_mode change only at the shift rate or while the clocks
# are stopped. They keep a bound of one shift cycle and no hold check.
set mode_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside 0 $mode_ports
set_max_delay 10000 -ignore_clock_latency -from $mode_ports
set_false_path -hold -from $mode_ports

# Memory test mode
# mbist_mode has no clock and reaches only the first stage of its
# synchronizer. It keeps the bound of an asynchronous input, one core cycle
# and no hold check.
set_input_delay {*}$core_outside 0 [get_ports mbist_mode]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports mbist_mode]
set_false_path -hold -from [get_ports mbist_mode]

# Scan data at the share of the period that shift mode gives it
set scan_budget [expr {0.4 * $core_period}]
source constraints/scan.sdc
