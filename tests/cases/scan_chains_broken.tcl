# ============================================================================
# scan_chains_broken.tcl   scan chains with stitching faults
# ============================================================================

# Applied to the layout database before its netlist is written. Chain 0 gets
# a flop on the pclk tree, a synchronizer flop is swapped to a scan flop and
# put at the head of chain 1, and chain 5 is cut from its output. The chain
# trace must report all three.

set block [ord::get_db_block]

# First scan flop of a chain, through any buffers after the port
proc first_flop {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL"} { set next [$output getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no scan flop found after scan_in\[$chain\]"
}

# Chain 0: one flop clocked from the pclk tree
set pclk_net [[[first_flop 15] findITerm CLK] getNet]
set moved [first_flop 0]
set clock [$moved findITerm CLK]
$clock disconnect
$clock connect $pclk_net
puts "[$moved getName] on chain 0 now takes its clock from [$pclk_net getName]"

# Chain 1: a synchronizer flop swapped and stitched in ahead of the first flop
set sync ""
foreach inst [$block getInsts] {
    if {[string match {u_apb.u_req_sync.sync_stage2*} [$inst getName]] && [string match DFFHQN* [[$inst getMaster] getName]]} {
        set sync $inst
    }
}
if {$sync eq ""} { error "no synchronizer flop u_apb.u_req_sync.sync_stage2" }
set nets {}
foreach pin {CLK D QN} { dict set nets $pin [[$sync findITerm $pin] getNet] }
set location [$sync getLocation]
set name [$sync getName]
odb::dbInst_destroy $sync
set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $name]
foreach pin {CLK D QN} { [$scan findITerm $pin] connect [dict get $nets $pin] }
[$scan findITerm SE] connect [[$block findBTerm scan_en] getNet]
$scan setLocation {*}$location
$scan setPlacementStatus PLACED
set head [first_flop 1]
set head_input [$head findITerm SI]
[$scan findITerm SI] connect [$head_input getNet]
$head_input disconnect
$head_input connect [dict get $nets QN]
puts "$name stitched in ahead of [$head getName] on chain 1"

# Chain 5: output cut
[$block findBTerm {scan_out[5]}] disconnect
puts "scan_out\[5\] disconnected"
