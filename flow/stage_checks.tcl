# ============================================================================
# stage_checks.tcl   constraints, macros and supplies of a stage
# ============================================================================

# Fails on a constraint that matches nothing, an illegal macro or an
# unconnected supply pin, and on an unconstrained endpoint under the flow's
# own constraints. Sign-off's early run holds the modes to theirs, so here
# their unconstrained endpoints, such as those behind a clock that a mode
# stops, are only noted. Reports the setup timing at the slow corner by unit.

set mode    $::env(MODE)
set reports $::env(REPORT_DIR)
set failures {}

read_db $::env(ODB)
foreach library $::env(SLOW_LIBS) { read_liberty $library }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set clock_tree_built 0
set text [with_output_to_variable output { read_sdc $::env(SDC) }]
puts $output
foreach line [split $output "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} { lappend failures "sdc: $line" }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    set summary [lindex [split [string trim $unconstrained] \n] 0]
    if {$mode eq "flow"} {
        lappend failures "check_setup: $summary"
    } else {
        puts "NOTE $summary"
    }
}

# Other findings of check_setup are reported, not failed, so that the mode's
# own stopped clocks show without stopping the flow
with_output_to_variable other { check_setup -multiple_clock -no_clock -loops -generated_clocks }
foreach line [split [string trim $other] "\n"] {
    if {$line ne ""} { puts "NOTE $line" }
}

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro [$inst getName] is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro [$inst getName] lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro [$inst getName] is turned to [$inst getOrient]" }
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

# ----------------------------------------------------------------------------
# Timing by unit
# ----------------------------------------------------------------------------

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return "ports"
}

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set report [open $reports/timing_$mode.rpt w]
puts $report [format "mode %s, slow corner, placement parasitics" $mode]
puts $report [format "worst setup slack %.1f ps, total negative slack %.1f ps" $wns $tns]
puts $report ""
puts $report "Worst endpoints:"
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 150] {
    set slack [get_property $path slack]
    set start [unit_of [get_property $path startpoint]]
    set end   [unit_of [get_property $path endpoint]]
    dict lappend units "$start -> $end" $slack
}
dict for {key slacks} $units {
    puts $report [format "  %-40s %5d paths, worst %7.1f ps" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/paths_$mode.rpt
puts [format "Timing %s: worst setup slack %.1f ps, total negative slack %.1f ps" $mode $wns $tns]

# Cells by kind, fill and taps aside
set counts [dict create cells 0 flops 0 buffers 0 slvt 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    dict incr counts cells
    if {[$master isSequential] && ![string match ICG* $name]} { dict incr counts flops }
    if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
    if {[string match *_SL $name]} { dict incr counts slvt }
}
dict with counts {
    puts [format "Cells: %d, flops %d, buffers and inverters %d, SLVT %.1f%%" $cells $flops $buffers [expr {100.0 * $slvt / $cells}]]
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "[llength $failures] check(s) failed in mode $mode"
}
puts "Checks of mode $mode passed"
