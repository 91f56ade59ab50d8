# ============================================================================
# functional_eco.tcl   release 1.2 patch on the routed database
# ============================================================================

# Applies the patch that eco/patch.py derived from the golden netlist to the
# routed database of release 1.1. Start cells stay where they are: new cells
# take free sites near their pins, only the fill cells there give way, and
# only nets whose pins changed are routed again.

set platform $::env(FLOW_HOME)/platforms/asap7
set rules    $platform/rcx_patterns.rules
set out_dir  $::env(ECO_DIR)

define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ODB_IN)
set db    [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        dict set nets [$net getName] [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
    }
    return [list $cells $nets]
}

proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

set fill_masters [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} { dict set fill_masters [[$inst getMaster] getName] 1 }
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
lassign [snapshot] cells_before nets_before

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Cells that drove nothing before the patch are not the patch's to remove
set idle_before [dict create]
foreach inst [$block getInsts] {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    if {[llength $outputs] && [llength [lmap net $outputs { expr {[load_count $net] ? $net : [continue]} }]] == 0} {
        dict set idle_before [$inst getName] 1
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Logic patch
# ----------------------------------------------------------------------------

set new_cells     {}
set new_registers {}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "patch names a net that is not there: $name" }
    return $net
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    lappend ::new_cells [odb::dbInst_create [ord::get_db_block] $cell $name]
}

proc eco_connect {name pin net} {
    set inst [[ord::get_db_block] findInst $name]
    [$inst findITerm $pin] connect [find_net $net]
}

# Clock, scan enable and scan input are joined once the register is placed
proc eco_register {name master data output siblings} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    [$inst findITerm D] connect [find_net $data]
    [$inst findITerm QN] connect [find_net $output]
    lappend ::new_cells $inst
    lappend ::new_registers [list $inst $siblings]
}

proc eco_rewire {name pin net} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch names a cell that is not there: $name" }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

proc eco_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    $bterm disconnect
    $bterm connect [find_net $net]
}

source $::env(PATCH)
puts "ECO patch: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# ----------------------------------------------------------------------------
# Cells that drive nothing any more
# ----------------------------------------------------------------------------

set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [is_fill $inst]} continue
        if {[dict exists $idle_before [$inst getName]] || $inst in $new_cells} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        if {![llength $outputs]} continue
        set used 0
        foreach net $outputs { incr used [load_count $net] }
        if {$used} continue
        lappend removed [list [$inst getName] $master [lmap net $outputs { $net getName }]]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net [concat $outputs $inputs] {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
        set sweeping 1
    }
}
puts "ECO sweep: [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# Placement near the pins, start cells locked
# ----------------------------------------------------------------------------

