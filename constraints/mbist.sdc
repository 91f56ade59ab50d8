# ============================================================================
# mbist.sdc   memory self-test mode
# ============================================================================

# Grade
# The base grade runs the core clock at 941 ps. The full-rate grade's mode
# files set clk_period before they source this file.
if {![info exists clk_period]} {
    set clk_period 941
}
set core_period $clk_period
source constraints/clocks.sdc

# Mode
# Self-test holds scan shifting off
set_case_analysis 0 [get_ports scan_en]
# Resets come from their synchronizers, not the pins
set_case_analysis 0 [get_ports test_mode]
# Memory test mode stands, so its synchronizer holds 1
set_case_analysis 1 [get_ports mbist_mode]

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# Resets
# With test_mode at 0 the test-mode reset gates are closed, so the reset pins
# reach only the clear pins of the synchronizers' first two stages. Those
# keep a bound of one core cycle.
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports

# Scan ports
# They carry no data outside shift mode and have no budget here. Each keeps a
# bound of one core cycle and no hold check, as an asynchronous port does.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
