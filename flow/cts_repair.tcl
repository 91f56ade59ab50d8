# ============================================================================
# cts_repair.tcl   macro clocks, constraints and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro takes a leaf buffer of its own, a copy of the register leaf
# nearest its clock pin, driven from that leaf's parent net. A macro clock pin
# loads as much as 40 flops, so on a shared leaf it would arrive late.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Output pins of the leaf buffers under a net, those that drive registers
proc leaf_drivers {root_net} {
    set leaves {}
    set pending [list $root_net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver ""
        set has_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} { set has_register 1; continue }
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
        if {$has_register && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

set index 0
foreach entry $::macro_clock_pins {
    lassign $entry name net_name
    set leaves [leaf_drivers [$block findNet $net_name]]
    if {![llength $leaves]} { error "no register leaf on $net_name for macro $name" }
    set pin [[$block findInst $name] findITerm clk]
    lassign [pin_centre $pin] px py
    set best ""
    set best_distance 0
    foreach driver $leaves {
        lassign [pin_centre $driver] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }

    set leaf   [$best getInst]
    set parent [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_$index"]
    set net    [odb::dbNet_create $block "clk_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED

    # The parent may have been sized for a light load; the copy and the
    # macro's wire call for at least the leaf's strength
    set upper [[[$parent getFirstOutput] getInst] getMaster]
    if {[regexp {x(\d+)} [$upper getName] -> upper_size] && [regexp {x(\d+)} [[$leaf getMaster] getName] -> leaf_size]
        && $upper_size < $leaf_size} {
        [[$parent getFirstOutput] getInst] swapMaster [$leaf getMaster]
    }
    puts [format "Macro %s clocked by %s beside its pin, a copy of %s from %.1f um away" $name \
        [$buffer getName] [$leaf getName] [ord::dbu_to_microns $best_distance]]
    incr index
}

# Clock gates for the macros, by drive strength
set db [ord::get_db]
set ::macro_gate_masters {2 ICGx2_ASAP7_75t_R 3 ICGx3_ASAP7_75t_R 4 ICGx4_ASAP7_75t_R 5 ICGx5_ASAP7_75t_R
                          6 ICGx6p67DC_ASAP7_75t_R 8 ICGx8DC_ASAP7_75t_R}

# A macro behind its own clock gate takes the gate in place of the leaf copy:
# the gate stands beside the macro's clock pin and is driven from the parent
# of the register leaf nearest that pin
foreach entry $::macro_clock_gates {
    lassign $entry name gate_name net_name
    set leaves [leaf_drivers [$block findNet $net_name]]
    if {![llength $leaves]} { error "no register leaf on $net_name for macro $name" }
    set pin [[$block findInst $name] findITerm clk]
    lassign [pin_centre $pin] px py
    set best ""
    set best_distance 0
    foreach driver $leaves {
        lassign [pin_centre $driver] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }

    set leaf   [$best getInst]
    set parent [[$leaf findITerm A] getNet]
    set gate   [$block findInst $gate_name]
    [$gate findITerm CLK] connect $parent
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation $px $py
    $gate setPlacementStatus PLACED

    # The RTL's gate is the smallest; the macro pin needs the leaf's strength,
    # or its clock arrives over 100 ps late at SS with a slew past the limit
    regexp {x(\d+)} [[$leaf getMaster] getName] -> leaf_size
    set strength ""
    foreach {size master} $::macro_gate_masters {
        if {$size >= $leaf_size} { set strength $master; break }
    }
    if {$strength eq ""} { set strength [lindex $::macro_gate_masters end] }
    $gate swapMaster [$db findMaster $strength]
    $gate setDoNotTouch 1
    puts [format "Macro %s clocked by its gate %s (%s) beside its pin, on the parent of %s (%s) from %.1f um away" $name \
        $gate_name $strength [$leaf getName] [[$leaf getMaster] getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Header vector registers clocked early
# ----------------------------------------------------------------------------

# Input budgets count from the mean clock arrival and the header vector's
# input paths are a port buffer long, so registers clocked at the mean need a
# hold buffer on most of the 962 inputs. Each gate in CLOCK_GATE_EARLY takes
# its clock from the input of the tree buffer that drives it, one stage
# earlier than the tree built it. A buffer left without a load is removed.
foreach name $::env(CLOCK_GATE_EARLY) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} { error "no clock gate $name" }
    set pin [$gate findITerm CLK]
    for {set stage 0} {$stage < $::env(CLOCK_EARLY_STAGES)} {incr stage} {
        set net [$pin getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} { error "$name is not driven by a tree buffer" }
        set upper [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $upper
        puts "Clock gate $name moved from [$net getName] to [$upper getName], ahead of [$driver getName]"
        if {[llength [$net getITerms]] == 1} {
            puts "Tree buffer [$driver getName] has no load left and is removed"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    if {$::env(CLOCK_EARLY_BUFFER) ne ""} {
        lassign [$gate getLocation] x y
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_EARLY_BUFFER) -load_pins [get_pins [$pin getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkearly -net_name clkearly]
        set_dont_touch $buffer
        puts "Clock gate $name behind [get_full_name $buffer]"
    }
}

# ----------------------------------------------------------------------------
# Clock root at the clock pin
# ----------------------------------------------------------------------------

# The tree builder can stand its root buffer tens of microns into the core,
# and the clock port's net then runs that far. A timing view holds that net
# as a lumped pin load and reads every clk arc a few ps later than the routed
# block. A root farther than CLOCK_ROOT_REACH um from the pin is moved beside
# it, so that the long wire lies behind the root, inside the view's arcs.
set clock_port [$block findBTerm clk]
set port_loads [[$clock_port getNet] getITerms]
if {[llength $port_loads] != 1} { error "the clk port drives [llength $port_loads] pins, not the root buffer alone" }
set root [[lindex $port_loads 0] getInst]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [pin_centre [$root findITerm A]] root_x root_y
set reach [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
if {$reach > [ord::microns_to_dbu $::env(CLOCK_ROOT_REACH)]} {
    set core [$block getCoreArea]
    set width [[$root getMaster] getWidth]
    $root setLocation [expr {$pin_x - $width / 2}] [$core yMin]
    $root setPlacementStatus PLACED
    puts [format "Clock root %s moved beside the clk pin from %.1f um away" [$root getName] [ord::dbu_to_microns $reach]]
} else {
    puts [format "Clock root %s stands %.1f um from the clk pin" [$root getName] [ord::dbu_to_microns $reach]]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_leaf_order.tcl
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the tree in place
# ----------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival, so the
# constraints are read again before any repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree before any repair, for the clock group report
write_db $::env(RESULTS_DIR)/4_cts_tree.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The delay cells stay barred for every other repair, where they would only
# slow paths down. One of them pads a link that takes three plain buffers.
repair_design_helper
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold -hold_missed_only
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
