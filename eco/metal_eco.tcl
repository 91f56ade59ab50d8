# ============================================================================
# metal_eco.tcl   release 1.4 patch on spare cells, metal only
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set rules    $platform/rcx_patterns.rules
set out_dir  $::env(ECO_DIR)

define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc nets {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        dict set nets [$net getName] [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
    }
    return $nets
}

proc corner_figures {label} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::out_dir/$label.spef
    read_spef $::out_dir/$label.spef
    foreach corner {slow fast} {
        puts [format "ECO %s: %s setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
}

set cells_before [cells]
set nets_before  [nets]
corner_figures before

global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "the edits name a net that is not there: $name" }
    return $net
}

proc find_pin {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "the edits name a cell that is not there: $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    return $iterm
}

proc spare_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "net $name is already in the start" }
    odb::dbNet_create [ord::get_db_block] $name
}

# A spare's input leaves its cluster's tie net, and its output must be free.
# Spares and tie nets are don't-touch, which bars reconnection, so the flag
# is lifted for the edit and set again after it.
proc spare_pin {name pin net} {
    if {![regexp {^spare_(c[0-9]+)_} $name -> cluster]} { error "$name is not a spare" }
    set iterm [find_pin $name $pin]
    set inst [$iterm getInst]
    set current [$iterm getNet]
    $inst setDoNotTouch 0
    if {[$iterm isOutputSignal]} {
        if {$current ne "NULL"} { error "spare $name already drives [$current getName]" }
    } elseif {$current eq "NULL" || [$current getName] ne "spare_${cluster}_tie"} {
        error "input $pin of spare $name is not on spare_${cluster}_tie"
    } else {
        $current setDoNotTouch 0
        $iterm disconnect
        $current setDoNotTouch 1
    }
    $iterm connect [find_net $net]
    $inst setDoNotTouch 1
    lappend ::spares_used $name
}

proc start_pin {name pin net} {
    set iterm [find_pin $name $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

proc start_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "the edits name a port that is not there: $name" }
    $bterm disconnect
    $bterm connect [find_net $net]
}

set spares_used {}
source $::env(EDITS)
set spares_used [lsort -unique $spares_used]
puts "ECO edits: [llength $spares_used] spares used"

# ----------------------------------------------------------------------------
# Routing of the nets whose pins changed
# ----------------------------------------------------------------------------

proc touched_nets {before} {
    set touched {}
    dict for {name pins} [nets] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
    }
    return $touched
}

set touched [touched_nets $nets_before]
set destroyed 0
foreach name $touched {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO routing: [llength $touched] nets touched, $destroyed wires removed"

global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Cells and fill unchanged
# ----------------------------------------------------------------------------

# Every instance, fill included, keeps its master, place, orientation and
# status; any difference stops the stage before the database is written
set cells_after [cells]
set changed {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $cells_after $name] ne $state} {
        lappend changed "$name $state -> [dict get $cells_after $name]"
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} { lappend changed "$name added ($state)" }
}
puts "ECO cells: [dict size $cells_before] before, [dict size $cells_after] after, [llength $changed] changed"
if {[llength $changed]} {
    foreach line [lrange $changed 0 19] { puts "ECO cell changed: $line" }
    error "the metal-only stage changed [llength $changed] cells"
}

corner_figures after
puts "ECO summary: [llength $spares_used] spares used, [llength $touched] nets rerouted, no cell added, removed, moved or resized"
write_db $::env(ODB_OUT)
