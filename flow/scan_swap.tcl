# ============================================================================
# scan_swap.tcl   replace flops with scan flops
# ============================================================================

# The flow's scan_replace fails on this platform, so the flops are swapped here.
# SDFH has the same clock, data and inverted output as DFFHQN, plus SE and SI.
# Synchronizer flops (named *sync*) and flops with asynchronous controls keep
# their cells and stay off the chains. Until the chains are stitched after
# placement, each SI is held on the flop's own output.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    set name [$inst getName]
    if {[regexp -nocase {sync} $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} { error "no scan flop for $master" }

    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_scan_out"]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} { [$scan findITerm $pin] connect [dict get $nets $pin] }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# Sequential cells that stay as they are
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]]} continue
    if {[$master isSequential]} { dict incr other [$master getName] }
}
puts "Scan swap: $swapped flops to SDFH, [llength $kept] synchronizer flops kept"
dict for {master count} $other { puts "  not on chains: $count $master" }