# Each new cell goes to the mean of the pins it connects to, repeated so
# that cells joined only to new cells follow their neighbours
proc pin_places {inst estimates} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            set name [$cell getName]
            if {[dict exists $estimates $name]} {
                lappend points [dict get $estimates $name]
            } elseif {[$cell isPlaced]} {
                lappend points [$cell getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $points
}

set estimates [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set points [pin_places $inst $estimates]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set estimates [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
# A buffer at a start flip-flop's output goes next to the flip-flop
foreach inst $new_cells {
    if {![string match *_tap_* [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "no driver for [$inst getName]" }
    dict set estimates [$inst getName] [$driver getLocation]
}
foreach inst $new_cells {
    if {![dict exists $estimates [$inst getName]]} { error "no pin to place [$inst getName] by" }
    $inst setLocation {*}[dict get $estimates [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Fill cells near the new cells give way
set clearance [ord::microns_to_dbu $::env(ECO_FILL_CLEARANCE)]
set fills {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} { lappend fills $inst }
}
set freed {}
foreach fill $fills {
    set box [$fill getBBox]
    foreach inst $new_cells {
        lassign [$inst getLocation] x y
        if {[$box xMax] > $x - $clearance && [$box xMin] < $x + $clearance &&
            [$box yMax] > $y - $clearance && [$box yMin] < $y + $clearance} {
            lappend freed [$fill getName]
            odb::dbInst_destroy $fill
            break
        }
    }
}
puts "ECO placement: [llength $freed] fill cells give way"

# Every start cell is locked, whatever its status (the tree builder leaves
# some FIRM), and gets its status back after the last placement
proc lock_start {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] ni {FIXED LOCKED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} { $inst setPlacementStatus [dict get $::start_status $name] }
    }
}

lock_start
detailed_placement
check_placement

# Distance from each new cell's estimate to its legal site
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]
set total 0
set worst {0 ""}
set beyond_row 0
foreach inst $new_cells {
    lassign [dict get $estimates [$inst getName]] x y
    lassign [$inst getLocation] legal_x legal_y
    set distance [expr {abs($legal_x - $x) + abs($legal_y - $y)}]
    incr total $distance
    if {$distance > [lindex $worst 0]} { set worst [list $distance [$inst getName]] }
    if {abs($legal_y - $y) > $row_height} { incr beyond_row }
}
puts [format "ECO displacement: %d cells, mean %.2f um, largest %.2f um (%s), %d moved more than a row" \
    [llength $new_cells] [ord::dbu_to_microns [expr {$total / [llength $new_cells]}]] \
    [ord::dbu_to_microns [lindex $worst 0]] [lindex $worst 1] $beyond_row]

# ----------------------------------------------------------------------------
# Clock, scan enable and chains of the new registers
# ----------------------------------------------------------------------------

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Each leaf net takes few new sinks, so that its buffer keeps its slew, and
# only a leaf that clocks registers alone: a leaf that also feeds a clock gate
# or a macro arrives early, and a load there would delay the gate's subtree
proc register_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} { return 0 }
    }
    return 1
}

set leaf_limit $::env(ECO_LEAF_SINKS)
set leaf_added [dict create]
foreach entry $new_registers {
    lassign $entry inst siblings
    set best ""
    foreach name $siblings {
        set sibling [$block findInst $name]
        set net [[$sibling findITerm CLK] getNet]
        if {![register_leaf $net]} continue
        if {[dict exists $leaf_added [$net getName]] && [dict get $leaf_added [$net getName]] >= $leaf_limit} continue
        set gap [distance $inst $sibling]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $sibling $net] }
    }
    if {$best eq ""} { error "no clock leaf left for [$inst getName]" }
    lassign $best gap sibling net
    [$inst findITerm CLK] connect $net
    [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
    dict incr leaf_added [$net getName]
    puts [format "ECO clock: %s on %s (%.1f um from %s)" [$inst getName] [$net getName] [ord::dbu_to_microns $gap] [$sibling getName]]
}

# Chains as stitched: each scan input's predecessor, through buffers
proc scan_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# The cell that drives a scan input, a hold buffer where the link has one
proc scan_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return [$iterm getInst]
}

set next [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_cells} continue
    lassign [scan_source [$inst findITerm SI]] kind source
    if {$kind eq "port"} {
        dict set heads $source $inst
    } elseif {$kind eq "flop"} {
        dict set next [$source getName] $inst
    } else {
        error "scan input of [$inst getName] traces to nothing"
    }
}
set chains [dict create]
dict for {port head} $heads {
    regexp {\[([0-9]+)\]} $port -> index
    set chain [list $head]
    while {[dict exists $next [[lindex $chain end] getName]]} {
        lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    dict set chains $index $chain
}

# Chains 0 to 14 hold the clk domain; each new register joins the shortest,
# between the two neighbours that it lengthens least
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
foreach entry $new_registers {
    lassign $entry inst
    set shortest ""
    for {set index 0} {$index < $core_chains} {incr index} {
        set length [llength [dict get $chains $index]]
        if {$shortest eq "" || $length < $shortest} { set shortest $length }
    }
    set best ""
    for {set index 0} {$index < $core_chains} {incr index} {
        set chain [dict get $chains $index]
        if {[llength $chain] != $shortest} continue
        for {set position 1} {$position < [llength $chain]} {incr position} {
            set after [lindex $chain $position]
            set before [scan_driver [$after findITerm SI]]
            set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $position] }
        }
    }
    lassign $best cost index position
    set chain [dict get $chains $index]
    set after [lindex $chain $position]
    set si [$after findITerm SI]
    set link [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $link
    $si connect [[$inst findITerm QN] getNet]
    dict set chains $index [linsert $chain $position $inst]
    puts [format "ECO scan: %s into chain %d at %d (+%.1f um)" [$inst getName] $index $position [ord::dbu_to_microns $cost]]
}
set report [open $out_dir/scan_chains.txt w]
dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
    puts $report "chain $index [llength $chain] [lmap inst $chain {$inst getName}]"
    puts [format "ECO chain %2d: %5d flops" $index [llength $chain]]
}
close $report

