# ============================================================================
# macro_gate_shared.tcl   two state macros on one clock gate
# ============================================================================

# Applied to the routed layout before the gates are counted. The state
# macro of way 3 is moved onto the gated clock of way 2, and its own gate is
# removed, as a synthesis that merged the two equal enables would leave it.
# Eleven gates remain, and the picture must not be written.

set block   [ord::get_db_block]
set kept    [$block findInst {u_table.g_way\[2\].u_way.u_state.u_gate.u_icg}]
set removed [$block findInst {u_table.g_way\[3\].u_way.u_state.u_gate.u_icg}]
set macro   [$block findInst {u_table.g_way\[3\].u_way.u_state.u_macro}]
if {$kept eq "NULL" || $removed eq "NULL" || $macro eq "NULL"} { error "way 2 or way 3 state gate or macro missing" }

set clock [$macro findITerm clk]
$clock disconnect
$clock connect [[$kept findITerm GCLK] getNet]
odb::dbInst_destroy $removed
puts "[$macro getName] now clocked by [$kept getName]"
