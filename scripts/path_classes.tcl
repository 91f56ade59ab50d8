# ============================================================================
# path_classes.tcl   failing and near setup endpoints by class
# ============================================================================

# Reads a routed database with its extracted parasitics at one corner, and
# groups every endpoint within LIMIT ps of failing by its start and end
# register groups (names without bit indices) and by unit.

set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 30}]

foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Register group and unit of a pin
proc pin_group {name} {
    regsub {/[A-Za-z0-9_]+$} $name {} name
    regsub -all {\\} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub {\$.*$} $name {} name
    return $name
}

proc pin_unit {name} {
    regsub -all {\\} $name {} name
    if {[regexp {^(g_way\[[0-9]+\]\.u_way|u_[a-z_]+)} $name unit]} {
        return $unit
    }
    return top
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $limit -sort_by_slack]
if {[llength $ends] == 0} {
    puts "Paths: no endpoint within $limit ps"
}

# Totals
set failing 0
set tns 0.0
set wns ""
foreach end $ends {
    set slack [get_property $end slack]
    if {$wns eq ""} { set wns $slack }
    if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
    }
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    set class "[pin_group $start] -> [pin_group $stop]"
    dict lappend classes $class $slack
    dict lappend units "[pin_unit $start] -> [pin_unit $stop]" $slack
    puts [format "Endpoint %8.1f  %s  from %s" $slack $stop $start]
}
puts [format "Paths: %d endpoints within %s ps, %d failing, WNS %.1f ps, TNS %.1f ps" \
          [llength $ends] $limit $failing [expr {$wns eq "" ? 0 : $wns}] $tns]

# Classes, worst first
proc report_groups {title groups} {
    set rows {}
    dict for {key slacks} $groups {
        set worst [tcl::mathfunc::min {*}$slacks]
        set fail 0
        foreach slack $slacks { if {$slack < 0} { incr fail } }
        lappend rows [list $worst [llength $slacks] $fail $key]
    }
    foreach row [lsort -real -index 0 $rows] {
        lassign $row worst count fail key
        puts [format "%-6s %8.1f  %5d  %5d  %s" $title $worst $count $fail $key]
    }
}
if {[llength $ends] > 0} {
    puts [format "%-6s %8s  %5s  %5s  %s" Kind Worst Near Fail "Start -> end"]
    report_groups Unit $units
    report_groups Class $classes
}
