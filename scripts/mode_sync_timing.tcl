# ============================================================================
# mode_sync_timing.tcl   where the mode synchronizer samples its pin
# ============================================================================

# One corner a session, so that no other corner's delays mix in
define_corners $::env(CORNER)
foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} { source $::env(CHECK_CASE) }

proc fail {message} {
    puts "FAIL mode-sync-timing: $message"
    exit 1
}

# Earliest and latest arrival of one edge at a pin, from report_arrival.
# The pin has no hold check, so the timer gives it no early arrival, and
# then the late one stands for both.
proc arrival {pin edge} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        fail "no arrival after the rising clk edge at [get_full_name $pin]"
    }
    set early [set ${edge}_early]
    set late  [set ${edge}_late]
    if {![string is double -strict $late]} { fail "no $edge arrival at [get_full_name $pin]" }
    if {![string is double -strict $early]} { set early $late }
    list $early $late
}

set port  [get_ports mbist_mode]
set clock [get_pins -quiet *u_mbist_mode_sync?sync_stage1*/CLK]
set data  [get_pins -quiet *u_mbist_mode_sync?sync_stage1*/D]
if {[llength $clock] != 1 || [llength $data] != 1} { fail "no single first stage of the mode synchronizer" }

# The pin's late delay to the first stage, less the input delay, over both
# edges
set delay 0.0
foreach edge {rise fall} {
    set port_late [lindex [arrival $port $edge] 1]
    set data_late [lindex [arrival $data $edge] 1]
    set delay [expr {max($delay, $data_late - $port_late)}]
}
lassign [arrival $clock rise] clock_early clock_late

# A change reaches the first stage after the pin delay and is sampled when
# the edge reaches the flip-flop. With the early delay taken as 0, the
# sampling point lies in this range after the edge at the clk pin.
set first [expr {$clock_early - $delay}]
set last  $clock_late
puts [format "Mode sync timing at %s: clock at the first stage %.1f to %.1f ps, pin to first stage at most %.1f ps, sampling point %.1f to %.1f ps after the clk pin edge" \
          $::env(CORNER) $clock_early $clock_late $delay $first $last]

# The range that the interface document gives, less the first stage's
# setup and hold times
if {$first < $::env(WINDOW_EARLY) || $last > $::env(WINDOW_LATE)} {
    fail [format "sampling point %.1f to %.1f ps at %s, outside %s to %s ps" $first $last $::env(CORNER) $::env(WINDOW_EARLY) $::env(WINDOW_LATE)]
}
