# ============================================================================
# spare_clusters_removed.tcl   layout without the north band's spares
# ============================================================================

# Applied to the layout database before its DEF is written. The spares of
# the north band's clusters go, so the registers of the band are left with
# only the channels' clusters, far to the south. The spare reach check must
# refuse it. Spares, tie cells and tie nets are don't-touch until released.

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} continue
    if {[scan $cluster %d] > 21} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "Removed $removed spare cells of the north band"
