# ============================================================================
# spare_clusters_removed.tcl   layout without the north band's spares
# ============================================================================

# Applied to the layout database before its DEF is written. The spares of
# the north band's clusters go, so the walker's registers are left with only
# the channels' clusters, far to the south. The spare reach check must
# refuse it.

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} continue
    if {[scan $cluster %d] > 21} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "Removed $removed spare cells of the north band"
