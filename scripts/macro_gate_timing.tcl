# ============================================================================
# macro_gate_timing.tcl   macro clock gate enables and arrivals
# ============================================================================

define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Worst setup at SS and hold at FF over a set of pins
proc worst_slacks {pins} {
    set setup ""
    set hold ""
    foreach pin $pins {
        set late  [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0]
        set early [lindex [find_timing_paths -to $pin -path_delay min -scene fast] 0]
        if {$late eq "" || $early eq ""} { error "no timed path to [get_full_name $pin]" }
        set setup_slack [get_property $late slack]
        set hold_slack  [get_property $early slack]
        if {$setup eq "" || $setup_slack < $setup} { set setup $setup_slack }
        if {$hold eq "" || $hold_slack < $hold} { set hold $hold_slack }
    }
    list $setup $hold
}

set gates [get_pins -quiet u_table.g_way*.u_way.u_*.u_gate.u_icg/ENA]
set macros [get_pins -quiet u_table.g_way*.u_way.u_*.u_macro/ce_in]
if {[llength $gates] != 12 || [llength $macros] != 12} {
    error "expected 12 macro clock gates and 12 macros, found [llength $gates] and [llength $macros]"
}
puts [format "Macro gate enables: setup SS %.1f ps, hold FF %.1f ps" {*}[worst_slacks $gates]]
puts [format "Macro chip enables: setup SS %.1f ps, hold FF %.1f ps" {*}[worst_slacks $macros]]

# Clock arrival at each macro against the registers' spread
foreach corner {slow fast} {
    set arrivals {}
    foreach pin [get_pins u_table.g_way*.u_way.u_*.u_macro/clk] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\^\) r (\S+):(\S+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "Macro clock arrival at %s: %.1f to %.1f ps" $corner [lindex $arrivals 0] [lindex $arrivals end]]
}
