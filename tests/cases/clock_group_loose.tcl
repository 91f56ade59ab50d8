# ============================================================================
# clock_group_loose.tcl   register clocked by an undriven net
# ============================================================================

# Applied to the layout database before the report. The clock pin of one
# ingress register is moved to a new net that nothing drives, as a broken
# tree edit would leave it. The report must refuse to place it in a group.

set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    if {[string match u_ingress.frag_idents* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set register $inst
        break
    }
}
if {$register eq ""} { error "no ingress register" }
set pin [$register findITerm CLK]
$pin disconnect
$pin connect [odb::dbNet_create $block clock_loose_case_net]
puts "[$register getName] is clocked by a net that nothing drives"
