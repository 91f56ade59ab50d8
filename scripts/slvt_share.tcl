# ============================================================================
# slvt_share.tcl   share of SLVT standard cells in a DEF
# ============================================================================

# Taps, fill and decaps are no part of the count, and macros are not
# standard cells.

set limit 32.0
set def   $::env(DEF)

set file [open $def]
set inside 0
set declared -1
set statement ""
set counts [dict create L 0 R 0 SL 0]
set physical 0
set macros 0
set failures {}

while {[gets $file line] >= 0} {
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
        lappend failures "component not understood: [string range [string trim $statement] 0 120]"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {[string match fakeram* $master]} {
        incr macros
    } else {
        lappend failures "component of unknown master $master"
    }
    set statement ""
}
close $file

if {$inside != 2} { lappend failures "no complete COMPONENTS section in $def" }
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells + $physical + $macros != $declared} {
    lappend failures "read [expr {$cells + $physical + $macros}] components, the header gives $declared"
}
if {!$cells} { lappend failures "no standard cells in $def" }

if {$cells} {
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "Standard cells: %d (LVT %d, RVT %d, SLVT %d), not counted: %d taps, fill and decap cells, %d macros" \
        $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $physical $macros]
    puts [format "SLVT share: %.2f%% of cells, limit %.0f%%" $share $limit]
    if {$share > $limit} { lappend failures [format "SLVT share %.2f%% over %.0f%%" $share $limit] }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "SLVT share check passed"
