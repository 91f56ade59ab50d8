# ============================================================================
# taps.tcl   well taps and their reach
# ============================================================================

# Rows are cut round the macros and every row piece gets endcaps and taps.
# ASAP7 allows 30 um from any cell to a tap, and rows under 14 um beside a
# macro get no taps, which the channel widths rule out. Each row piece that is
# kept is checked here, the channels' rows first among them.

tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set limit 30.0

# Tap centres by row
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

set worst 0.0
set short 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y  [$box yMin]
    set centres {}
    if {[dict exists $taps $y]} {
        foreach centre [dict get $taps $y] {
            if {$centre >= $x0 && $centre <= $x1} { lappend centres $centre }
        }
    }
    if {![llength $centres]} {
        error [format "row %s (%.3f to %.3f um at %.3f um) has no tap" [$row getName] \
            [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y]]
    }
    set centres [lsort -integer $centres]
    set reach [expr {max([lindex $centres 0] - $x0, $x1 - [lindex $centres end])}]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    set worst [expr {max($worst, [ord::dbu_to_microns $reach])}]
}
if {$worst > $limit} {
    error [format "a row site lies %.2f um from its nearest tap, over %.1f um" $worst $limit]
}
puts [format "Taps: %d rows, farthest site %.2f um from a tap" [llength [$block getRows]] $worst]

# Spare cells go in between the taps and the power grid
if {[env_var_exists_and_non_empty SPARE_CELLS] && $::env(SPARE_CELLS)} {
    source [file join $::env(FLOW_DIR) spares.tcl]
}
