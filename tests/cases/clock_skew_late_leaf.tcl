# ============================================================================
# clock_skew_late_leaf.tcl   one register clocked late
# ============================================================================

# Applied to the layout database before timing. Ten buffers are put in front
# of the clock pin of the desc_valid flop, as a tree that missed a
# sink would leave it. The skew check must find the late arrival.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set flop [$block findInst {u_desc.desc_valid$_SDFF_PP0_}]
if {$flop eq "NULL"} { error "no desc_valid flop in the database" }

set clock [$flop findITerm CLK]
set net [$clock getNet]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 10} {incr stage} {
    set buffer [odb::dbInst_create $block $master "late_leaf_buffer_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "late_leaf_net_$stage"]
    [$buffer findITerm Y] connect $net
}
$clock disconnect
$clock connect $net
puts "[$flop getName] is clocked through ten more buffers"
