# ============================================================================
# cell_units.tcl   unit of every placed cell
# ============================================================================

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {[info exists ::env(DEF)]} {
    set layout $::env(DEF)
} elseif {[info exists ::env(ODB)]} {
    set layout $::env(ODB)
} else {
    set layout ""
}
if {$layout eq "" || ![file isfile $layout] || [file size $layout] == 0} {
    puts "FAIL cell-units: no database '$layout'"
    exit 1
}
if {![info exists ::env(CSV)] || $::env(CSV) eq ""} {
    puts "FAIL cell-units: no CSV file named"
    exit 1
}

# A DEF is read with the platform's LEFs
if {[info exists ::env(DEF)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach master {fakeram_256x128 fakeram_256x64} { read_lef $platform/lef/$master.lef }
    read_def $layout
} else {
    read_db $layout
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Units from names
# ----------------------------------------------------------------------------

# Registers, clock gates and macros keep their hierarchical names. The way
# channels are told apart by the generate index in the table's names.
proc name_unit {name} {
    if {[regexp {^u_table\.g_way\\?\[([0-9]+)\\?\]\.} $name -> way]} { return "u_table.g_way\[$way\]" }
    if {[regexp {^([^.]+)\.} $name -> unit]} { return $unit }
    if {[string match clkbuf_* $name]} { return clock }
    return ""
}

set cells {}
set units [dict create]
set unnamed {}
foreach inst [$block getInsts] {
    # Fill, taps and edge cells stay out
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
    set name [$inst getName]
    lappend cells $inst
    set unit [name_unit $name]
    if {$unit eq ""} {
        lappend unnamed $name
    } else {
        dict set units $name $unit
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set fanout [dict create]
set fanin  [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} { lappend drivers $name }
        if {[$iterm isInputSignal]}  { lappend sinks $name }
    }
    foreach driver $drivers {
        foreach sink $sinks { dict lappend fanout $driver $sink }
    }
    foreach sink $sinks {
        foreach driver $drivers { dict lappend fanin $sink $driver }
    }
}

# ----------------------------------------------------------------------------
# Units from connections
# ----------------------------------------------------------------------------

proc majority {votes} {
    set best ""
    set most 0
    foreach unit [lsort [dict keys $votes]] {
        if {[dict get $votes $unit] > $most} {
            set best $unit
            set most [dict get $votes $unit]
        }
    }
    return $best
}

# Breadth-first through unnamed logic, stopping at every named cell, which
# counts once for its unit. The unit with the most named cells wins, and a
# tie goes to the first unit by name so that runs repeat.
proc reached_unit {start graph} {
    set seen [dict create $start 1]
    set front [list $start]
    set votes [dict create]
    while {[llength $front]} {
        set next {}
        foreach name $front {
            if {![dict exists $graph $name]} continue
            foreach neighbour [dict get $graph $name] {
                if {[dict exists $seen $neighbour]} continue
                dict set seen $neighbour 1
                if {[dict exists $::units $neighbour]} {
                    dict incr votes [dict get $::units $neighbour]
                } else {
                    lappend next $neighbour
                }
            }
        }
        set front $next
    }
    return [majority $votes]
}

# Every vote is taken from the named cells alone, so the order of the cells
# does not change the result
set walked [dict create]
set backward 0
set unassigned {}
foreach name $unnamed {
    set unit [reached_unit $name $fanout]
    if {$unit eq ""} {
        set unit [reached_unit $name $fanin]
        if {$unit ne ""} { incr backward }
    }
    if {$unit eq ""} {
        lappend unassigned $name
    } else {
        dict set walked $name $unit
    }
}
set units [dict merge $units $walked]

# A cell tied to pins alone, such as a constant descriptor bit, takes the
# unit of the cells on the other bits of that bus
set buses [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set bus [regsub {\[[0-9]+\]$} [$bterm getName] ""]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $units $name]} { dict incr buses [list $bus [dict get $units $name]] }
    }
}
set by_pins 0
set left {}
foreach name $unassigned {
    set votes [dict create]
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set bus [regsub {\[[0-9]+\]$} [$bterm getName] ""]
            dict for {key count} $buses {
                lassign $key other unit
                if {$other eq $bus} { dict incr votes $unit $count }
            }
        }
    }
    set best [majority $votes]
    if {$best eq ""} {
        lappend left $name
    } else {
        dict set units $name $best
        incr by_pins
    }
}
set unassigned $left

# ----------------------------------------------------------------------------
# Table and counts
# ----------------------------------------------------------------------------

# Cell centres in um. A field with a comma or quote is quoted.
proc csv_field {text} {
    if {[regexp {[,"]} $text]} { return "\"[string map {\" \"\"} $text]\"" }
    return $text
}
set file [open $::env(CSV).new w]
puts $file "instance,master,unit,x_um,y_um"
set counts [dict create]
foreach inst $cells {
    set name [$inst getName]
    if {![dict exists $units $name]} continue
    set unit [dict get $units $name]
    dict incr counts $unit
    set box [$inst getBBox]
    set x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set y [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    puts $file [join [lmap field [list $name [[$inst getMaster] getName] $unit [format %.3f $x] [format %.3f $y]] { csv_field $field }] ,]
}
close $file

puts [format "Cells of %s: %d, %d named, %d by fan-out, %d by fan-in, %d by pins" [file tail $layout] \
    [llength $cells] [expr {[llength $cells] - [llength $unnamed]}] \
    [expr {[dict size $walked] - $backward}] $backward $by_pins]
foreach unit [lsort -dictionary [dict keys $counts]] {
    puts [format "Unit %-20s %7d" $unit [dict get $counts $unit]]
}

if {[llength $unassigned]} {
    foreach name $unassigned { puts "FAIL cell $name reaches no register, macro or pin" }
    puts "FAIL cell-units: [llength $unassigned] cell(s) unassigned"
    file delete $::env(CSV).new
    exit 1
}
file rename -force $::env(CSV).new $::env(CSV)
puts "Cell units written to $::env(CSV)"
