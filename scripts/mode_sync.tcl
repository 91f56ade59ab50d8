# ============================================================================
# mode_sync.tcl   memory test mode pin reaches only its synchronizer
# ============================================================================

proc fail {message} {
    puts "FAIL mode-sync: $message"
    exit 1
}

# Design
foreach library $::env(LIBS) {
    read_liberty $library
}
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    if {![file exists $::env(ODB)]} { fail "no database $::env(ODB)" }
    read_db $::env(ODB)
    set source $::env(ODB)
} else {
    if {![file exists $::env(NETLIST)]} { fail "no netlist $::env(NETLIST)" }
    read_verilog $::env(NETLIST)
    link_design cedrela_fg
    set source $::env(NETLIST)
}

set port [get_ports -quiet mbist_mode]
if {[llength $port] != 1} { fail "no port mbist_mode in $source" }

# Endpoints in the pin's combinational fanout
# Every delay arc is followed, so that no disabled or constant arc hides a
# path, and the walk stops at register inputs, clock gates and macro pins.
set endpoints {}
foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs all] {
    if {[get_property $pin is_port]} { continue }
    lappend endpoints [get_full_name $pin]
}
set endpoints [lsort -unique $endpoints]
puts "Mode sync: mbist_mode reaches [llength $endpoints] endpoints in $source"

# Allowed: the D pin of the synchronizer's first stage, whose output feeds
# the second stage and nothing else
set first {}
set others {}
foreach name $endpoints {
    if {[string match {*u_mbist_mode_sync?sync_stage1*/D} $name]} {
        lappend first $name
    } else {
        lappend others $name
    }
}
foreach name [lrange $others 0 19] {
    puts "FAIL mode-sync: mbist_mode reaches $name"
}
if {[llength $others] > 20} {
    puts "FAIL mode-sync: and [expr {[llength $others] - 20}] more endpoints"
}
if {[llength $first] != 1} {
    fail "[llength $first] synchronizer first stages in the fanout, not 1"
}
if {[llength $others] > 0} {
    fail "[llength $others] endpoints besides the synchronizer"
}

# Each stage takes nothing but its own input: the first stage the pin, the
# second stage the first, so that no reset or other signal gates them
foreach {stage source} [list [lindex $first 0] mbist_mode] {
    set starts {}
    foreach pin [get_fanin -to [get_pins $stage] -startpoints_only -flat -trace_arcs all] {
        lappend starts [get_full_name $pin]
    }
    if {$starts ne [list $source]} { fail "the first stage takes [join $starts {, }], not $source alone" }
}

set stage1 [get_cells -of_objects [get_pins [lindex $first 0]]]
set loads {}
foreach pin [get_fanout -from [get_pins -of_objects $stage1 -filter "direction == output"] -endpoints_only -flat -trace_arcs all] {
    lappend loads [get_full_name $pin]
}
if {[llength $loads] != 1 || ![string match {*u_mbist_mode_sync?sync_stage2*/D} [lindex $loads 0]]} {
    fail "the first stage feeds [join $loads {, }], not the second stage alone"
}
set starts {}
foreach pin [get_fanin -to [get_pins [lindex $loads 0]] -startpoints_only -flat -trace_arcs all] {
    lappend starts [get_full_name $pin]
}
set stage1_clock [get_full_name [get_pins -of_objects $stage1 -filter "direction == input && is_clock"]]
if {$starts ne [list $stage1_clock]} { fail "the second stage takes [join $starts {, }], not the first stage alone" }

puts "Mode sync passed: mbist_mode reaches only [lindex $first 0], which feeds [lindex $loads 0] alone"
