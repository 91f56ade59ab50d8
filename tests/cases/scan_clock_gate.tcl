# ============================================================================
# scan_clock_gate.tcl   clock gate that stops in shift mode
# ============================================================================

# Applied to the layout database before its netlist is written. The seed
# register's clock gate takes its own enable on the test enable pin in place
# of scan_en, so the seed flops hold still in shift mode while every chain
# stays whole. The shift simulation must then miss its patterns.

set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_seed_gate* [$inst getName]]} {
        set gate $inst
    }
}
if {$gate eq ""} { error "no seed clock gate in the database" }

set test_enable [$gate findITerm SE]
$test_enable disconnect
$test_enable connect [[$gate findITerm ENA] getNet]
puts "Clock gate [$gate getName] takes its enable on SE"
