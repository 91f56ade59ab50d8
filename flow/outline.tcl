# ============================================================================
# outline.tcl   core and die from the netlist's area
# ============================================================================

# Flops count as the scan cells that replace them after the floorplan, so the
# starting utilization holds for the netlist that placement sees.

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set scan [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
        if {$scan ne "NULL"} { set master $scan }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set margin      $::env(CORE_EDGE_MARGIN)

if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
    set width  $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
} else {
    set core_area [expr {($cell_area + $macro_area) / $::env(CORE_START_UTIL)}]
    set width  [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
    set height [expr {$core_area / $width}]
    set width  [expr {ceil($width / $site_width) * $site_width}]
    set height [expr {ceil($height / $row_height) * $row_height}]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
