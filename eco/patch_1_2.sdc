# ============================================================================
# patch_1_2.sdc   timing goal for the patch logic
# ============================================================================

# The patch sits between registers and nets of the start, with no clock of
# its own. Every port is timed on a virtual clock of about half the core
# period, so that the counters' carry and the read terms are built for speed.
create_clock -name patch -period 450
set_input_delay  0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]
