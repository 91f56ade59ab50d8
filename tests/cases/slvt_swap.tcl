# ============================================================================
# slvt_swap.tcl   layout with two cells in five swapped to SLVT
# ============================================================================

# Applied to the layout database before its DEF is written. Standard cells
# are moved to their SLVT twins until 40% of them are SLVT, as a timing
# repair that spent leakage freely would leave them. The SLVT share check
# must refuse it.

set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {$flavour eq "SL"} {
        incr slvt
    } else {
        lappend cells [list $inst $stem]
    }
}

set wanted [expr {int(ceil(0.40 * ($slvt + [llength $cells])))}]
set swapped 0
foreach cell $cells {
    if {$slvt >= $wanted} break
    lassign $cell inst stem
    set twin [$db findMaster "${stem}SL"]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
    incr swapped
}
puts "Swapped $swapped cells to SLVT, $slvt in all"
