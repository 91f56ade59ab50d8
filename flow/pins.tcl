# ============================================================================
# pins.tcl   pin placement by rule
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Bits of one bus port, lowest index first
proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} { error "no port matches $name\[*\]" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc scalar {name} {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "no port $name" }
    return $name
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Ingress lane order, west to east: the valid, then byte lanes from lane 0,
# with bit 0 of each lane westmost. Ascending bit index gives exactly that.
set north [concat [scalar hv_valid] [bus_bits hv_data] [scalar desc_valid] [bus_bits desc_data]]

# Spread evenly over the whole edge. M5 takes every pin while the pitch leaves
# NORTH_PIN_TRACKS tracks to each, else pins alternate between M5 and M7.
set pitch [expr {($die_x1 - $die_x0) / [llength $north]}]
set layers M5
if {$pitch < $::env(NORTH_PIN_TRACKS) * [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]} {
    set layers {M5 M7}
}
set index 0
foreach name $north {
    set x [expr {$die_x0 + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
        -location [list $x $die_y1] -force_to_die_boundary
    incr index
}
puts [format "North edge: %d pins at %.3f um on %s" [llength $north] $pitch $layers]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

set geometry [macro_row_geometry]
proc channel_centre {geometry name} {
    foreach channel [dict get $geometry channels] {
        if {[dict get $channel name] eq $name} {
            return [expr {([dict get $channel x0] + [dict get $channel x1]) / 2.0}]
        }
    }
}
set south_pitch [expr {6 * [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]}]

proc place_group {names centre pitch y} {
    set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [expr {$start + $index * $pitch}] $y] -force_to_die_boundary
        incr index
    }
}

# APB with its clock and reset in the middle of the group, at the mouth of the way 0 channel
set apb [concat [bus_bits apb_paddr] [scalar apb_psel] [scalar apb_penable] [scalar apb_pwrite] \
    [bus_bits apb_pwdata] [scalar pclk] [scalar presetn] [bus_bits apb_prdata] [scalar apb_pready] [scalar apb_pslverr]]
place_group $apb [channel_centre $geometry way0] $south_pitch $die_y0

# Core clock at the middle of the edge, under the central channel, reset beside it
place_group [list [scalar rst_n] [scalar clk]] [expr {($die_x0 + $die_x1) / 2.0 - $south_pitch / 2.0}] $south_pitch $die_y0

# Scan and test at the mouth of the way 3 channel, each chain's input beside its output
set scan [list [scalar test_mode] [scalar mbist_mode] [scalar scan_en]]
foreach in [bus_bits scan_in] out [bus_bits scan_out] { lappend scan $in $out }
place_group $scan [channel_centre $geometry way3] $south_pitch $die_y0

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}
