# ============================================================================
# spare_reach.tcl   spare clusters within reach of unit registers
# ============================================================================

# Every register of the walker, rules, table control, descriptor and
# register units must have a spare cluster centre (the mean of its cells'
# origins) within the specification's reach. Each cluster must hold its
# flip-flops and its tie cell.

set reach  [expr {[info exists ::env(REACH)] ? $::env(REACH) : 20.0}]
set def    $::env(DEF)
set units  {u_walker. u_rules. u_table. u_desc. u_regs. u_apb.}

set file [open $def]
set inside 0
set units_per_micron 0
set statement ""
set registers {}
set clusters [dict create]
set failures {}

while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units_per_micron]} continue
    if {!$inside} {
        if {[regexp {^\s*COMPONENTS\s+\d+\s*;} $line]} { set inside 1 }
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set inside 2
        break
    }
    append statement " " $line
    if {![string match *\;* $line]} continue
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
        lappend failures "component not understood: [string range [string trim $statement] 0 120]"
        set statement ""
        continue
    }
    if {![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y]} {
        set statement ""
        continue
    }
    set name [string map {\\ {}} $name]
    if {[regexp {^spare_c(\d+)_} $name -> cluster]} {
        dict lappend clusters $cluster [list $x $y $master]
    } elseif {[regexp {^(SDFH|DFFHQN|DFFLQN|ASYNC_DFFH)} $master]} {
        foreach unit $units {
            if {[string first $unit $name] == 0} {
                lappend registers [list $name $x $y]
                break
            }
        }
    }
    set statement ""
}
close $file

if {$inside != 2} { lappend failures "no complete COMPONENTS section in $def" }
if {!$units_per_micron} { lappend failures "no UNITS DISTANCE MICRONS line in $def" }
if {![dict size $clusters]} { lappend failures "no spare cells (spare_cNN_*) in $def" }
if {![llength $registers]} { lappend failures "no register of the units $units in $def" }

# Cluster centres, with their flip-flops and tie cell
set centres {}
dict for {cluster cells} $clusters {
    set flops 0
    set ties 0
    set sx 0
    set sy 0
    foreach cell $cells {
        lassign $cell x y master
        if {[string match SDFH* $master]} { incr flops }
        if {[string match TIELO* $master]} { incr ties }
        incr sx $x
        incr sy $y
    }
    if {!$flops || $ties != 1} {
        lappend failures "spare cluster $cluster holds $flops flip-flops and $ties tie cells"
    }
    lappend centres [list $cluster [expr {double($sx) / [llength $cells]}] [expr {double($sy) / [llength $cells]}]]
}

# Farthest register from its nearest cluster, by unit
set far 0
set worst [dict create]
if {$units_per_micron && [llength $centres]} {
    foreach register $registers {
        lassign $register name x y
        set best ""
        foreach centre $centres {
            lassign $centre cluster cx cy
            set distance [expr {hypot($x - $cx, $y - $cy) / $units_per_micron}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
        set unit [lindex [split $name .] 0]
        if {![dict exists $worst $unit] || $best > [lindex [dict get $worst $unit] 0]} {
            dict set worst $unit [list $best $name]
        }
        if {$best > $reach} {
            if {[incr far] <= 10} { lappend failures [format "register %s lies %.1f um from the nearest spare cluster" $name $best] }
        }
    }
}
if {$far > 10} { lappend failures "[expr {$far - 10}] more registers lie beyond $reach um" }

puts [format "Spare clusters: %d, registers checked: %d, reach %.1f um" [dict size $clusters] [llength $registers] $reach]
dict for {unit entry} $worst {
    lassign $entry distance name
    puts [format "Spare reach %-9s %5.1f um (%s)" $unit $distance $name]
}
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "Spare reach check passed"
