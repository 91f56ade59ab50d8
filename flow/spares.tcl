# ============================================================================
# spares.tcl   spare cell clusters for metal-only changes
# ============================================================================

# Clusters stand on a grid over the north band and down the centre of every
# macro channel, so that any site lies within SPARE_REACH of a cluster
# centre. They are placed and fixed after the taps and before the power grid
# and global placement. Inputs hang on one tie cell per cluster and outputs
# stay open. Spare flops are clocked from the clock port's net and join the
# register tree when it is built, so that a change that uses one needs no
# new clock wire.

source [file join $::env(FLOW_DIR) geometry.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set geometry [macro_row_geometry]

proc um {value} { ord::microns_to_dbu $value }

# Cluster centres
set pitch [expr {double($::env(SPARE_PITCH))}]
set reach [expr {double($::env(SPARE_REACH))}]
set core  [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set band_y0 [expr {[dict get $geometry row_top] + $::env(MACRO_ROWS_HALO_Y)}]
set band_height [expr {$y1 - $band_y0}]
set macro_y0 [dict get $geometry core_y0]
set macro_height [dict get $geometry height]

set centres {}
set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
set band_rows [expr {int(ceil($band_height / $pitch))}]
for {set row 0} {$row < $band_rows} {incr row} {
    set y [expr {$band_y0 + ($row + 0.5) * $band_height / $band_rows}]
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list band [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] $y]
    }
}
set channel_rows [expr {int(ceil($macro_height / $pitch))}]
foreach channel [dict get $geometry channels] {
    set x [expr {([dict get $channel x0] + [dict get $channel x1]) / 2.0}]
    for {set row 0} {$row < $channel_rows} {incr row} {
        set y [expr {$macro_y0 + ($row + 0.5) * $macro_height / $channel_rows}]
        lappend centres [list [dict get $channel name] $x $y]
    }
}

# Grid reach: half the diagonal of a grid cell, and half the widest channel
# beside half its row spacing
set band_reach [expr {hypot(($x1 - $x0) / $columns / 2.0, $band_height / $band_rows / 2.0)}]
set channel_reach 0.0
foreach channel [dict get $geometry channels] {
    set half_width [expr {([dict get $channel x1] - [dict get $channel x0]) / 2.0}]
    set channel_reach [expr {max($channel_reach, hypot($half_width, $macro_height / $channel_rows / 2.0))}]
}
if {max($band_reach, $channel_reach) > $reach} {
    error [format "spare grid reaches %.1f um, over %.1f um" [expr {max($band_reach, $channel_reach)}] $reach]
}

# Cells of one cluster, in placement order
set cluster {}
foreach entry $::env(SPARE_CLUSTER) {
    lassign [split $entry :] stem count
    set master [$db findMaster "${stem}_ASAP7_75t_$::env(SPARE_VT)"]
    if {$master eq "NULL"} { error "no spare master for $stem" }
    for {set k 0} {$k < $count} {incr k} {
        lappend cluster [list [string tolower $stem] $k $master]
    }
}
set tie_master [$db findMaster "TIELOx1_ASAP7_75t_$::env(SPARE_VT)"]
set cluster_width 0
foreach cell $cluster { incr cluster_width [[lindex $cell 2] getWidth] }
incr cluster_width [$tie_master getWidth]

# Free intervals of each row, cut by the cells already placed (taps,
# endcaps). Rows are cut round the macros, so one y holds several row
# pieces, each interval keeping its piece's origin for the site grid.
set rows {}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box xMin]]
    dict set orients [$box yMin] [$row getOrient]
}
proc take {rows_name y x0 x1} {
    upvar $rows_name rows
    set kept {}
    foreach interval [dict get $rows $y] {
        lassign $interval a b origin
        if {$x1 <= $a || $x0 >= $b} {
            lappend kept $interval
            continue
        }
        if {$x0 > $a} { lappend kept [list $a $x0 $origin] }
        if {$x1 < $b} { lappend kept [list $x1 $b $origin] }
    }
    dict set rows $y $kept
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} { take rows [$box yMin] [$box xMin] [$box xMax] }
}

# Free span of the given width in a row nearest to a point, if its centre
# lies within the given distance
proc find_span {rows y x width site limit} {
    set best ""
    foreach interval [dict get $rows $y] {
        lassign $interval a b origin
        if {$b - $a < $width} continue
        set start [expr {max($a, min($x - $width / 2, $b - $width))}]
        set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
        if {$start + $width > $b} continue
        set distance [expr {abs($start + $width / 2 - $x)}]
        if {$distance > $limit} continue
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $start $distance] }
    }
    return [lindex $best 0]
}

# Placement of the clusters: each cluster takes a span of rows around its
# centre, split into lines of about SPARE_LINE microns
set clock_net [[$block findBTerm clk] getNet]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set line_width [um $::env(SPARE_LINE)]
set row_ys [lsort -integer [dict keys $rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set number 0
set counts [dict create]
foreach centre $centres {
    lassign $centre region cx cy
    set name [format "spare_c%02d" $number]
    set cells [concat [list [list tielo "" $tie_master]] $cluster]
    set lines [expr {int(ceil(double($cluster_width) / $line_width))}]
    set per_line [expr {int(ceil(double([llength $cells]) / $lines))}]

    # Rows nearest the centre first, alternating above and below
    set centre_y [expr {[um $cy] - $row_height / 2}]
    set candidates [lsort -integer -command [list apply {{c a b} {expr {abs($a - $c) - abs($b - $c)}}} $centre_y] $row_ys]

    set tie_net [odb::dbNet_create $block "${name}_tie"]
    set tie_iterm ""
    set line 0
    set index 0
    while {$index < [llength $cells]} {
        set group [lrange $cells $index [expr {$index + $per_line - 1}]]
        set width 0
        foreach cell $group { incr width [[lindex $cell 2] getWidth] }
        set placed 0
        foreach y $candidates {
            set start [find_span $rows $y [um $cx] $width $site [um $::env(SPARE_LINE)]]
            if {$start eq ""} continue
            set x $start
            foreach cell $group {
                lassign $cell stem k master
                set inst_name [expr {$stem eq "tielo" ? "${name}_tielo" : "${name}_${stem}_$k"}]
                set inst [odb::dbInst_create $block $master $inst_name]
                $inst setOrient [dict get $orients $y]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                if {$stem eq "tielo"} {
                    set tie_iterm [$inst findITerm L]
                    $tie_iterm connect $tie_net
                } else {
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                            $iterm connect $clock_net
                        } else {
                            $iterm connect $tie_net
                        }
                    }
                    dict incr counts [$master getName]
                }
                if {![$master isSequential]} { $inst setDoNotTouch 1 }
                set x [expr {$x + [$master getWidth]}]
            }
            take rows $y $start $x
            set candidates [lsearch -all -inline -not -exact $candidates $y]
            set placed 1
            break
        }
        if {!$placed} { error "no room for spare cluster $name near ($cx, $cy)" }
        incr index $per_line
    }
    if {$tie_iterm eq ""} { error "spare cluster $name has no tie cell" }
    $tie_net setDoNotTouch 1
    puts [format "Spare cluster %s: %s at (%.1f, %.1f) um" $name $region $cx $cy]
    incr number
}

set total 0
dict for {master count} $counts {
    puts [format "Spare cells: %-22s %4d" $master $count]
    incr total $count
}
puts [format "Spare cells: %d clusters, %d cells, %d tie cells, reach %.1f um" $number $total $number \
    [expr {max($band_reach, $channel_reach)}]]
