# ============================================================================
# clock_groups.tcl   clock arrival and hold slack by clock gate
# ============================================================================

# Groups the core clock's registers and macros by the clock gate nearest
# above them, or as ungated, and prints for each group the tree levels below
# the gate, the arrival at the gate and at the sinks, and the worst hold and
# setup slack at the sinks' data pins. One corner is loaded, so that the
# arrivals are that corner's alone. Parasitics are estimated from placement
# or global routes, or read from SPEF when one is given.

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

foreach name {ODB LIBS SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL clock-groups: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(ODB)] || [file size $::env(ODB)] == 0} {
    puts "FAIL clock-groups: no database '$::env(ODB)'"
    exit 1
}

foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set wires [expr {[info exists ::env(WIRES)] ? $::env(WIRES) : "placement"}]
switch $wires {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    spef {
        if {![info exists ::env(SPEF)] || ![file isfile $::env(SPEF)]} {
            puts "FAIL clock-groups: no SPEF '[expr {[info exists ::env(SPEF)] ? $::env(SPEF) : {}}]'"
            exit 1
        }
        read_spef $::env(SPEF)
    }
    default { puts "FAIL clock-groups: unknown wire model $wires"; exit 1 }
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gate above each sink
# ----------------------------------------------------------------------------

# Walks up from a clock net through buffers and inverters to the first clock
# gate or to the clock port. Returns the group and the levels walked.
proc group_of_net {net} {
    set levels 0
    while 1 {
        if {[llength [$net getBTerms]]} { return [list "ungated [[lindex [$net getBTerms] 0] getName]" $levels] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { return [list "" $levels] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list [$inst getName] $levels] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list "" $levels] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list "" $levels] }
        set net [$input getNet]
        incr levels
    }
}

set sinks [dict create]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    if {[$master isBlock]} {
        set pin [$inst findITerm clk]
    } elseif {[$master isSequential]} {
        set pin [$inst findITerm CLK]
    } else {
        continue
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    lassign [group_of_net $net] group levels
    if {$group eq ""} {
        if {[incr unplaced] <= 10} { fail "clock-groups: [$inst getName] is clocked by no gate and no port" }
        continue
    }
    dict lappend sinks $group [list $inst $levels]
}
if {$unplaced > 10} { fail "clock-groups: [expr {$unplaced - 10}] more sinks in no group" }
if {![dict size $sinks]} {
    puts "FAIL clock-groups: no clocked sink found"
    exit 1
}

# ----------------------------------------------------------------------------
# Arrival and slack
# ----------------------------------------------------------------------------

proc number {value} {
    expr {[string is double -strict $value] ? $value : ""}
}

# Midway between the early and the late arrival of a rising edge
proc arrival {pin} {
    set late  [number [get_property $pin arrival_max_rise]]
    set early [number [get_property $pin arrival_min_rise]]
    if {$late eq "" || $early eq ""} { return "" }
    expr {($late + $early) / 2.0}
}

proc data_slack {inst side} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        if {$name in {CLK clk SE SI}} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set slack [number [get_property $pin slack_$side]]
        if {$slack eq "" || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set rows {}
set all_arrivals {}
dict for {group members} $sinks {
    set arrivals {}
    set levels {}
    set hold ""
    set setup ""
    set clock_name ""
    foreach member $members {
        lassign $member inst depth
        set master [$inst getMaster]
        set pin [get_pins -quiet [[$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]] getName]]
        if {$pin eq ""} continue
        set clocks [get_property $pin clocks]
        if {$clock_name eq "" && [llength $clocks]} { set clock_name [get_name [lindex $clocks 0]] }
        set time [arrival $pin]
        if {$time eq ""} continue
        lappend arrivals $time
        lappend levels $depth
        set slack [data_slack $inst min]
        if {$slack ne "" && ($hold eq "" || $slack < $hold)} { set hold $slack }
        set slack [data_slack $inst max]
        if {$slack ne "" && ($setup eq "" || $slack < $setup)} { set setup $slack }
    }
    if {![llength $arrivals]} {
        fail "clock-groups: no arrival at the sinks of $group"
        continue
    }
    if {$clock_name eq "clk"} { lappend all_arrivals {*}$arrivals }
    set gate_arrival ""
    if {![string match ungated* $group]} { set gate_arrival [arrival [get_pins [[[$block findInst $group] findITerm CLK] getName]]] }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend rows [list $group $clock_name [llength $arrivals] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
        $gate_arrival $mean [lindex $sorted 0] [lindex $sorted end] $hold $setup]
}
if {![llength $all_arrivals]} {
    puts "FAIL clock-groups: no sink of clk has an arrival"
    exit 1
}
set clock_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc cell {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

puts "Clock groups of $::env(ODB) ($wires wires)"
puts [format "Mean arrival of clk at its registers and macros: %.1f ps over %d sinks" $clock_mean [llength $all_arrivals]]
puts [format "%-44s %-5s %6s %7s %8s %8s %8s %8s %8s %8s %8s" group clock sinks levels gate mean offset first last hold setup]
foreach row [lsort -index 6 -real -decreasing $rows] {
    lassign $row group clock_name count low high gate mean first last hold setup
    set offset [expr {$clock_name eq "clk" ? [cell [expr {$mean - $clock_mean}]] : "-"}]
    puts [format "%-44s %-5s %6d %3d-%-3d %8s %8s %8s %8s %8s %8s %8s" $group $clock_name $count $low $high \
        [cell $gate] [cell $mean] $offset [cell $first] [cell $last] [cell $hold] [cell $setup]]
}

if {[llength $failures]} { exit 1 }
