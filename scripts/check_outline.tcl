# ============================================================================
# check_outline.tcl   die, core and starting utilization of a floorplan
# ============================================================================

# The core is the extent of the rows. The starting utilization counts the
# standard cells and macros of the floorplan against the core area, with the
# taps left out.

set aspect_target 2.2
set aspect_margin 0.05
set util_target   52.0
set util_margin   2.0

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Cell sizes
set sizes [dict create]
foreach lef $::env(LEFS) {
    set file [open $lef]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} continue
        if {[regexp {^\s*SITE\s+(\S+)\s*$} $line -> site]} {
            set cell "site:$site"
            continue
        }
        if {$cell ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            if {[string match site:* $cell]} {
                dict set sizes $cell [list $width $height]
            } else {
                dict set sizes $cell [expr {$width * $height}]
            }
            set cell ""
        }
    }
    close $file
}
if {![dict size $sizes]} { fail "no cell sizes in $::env(LEFS)" }

# Die, rows and components
set file [open $::env(DEF)]
set units 0
set die {}
set rows 0
set row_box {}
set declared -1
set inside 0
set statement ""
set logic 0.0
set macro 0.0
set physical 0
set read 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} continue
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line \
            -> site x y orient count_x count_y step_x step_y]} {
        if {![dict exists $sizes "site:$site"]} {
            fail "row site $site has no size in the LEFs"
            continue
        }
        lassign [dict get $sizes "site:$site"] site_w site_h
        set x1 [expr {$x + ($count_x - 1) * $step_x + round($site_w * $units)}]
        set y1 [expr {$y + ($count_y - 1) * $step_y + round($site_h * $units)}]
        if {![llength $row_box]} {
            set row_box [list $x $y $x1 $y1]
        } else {
            lassign $row_box a b c d
            set row_box [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
        }
        incr rows
        continue
    }
    if {!$inside} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} { set inside 1 }
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set inside 2
        break
    }
    append statement " " $line
    if {![string match *\;* $line]} continue
    if {![regexp {^\s*-\s+\S+\s+(\S+)(\s|;)} $statement -> master]} {
        fail "component not understood: [string range [string trim $statement] 0 120]"
    } elseif {![dict exists $sizes $master]} {
        fail "component of master $master, which no LEF sizes"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
    } elseif {[string match fakeram* $master]} {
        set macro [expr {$macro + [dict get $sizes $master]}]
    } else {
        set logic [expr {$logic + [dict get $sizes $master]}]
    }
    incr read
    set statement ""
}
close $file

if {!$units || [llength $die] != 4 || !$rows} { fail "no units, die area or rows in $::env(DEF)" }
if {$inside != 2 || $read != $declared} { fail "read $read components, the header gives $declared" }
if {[llength $failures]} { exit 1 }

# ----------------------------------------------------------------------------

proc size {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x1 - $x0) / double($::units)}] [expr {($y1 - $y0) / double($::units)}]
}
lassign [size $die] die_w die_h
lassign [size $row_box] core_w core_h
set aspect [expr {$core_w / $core_h}]
set util [expr {100.0 * ($logic + $macro) / ($core_w * $core_h)}]

puts [format "Die   %8.3f x %7.3f um  (%9.1f um2)" $die_w $die_h [expr {$die_w * $die_h}]]
puts [format "Core  %8.3f x %7.3f um  (%9.1f um2), aspect %.3f:1, target %.1f:1 within %.0f%%" \
    $core_w $core_h [expr {$core_w * $core_h}] $aspect $aspect_target [expr {100 * $aspect_margin}]]
puts [format "Cells %9.1f um2, macros %9.1f um2, %d taps left out" $logic $macro $physical]
puts [format "Starting utilization %.2f%%, target %.0f%% within %.0f points" $util $util_target $util_margin]

if {abs($aspect / $aspect_target - 1.0) > $aspect_margin} {
    fail [format "core aspect %.3f:1 is more than %.0f%% from %.1f:1" $aspect [expr {100 * $aspect_margin}] $aspect_target]
}
if {abs($util - $util_target) > $util_margin} {
    fail [format "starting utilization %.2f%% is more than %.0f points from %.0f%%" $util $util_margin $util_target]
}
if {[llength $failures]} { exit 1 }
puts "Outline check passed"
