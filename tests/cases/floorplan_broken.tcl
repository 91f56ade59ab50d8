# ============================================================================
# floorplan_broken.tcl   placed design with floorplan faults
# ============================================================================

# Applied to the placed database before the floorplan check, which must find
# each fault: two lane bits swapped on the north edge, an address macro turned
# to face its back, and one scan chain cut short of its output.

set block [ord::get_db_block]

# Swap the pins of hv_data[8] and hv_data[9]
set first  [lindex [[$block findBTerm {hv_data[8]}] getBPins] 0]
set second [lindex [[$block findBTerm {hv_data[9]}] getBPins] 0]
set box_a [lindex [$first getBoxes] 0]
set box_b [lindex [$second getBoxes] 0]
set layer [$box_a getTechLayer]
set a [list [$box_a xMin] [$box_a yMin] [$box_a xMax] [$box_a yMax]]
set b [list [$box_b xMin] [$box_b yMin] [$box_b xMax] [$box_b yMax]]
odb::dbBox_destroy $box_a
odb::dbBox_destroy $box_b
odb::dbBox_create $first $layer {*}$b
odb::dbBox_create $second $layer {*}$a

# Mirror the first address macro found, so its pins face the core edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set origin [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
        $inst setLocation {*}$origin
        break
    }
}

# Cut chain 3 at its output
[$block findBTerm {scan_out[3]}] disconnect
