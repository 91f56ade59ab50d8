#!/usr/bin/env tclsh
# ============================================================================
# bump_sources.tcl   supply bump feed points from the layout
# ============================================================================

# Usage: tclsh scripts/bump_sources.tcl LAYOUT.def OUTPUT.toml
#
# Bumps of each rail stand on a 50 um pitch, VDD and VSS staggered by half a
# pitch in both directions, as on the chip's bump grid. The grid is centred on
# the die. Each bump feeds every M9 strap of its net under a 16 um square
# footprint, at points spread along the strap inside the footprint.

lassign $argv def_file toml_file
if {$def_file eq "" || $toml_file eq ""} {
    puts stderr "usage: tclsh bump_sources.tcl LAYOUT.def OUTPUT.toml"
    exit 1
}

set pitch     50.0
set footprint 16.0
set layer     M9
set points_along 3

# ----------------------------------------------------------------------------
# Outline and straps from the DEF
# ----------------------------------------------------------------------------

set units 0
set die {}
set straps [dict create VDD {} VSS {}]
set net ""
set in_special 0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[string match "SPECIALNETS *" $line]} { set in_special 1; continue }
    if {!$in_special} continue
    if {[string match "END SPECIALNETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set net [expr {$name in {VDD VSS} ? $name : ""}]
        continue
    }
    if {$net eq ""} continue
    # Straight strap segments on the top layer: ( x y ) ( x|* y|* )
    if {[regexp "(?:ROUTED|NEW) $layer (\\d+) \\+ SHAPE STRIPE \\( (-?\\d+) (-?\\d+) \\) \\( (\\S+) (\\S+) \\)" \
            $line -> width ax ay bx by]} {
        if {$bx eq "*"} { set bx $ax }
        if {$by eq "*"} { set by $ay }
        dict lappend straps $net [list $width $ax $ay $bx $by]
    }
}
close $channel

if {!$units || ![llength $die]} { error "$def_file has no units or die area" }
foreach name {VDD VSS} {
    if {![llength [dict get $straps $name]]} { error "$def_file has no $layer straps on $name" }
}
lassign [lmap value $die { expr {double($value) / $units} }] die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------

# Centres of one rail's bumps: a lattice of the pitch, shifted by offset, that
# keeps each footprint whole over the die
proc bump_centres {die_x0 die_y0 die_x1 die_y1 pitch offset footprint} {
    set half [expr {$footprint / 2.0}]
    set cx [expr {($die_x0 + $die_x1) / 2.0 + $offset}]
    set cy [expr {($die_y0 + $die_y1) / 2.0 + $offset}]
    set xs {}
    set x [expr {$cx - ceil(($cx - $die_x0 - $half) / $pitch) * $pitch}]
    for {} {$x + $half <= $die_x1 + 1e-6} {set x [expr {$x + $pitch}]} {
        if {$x - $half >= $die_x0 - 1e-6} { lappend xs $x }
    }
    set ys {}
    set y [expr {$cy - ceil(($cy - $die_y0 - $half) / $pitch) * $pitch}]
    for {} {$y + $half <= $die_y1 + 1e-6} {set y [expr {$y + $pitch}]} {
        if {$y - $half >= $die_y0 - 1e-6} { lappend ys $y }
    }
    set centres {}
    foreach y $ys { foreach x $xs { lappend centres [list $x $y] } }
    return $centres
}

# VDD a quarter pitch below and left of the centre, VSS a quarter above and right
set quarter [expr {$pitch / 4.0}]
set bumps [dict create \
    VDD [bump_centres $die_x0 $die_y0 $die_x1 $die_y1 $pitch [expr {-$quarter}] $footprint] \
    VSS [bump_centres $die_x0 $die_y0 $die_x1 $die_y1 $pitch $quarter $footprint]]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Points lie on the strap's centre line, spread evenly over the part of it
# that the footprint covers
set sources [dict create VDD {} VSS {}]
set report {}
foreach name {VDD VSS} {
    foreach centre [dict get $bumps $name] {
        lassign $centre bx by
        set fx0 [expr {$bx - $footprint / 2.0}]
        set fx1 [expr {$bx + $footprint / 2.0}]
        set fy0 [expr {$by - $footprint / 2.0}]
        set fy1 [expr {$by + $footprint / 2.0}]
        set count 0
        foreach strap [dict get $straps $name] {
            lassign [lmap value $strap { expr {double($value) / $units} }] width ax ay bx2 by2
            if {$ax == $bx2} {
                # Vertical strap
                if {$ax < $fx0 || $ax > $fx1} continue
                set low  [expr {max($fy0, min($ay, $by2))}]
                set high [expr {min($fy1, max($ay, $by2))}]
                if {$high <= $low} continue
                for {set i 0} {$i < $points_along} {incr i} {
                    set y [expr {$low + ($i + 0.5) * ($high - $low) / $points_along}]
                    dict lappend sources $name [list $ax $y]
                    incr count
                }
            } else {
                # Horizontal strap
                if {$ay < $fy0 || $ay > $fy1} continue
                set low  [expr {max($fx0, min($ax, $bx2))}]
                set high [expr {min($fx1, max($ax, $bx2))}]
                if {$high <= $low} continue
                for {set i 0} {$i < $points_along} {incr i} {
                    set x [expr {$low + ($i + 0.5) * ($high - $low) / $points_along}]
                    dict lappend sources $name [list $x $ay]
                    incr count
                }
            }
        }
        if {!$count} { error [format "%s bump at (%.1f, %.1f) covers no %s strap of its net" $name $bx $by $layer] }
        lappend report [format "%s bump (%.2f, %.2f): %d points" $name $bx $by $count]
    }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set output [open $toml_file w]
puts $output "# Generated by scripts/bump_sources.tcl from [file tail $def_file]; do not edit."
puts $output [format "# %d VDD and %d VSS bumps at a %.0f um pitch, each feeding the %s straps under %.0f x %.0f um." \
    [llength [dict get $bumps VDD]] [llength [dict get $bumps VSS]] $pitch $layer $footprint $footprint]
puts $output ""
puts $output "\[power\]"
foreach name {VDD VSS} {
    set entries [lmap point [dict get $sources $name] {
        format {["%s", %.3f, %.3f]} $layer {*}$point
    }]
    puts $output "sources.$name = \["
    puts $output "    [join $entries ",\n    "],"
    puts $output "\]"
}
close $output

foreach line $report { puts $line }
puts [format "Bump sources: %d VDD and %d VSS points written to %s" \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] $toml_file]
