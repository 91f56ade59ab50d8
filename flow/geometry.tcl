# ============================================================================
# geometry.tcl   macro row and channel positions
# ============================================================================

# The macro row lies flush with the south core edge. West to east it holds
# ways 0 and 1, the four state macros in two stacked columns, then ways 2 and
# 3. Each way's two address macros face each other across the way's channel,
# and the state columns face the central channel. Mirrored columns (MY) have
# their pins on the east side. Columns that turn their backs to each other
# stand MACRO_SPACING apart, as do the two stacked state macros, because the
# macros' M4 shapes reach their edges and break the spacing rule where they
# abut. The gap is too narrow for rows, so no narrow rows are left between
# macros. The west half is laid
# from the west core edge and the east half from the east edge, so both outer
# macros are flush and the central channel takes what rounding leaves.

proc snap_down {value origin step} { expr {floor(($value - $origin) / $step + 1e-6) * $step + $origin} }
proc snap_up   {value origin step} { expr {ceil(($value - $origin) / $step - 1e-6) * $step + $origin} }

proc macro_row_geometry {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set x0    [ord::dbu_to_microns [$core xMin]]
    set y0    [ord::dbu_to_microns [$core yMin]]
    set x1    [ord::dbu_to_microns [$core xMax]]

    set address [[ord::get_db] findMaster fakeram_256x128]
    set state   [[ord::get_db] findMaster fakeram_256x64]
    set width   [ord::dbu_to_microns [$address getWidth]]
    set height  [ord::dbu_to_microns [$address getHeight]]
    set state_height [ord::dbu_to_microns [$state getHeight]]
    if {[ord::dbu_to_microns [$state getWidth]] != $width || 2 * $state_height != $height} {
        error "state macros must stack two high to the height of the address macros"
    }

    set site [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set spacing [snap_up $::env(MACRO_SPACING) 0 $site]
    # The stacked macros keep their M4 pins on the M4 tracks
    set m4_pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
    set stack_spacing [snap_up $::env(MACRO_SPACING) 0 $m4_pitch]
    set free [expr {$x1 - $x0 - 10 * $width - $::env(STATE_CHANNEL) - 10 * $site - 4 * $spacing}]
    set channel [snap_down [expr {$free / 4.0}] 0 $site]
    if {$channel < $::env(WAY_CHANNEL_MIN)} {
        error [format "way channels of %.3f um are under the %s um minimum" $channel $::env(WAY_CHANNEL_MIN)]
    }

    # West half: way 0, way 1, west state column
    set columns {}
    set x $x0
    foreach {kind index orient gap} {way 0 MY 1 way 0 R0 0 way 1 MY 1 way 1 R0 0 state 0 MY 0} {
        set x [snap_up $x $x0 $site]
        lappend columns [dict create kind $kind index $index orient $orient x $x]
        set x [expr {$x + $width + ($gap ? $channel : $spacing)}]
    }
    # East half, from the east edge: way 3, way 2, east state column
    set east {}
    set x $x1
    foreach {kind index orient gap} {way 3 R0 1 way 3 MY 0 way 2 R0 1 way 2 MY 0 state 1 R0 0} {
        set x [snap_down [expr {$x - $width}] $x0 $site]
        set east [linsert $east 0 [dict create kind $kind index $index orient $orient x $x]]
        set x [expr {$x - ($gap ? $channel : $spacing)}]
    }
    set columns [concat $columns $east]

    # Channels between facing columns
    set channels {}
    foreach {west east name} {0 1 way0 2 3 way1 4 5 state 6 7 way2 8 9 way3} {
        set left  [expr {[dict get [lindex $columns $west] x] + $width}]
        set right [dict get [lindex $columns $east] x]
        lappend channels [dict create name $name x0 $left x1 $right]
    }
    set central [expr {[dict get [lindex $channels 2] x1] - [dict get [lindex $channels 2] x0]}]
    if {$central < $::env(STATE_CHANNEL) - 1e-6} {
        error [format "central channel of %.3f um is under %s um" $central $::env(STATE_CHANNEL)]
    }
    return [dict create columns $columns channels $channels core_x0 $x0 core_x1 $x1 core_y0 $y0 \
        width $width height $height state_height $state_height stack_spacing $stack_spacing \
        row_top [expr {$y0 + $height + $stack_spacing}]]
}
