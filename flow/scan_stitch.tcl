# ============================================================================
# scan_stitch.tcl   scan chains stitched by location
# ============================================================================

# Runs after a first global placement. Chains 0 to 14 take the flops of the
# clk domain in equal shares, chain 15 those of the pclk domain. Each chain
# covers a vertical strip of the die.

set block [ord::get_db_block]

# First global placement, with the pins where they stand
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock source port of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk pclk}} { error "scan flop [$inst getName] is clocked from '$port'" }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
}

# Strips of equal flop count. Each chain runs north through the west half of
# its strip and back south through the east half, snaking in bands, so that
# both ends lie near the scan pins on the south edge.
proc snake {flops band direction} {
    set ordered {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list [expr {$direction * $row}] $key $inst]
    }
    # lsort is stable, so each band keeps its order along x
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap flop $ordered { lindex $flop 2 }]
}

proc order_chains {flops count band} {
    set flops [lsort -real -index 0 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        lappend chains [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                               [snake [lrange $strip $half end] $band -1]]
    }
    return $chains
}

set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains [concat \
    [order_chains [dict get $domains clk] $core_chains 5.4] \
    [order_chains [dict get $domains pclk] 1 5.4]]

# Port net, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The output was tied low until now
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }

    puts $report "chain $index [llength $chain] [lmap inst $chain {$inst getName}]"
    puts [format "Scan chain %2d: %5d flops" $index [llength $chain]]
    incr index
}
close $report
