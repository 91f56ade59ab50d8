# ============================================================================
# eco.tcl   timing repair on the routed database
# ============================================================================

# Repairs what is left of setup, hold, slew and capacitance on the routed and
# filled database, on extracted parasitics at both corners. Only the nets
# whose pins were changed or moved lose their wires, and the router mends
# them incrementally. With nothing to repair the database is written as read.

set platform $::env(FLOW_HOME)/platforms/asap7
set rules    $platform/rcx_patterns.rules

define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Timing on the routed metal
# ----------------------------------------------------------------------------

proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::rules
    set spef $::env(ECO_DIR)/$name.spef
    write_spef $spef
    read_spef $spef
}

proc violations {} {
    set counts [dict create]
    foreach corner {slow fast} {
        dict set counts setup_$corner [worst_slack -max -scene $corner]
        dict set counts hold_$corner  [worst_slack -min -scene $corner]
    }
    dict set counts slew        [sta::max_slew_violation_count]
    dict set counts capacitance [sta::max_capacitance_violation_count]
    return $counts
}

proc report_state {label counts} {
    puts [format "ECO %s: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast), %d slew and %d capacitance violations" \
        $label [dict get $counts setup_slow] [dict get $counts setup_fast] \
        [dict get $counts hold_slow] [dict get $counts hold_fast] \
        [dict get $counts slew] [dict get $counts capacitance]]
}

# Inputs that meet logic directly
# Repair in the flow can take away the buffer that it put at an input, and
# every input must have a buffer or delay cell between it and the logic, so
# such an input gets a buffer of its own again. Clock inputs feed the tree's
# root, and scan inputs meet their chains' first flops as stitched.
proc unbuffered_inputs {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [get_clocks -quiet [$bterm getName]]] || [string match scan_in* [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach pin [$net getITerms] {
            if {![string match {[BH]*} [[[$pin getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

extract_and_read before
set before [violations]
report_state before $before
set open_ports [unbuffered_inputs]
puts "ECO: [llength $open_ports] inputs without a buffer[join [lmap bterm $open_ports { string cat { } [$bterm getName] }] {}]"

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set needed [expr {
    min([dict get $before setup_slow], [dict get $before setup_fast]) < $setup_margin ||
    min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin ||
    [dict get $before slew] > 0 || [dict get $before capacitance] > 0 || [llength $open_ports] > 0}]

# The script runs at the top level, where return would be an error
if {!$needed} {
    puts "ECO: nothing to repair"
    write_db $::env(ODB_OUT)
    exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and connections as they stand, to find the nets to route again
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        dict set nets [$net getName] $pins
    }
    return [list $cells $nets]
}

# The fill goes back in with the masters that the flow used
set fill_masters [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { dict set fill_masters [[$inst getMaster] getName] 1 }
}
remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental

foreach bterm $open_ports {
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_[$bterm getName]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement

# Nets that gained or lost pins, and nets on cells that moved or changed
lassign [snapshot] cells_after nets_after
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
}
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1

# Fill and supplies
filler_placement [dict keys $fill_masters]
global_connect
check_placement

extract_and_read after
report_state after [violations]
puts "ECO: [llength [unbuffered_inputs]] inputs without a buffer after repair"
write_db $::env(ODB_OUT)
