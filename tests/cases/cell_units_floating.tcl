# ============================================================================
# cell_units_floating.tcl   buffer pair left on nets of its own
# ============================================================================

# Applied to the layout database before the cells are given units. Two
# buffers in series, placed in the central channel, connect to no register,
# macro or pin, so neither can be given a unit and the run must fail.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set site_x [expr {[ord::microns_to_dbu 153.0]}]
set row_y  [expr {[ord::microns_to_dbu 60.48]}]

set previous [odb::dbNet_create $block floating_in]
foreach index {0 1} {
    set inst [odb::dbInst_create $block $master floating_buffer$index]
    set output [odb::dbNet_create $block floating_net$index]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$site_x + $index * [ord::microns_to_dbu 0.432]}] $row_y
    $inst setPlacementStatus PLACED
    set previous $output
}
