# ============================================================================
# equivalence_netlist.tcl   netlist for the equivalence check
# ============================================================================

# The RTL ties the scan outputs low, so they leave the netlist's ports and the
# nets stay inside. Tap cells have no logic.

read_db $::env(ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
