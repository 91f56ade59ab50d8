# ============================================================================
# port_buffers.tcl   input port buffers beside their pins
# ============================================================================

# Timing-driven placement pulls some input port buffers up to 100 um toward
# their loads, and the port's own net then runs that far. A timing view
# holds that net as a lumped pin load, so its arcs on such a port differ
# from the routed block by several ps. Each input's buffer is moved beside
# its pin, and the long wire then lies behind the buffer, inside the view.
# Only from release 1.6 (PORT_BUFFERS_AT_PINS = 1), so that the earlier
# layouts rebuild as they were.
if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    set farthest 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads [$net getITerms]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue

        # Nearest row end of the core to the pin
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set width  [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - $height : [$core yMin]}]

        lassign [$buffer getLocation] old_x old_y
        set distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
        if {$distance > $farthest} { set farthest $distance }
        $buffer setLocation $x $y
        incr moved
    }
    puts [format "Port buffers beside their pins: %d, the farthest moved %.1f um" $moved [ord::dbu_to_microns $farthest]]
}
