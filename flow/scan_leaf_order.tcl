# ============================================================================
# scan_leaf_order.tcl   scan chains reordered by clock leaf
# ============================================================================

# Sourced by the clock tree hook once the macros have their clocks, ahead of
# any repair. Stitching by location alone left half the links between flops
# on different leaves, where the early and late derates of the unshared tree
# branches eat the hold slack of a direct QN to SI link. Each chain keeps its
# flops, its first and its last. The flops of one leaf now follow each other,
# the leaves in the order in which the stitched chain first reached them.

set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
if {![file isfile $chain_file]} { error "no scan chain list $chain_file" }

# Chains as stitched
set chains {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
    if {![regexp {^chain (\d+) (\d+) } $line -> index count]} { error "unread line in $chain_file: [string range $line 0 60]" }
    set names [lrange $line 3 end]
    if {[llength $names] != $count} { error "chain $index lists [llength $names] flops, not $count" }
    lappend chains $index $names
}
close $file

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan flop [$inst getName] has no clock" }
    return [$net getName]
}

# Leaf order within a chain
# The first and last flops stay where they are, so the scan ports and the
# rule that no chain ends on a synchronizer are left as stitched. Their
# leaves lead and close the chain.
proc leaf_order {names} {
    set block [ord::get_db_block]
    set insts [lmap name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "scan flop $name is not in the database" }
        set inst
    }]
    set first [lindex $insts 0]
    set last  [lindex $insts end]
    set rank [dict create [leaf_of $last] [llength $insts]]
    dict set rank [leaf_of $first] -1
    set keyed {}
    set position 0
    foreach inst [lrange $insts 1 end-1] {
        set leaf [leaf_of $inst]
        if {![dict exists $rank $leaf]} { dict set rank $leaf $position }
        lappend keyed [list [dict get $rank $leaf] $position $inst]
        incr position
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [concat [list $first] [lmap item $keyed { lindex $item 2 }] [list $last]]
}

# ----------------------------------------------------------------------------
# Stitching again
# ----------------------------------------------------------------------------

set report [open $chain_file w]
set links 0
set crossings_before 0
set crossings_after 0
set loose [dict create]
foreach {index names} $chains {
    set old [lmap name $names { $block findInst $name }]
    set new [leaf_order $names]
    for {set k 1} {$k < [llength $old]} {incr k} {
        if {[leaf_of [lindex $old $k]] ne [leaf_of [lindex $old [expr {$k - 1}]]]} { incr crossings_before }
        if {[leaf_of [lindex $new $k]] ne [leaf_of [lindex $new [expr {$k - 1}]]]} { incr crossings_after }
    }
    for {set k 1} {$k < [llength $new]} {incr k} {
        set si [[lindex $new $k] findITerm SI]
        set previous [[[lindex $new [expr {$k - 1}]] findITerm QN] getNet]
        if {$previous eq "NULL"} { error "scan flop [[lindex $new [expr {$k - 1}]] getName] has no QN net" }
        set net [$si getNet]
        if {$net ne "NULL" && [$net getName] eq [$previous getName]} continue
        if {$net ne "NULL"} { dict set loose [$net getName] 1 }
        $si disconnect
        $si connect $previous
        incr links
    }
    puts $report "chain $index [llength $new] [lmap inst $new {$inst getName}]"
}
close $report

# Buffers and inverters that drove only old SI links
set removed 0
set pending [dict keys $loose]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend pending [$input getName] }
}
puts "Scan chains in leaf order: $links links stitched again, links between leaves $crossings_before before and $crossings_after after, $removed buffers left without loads removed"
