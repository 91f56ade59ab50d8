# ============================================================================
# stage_figures.tcl   timing, skew and cell figures of a stage
# ============================================================================

# Reads a stage's database at both corners under one mode's constraints, and
# prints one line of figures for the run table. Parasitics follow the stage:
# placement estimates, global routes, or extraction of the routed metal.

set stage  $::env(STAGE)
set mode   $::env(MODE)
set wires  $::env(WIRES)

define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

switch $wires {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        set spef [file rootname $::env(ODB)]_$mode.spef
        write_spef $spef
        read_spef $spef
    }
    default   { error "unknown wire model $wires" }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set figures {}
foreach corner {slow fast} {
    foreach {side label} {max setup min hold} {
        lappend figures [format "%s_%s_wns %.1f" $label $corner [worst_slack -$side -scene $corner]]
        lappend figures [format "%s_%s_tns %.1f" $label $corner [total_negative_slack -$side -scene $corner]]
    }
}

# Clock skew
# The skew target is the spread of the core clock's arrival over the rising
# registers and macros, each taken midway between its early and late
# arrival, at one corner. Clock gates are left out, since the tree clocks
# them early on purpose.
proc clock_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $cell]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double $early]} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $arrivals
}
foreach corner {slow fast} {
    set arrivals [clock_arrivals clk $corner]
    set values [lsort -real [dict values $arrivals]]
    set first [lindex $values 0]
    set last  [lindex $values end]
    set early_pin ""
    set late_pin ""
    dict for {pin time} $arrivals {
        if {$time == $first} { set early_pin $pin }
        if {$time == $last}  { set late_pin $pin }
    }
    puts [format "Clock clk at %s: %d sinks, arrival %.1f to %.1f ps (%s to %s)" $corner [llength $values] \
        $first $last $early_pin $late_pin]
    lappend figures [format "skew_%s %.1f" $corner [expr {$last - $first}]]
    report_clock_skew -setup -scenes $corner -digits 1
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set slvt 0
set buffers 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
}
lappend figures "cells $cells" "buffers $buffers" [format "cell_area_um2 %.1f" $cell_area]
lappend figures [format "utilization_pct %.1f" [expr {100.0 * $placed_area / $core_area}]]
lappend figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# Worst paths of the stage
report_checks -path_delay max -scene slow -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -scene fast -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

puts "Figures $stage $mode: [join $figures {, }]"