# ----------------------------------------------------------------------------
# Timing repair on the new logic, start cells held
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {$inst ni $new_cells} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
set_dont_use $::env(HOLD_CELLS)

# Repair buffers take the sites that the fill gave up, start cells locked
detailed_placement
check_placement
unlock_start

# ----------------------------------------------------------------------------
# Routing of the nets whose pins changed
# ----------------------------------------------------------------------------

lassign [snapshot] cells_after nets_after
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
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
puts "ECO routing: [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental
detailed_route -output_drc $out_dir/eco_route_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1

filler_placement [dict keys $fill_masters]
global_connect
check_placement

# ----------------------------------------------------------------------------
# Last misses on the routed patch
# ----------------------------------------------------------------------------

# Repair on extracted wires, start cells still held; only the nets that this
# round changes lose their wires again
extract_parasitics -ext_model_file $rules
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef
foreach corner {slow fast} {
    puts [format "ECO routed: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
set fill_now {}
foreach inst [$block getInsts] {
    if {[is_fill $inst] && ![dict exists $cells_before [$inst getName]]} { lappend fill_now $inst }
}
foreach inst $fill_now { odb::dbInst_destroy $inst }
lassign [snapshot] cells_routed nets_routed

# Every placed cell is locked before repair, so that only new buffers move
set patch_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $cells_routed [$inst getName]] && ![dict exists $start_status [$inst getName]]} {
        dict set patch_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
lock_start
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves

# Start cells on the paths that still miss may change threshold voltage,
# which keeps their footprint and their wires; the clock tree stays held
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || [[$inst getMaster] isBlock]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock} { $inst setDoNotTouch 0 }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint -skip_last_gasp
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} { $inst setDoNotTouch 1 }
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement
unlock_start
dict for {name status} $patch_status { [$block findInst $name] setPlacementStatus $status }
lassign [snapshot] cells_repaired nets_repaired
set again 0
dict for {name pins} $nets_repaired {
    if {[dict exists $nets_routed $name] && [dict get $nets_routed $name] eq $pins} continue
    dict set touched $name 1
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr again
    }
}
puts "ECO last misses: $again nets routed again"
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_route_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
filler_placement [dict keys $fill_masters]
global_connect
check_placement

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set moved 0
dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_fill $inst]} continue
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} { incr moved }
}
set record [open $out_dir/removed_cells.txt w]
foreach entry $removed { puts $record "logic [lindex $entry 0] [join [lindex $entry 2]]" }
foreach name $freed { puts $record "fill $name" }
close $record
set added 0
foreach inst [$block getInsts] {
    if {![is_fill $inst] && ![dict exists $cells_before [$inst getName]]} { incr added }
}
puts "ECO summary: [llength $new_cells] patch cells, $added cells added before fill, [llength $removed] logic cells and [llength $freed] fill cells removed, $moved start cells moved or resized, [dict size $touched] nets rerouted"

extract_parasitics -ext_model_file $rules
write_spef $out_dir/after.spef
read_spef $out_dir/after.spef
foreach corner {slow fast} {
    puts [format "ECO after: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
write_db $::env(ODB_OUT)
