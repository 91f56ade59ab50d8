# ============================================================================
# hold_buffers.tcl   hold buffers grouped by the endpoints they pad
# ============================================================================

# Every hold buffer (instance hold*) is followed through further buffers to
# the pins that it feeds. Macro inputs, SI pins and synchronizer inputs are
# known by the pin. Other register inputs are grouped by the start of their
# shortest path at the fast corner. With NAMES set, the script only lists
# the hold buffers of the database, so that a later run can tell in which
# stage each buffer came in.

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)] || [file size $::env(ODB)] == 0} {
    puts "FAIL hold-buffers: no database '[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}]'"
    exit 1
}
read_db $::env(ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

set hold_buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { lappend hold_buffers $inst }
}

if {[info exists ::env(NAMES)]} {
    set file [open $::env(NAMES) w]
    foreach inst $hold_buffers { puts $file [$inst getName] }
    close $file
    puts "Hold buffers in $::env(ODB): [llength $hold_buffers]"
    exit 0
}

# ----------------------------------------------------------------------------
# Stage of each buffer
# ----------------------------------------------------------------------------

# STAGES lists label=file pairs in flow order. A buffer belongs to the first
# stage whose list holds its name, and to the last label otherwise.
set stage_labels {}
set stage_of [dict create]
if {[info exists ::env(STAGES)]} {
    foreach entry $::env(STAGES) {
        lassign [split $entry =] label names
        lappend stage_labels $label
        if {$names eq ""} continue
        if {![file isfile $names]} {
            fail "hold-buffers: no name list '$names' for stage $label"
            continue
        }
        set file [open $names]
        foreach name [split [read -nonewline $file] \n] {
            if {![dict exists $stage_of $name]} { dict set stage_of $name $label }
        }
        close $file
    }
}
if {![llength $stage_labels]} { set stage_labels all }
set last_stage [lindex $stage_labels end]

# ----------------------------------------------------------------------------
# Timing at the fast corner
# ----------------------------------------------------------------------------

foreach library $::env(LIBS) { read_liberty $library }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Endpoints of each buffer
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Input pins and ports reached from a buffer's output through buffers
proc endpoints_of {buffer} {
    set found {}
    set pending [list $buffer]
    set seen [dict create]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend pending $load
            } else {
                lappend found [list pin [$iterm getName]]
            }
        }
    }
    return $found
}

# Group of the path start, for register data pins and output ports
proc group_by_start {pin_name} {
    set paths [find_timing_paths -to $pin_name -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    set path  [lindex $paths 0]
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    set clocks [lmap clock [list $start_clock $end_clock] { expr {$clock eq "" ? "" : [get_name $clock]} }]
    if {[string match hv_* $start_name]} { return header }
    if {[string match apb_* $start_name] || "pclk" in $clocks} { return apb }
    if {[string match scan_in* $start_name]} { return scan }
    return other
}

proc group_of {endpoint {through 0}} {
    set block [ord::get_db_block]
    lassign $endpoint kind name
    if {$kind eq "port"} {
        if {[string match scan_out* $name]} { return scan }
        return [group_by_start [get_ports $name]]
    }
    set iterm  [$block findITerm $name]
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match fakeram_* [$master getName]]} { return macro }
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} { return scan }

    # A buffer ahead of a gate pads the shortest path through it
    if {![$master isSequential]} {
        if {$through} { return "" }
        set paths [find_timing_paths -through [get_pins $name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} { return "" }
        set end [get_property [lindex $paths 0] endpoint]
        if {[get_property $end is_port]} { return [group_of [list port [get_full_name $end]] 1] }
        return [group_of [list pin [get_full_name $end]] 1]
    }
    if {[string match *sync_stage1* [$inst getName]]} { return crossing }
    return [group_by_start [get_pins $name]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set groups {macro header apb scan crossing other}
set priority [dict create]
foreach group $groups {
    dict set priority $group [dict size $priority]
    dict set count $group 0
    dict set area $group 0.0
    dict set ends $group [dict create]
    foreach label $stage_labels { dict set staged $group $label 0 }
}

set group_cache [dict create]
set mixed 0
set unclassified 0
foreach buffer $hold_buffers {
    set endpoints [endpoints_of $buffer]
    set found {}
    foreach endpoint $endpoints {
        set key [join $endpoint :]
        if {![dict exists $group_cache $key]} { dict set group_cache $key [group_of $endpoint] }
        set group [dict get $group_cache $key]
        if {$group eq ""} {
            if {[incr unclassified] <= 10} {
                fail "hold-buffers: [$buffer getName] feeds [lindex $endpoint 1], which no group holds"
            }
            continue
        }
        if {$group ni $found} { lappend found $group }
        dict set ends $group $key 1
    }
    if {![llength $endpoints]} {
        if {[incr unclassified] <= 10} { fail "hold-buffers: [$buffer getName] feeds no pin and no port" }
        continue
    }
    if {![llength $found]} continue

    # A buffer ahead of several groups counts once, in the first of them
    if {[llength $found] > 1} { incr mixed }
    set found [lsort -command {apply {{a b} { expr {[dict get $::priority $a] - [dict get $::priority $b]} }}} $found]
    set group [lindex $found 0]
    set master [$buffer getMaster]
    set buffer_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr count $group
    dict set area $group [expr {[dict get $area $group] + $buffer_area}]
    set label [expr {[dict exists $stage_of [$buffer getName]] ? [dict get $stage_of [$buffer getName]] : $last_stage}]
    dict set staged $group $label [expr {[dict get $staged $group $label] + 1}]
}
if {$unclassified > 10} { fail "hold-buffers: [expr {$unclassified - 10}] more endpoints in no group" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Hold buffers of $::env(ODB)"
puts [format "%-10s %8s %10s %10s  %s" group buffers area_um2 endpoints [join [lmap label $stage_labels { format %7s $label }] " "]]
set total 0
set total_area 0.0
foreach group $groups {
    set stage_counts [lmap label $stage_labels { format %7d [dict get $staged $group $label] }]
    puts [format "%-10s %8d %10.1f %10d  %s" $group [dict get $count $group] [dict get $area $group] \
        [dict size [dict get $ends $group]] [join $stage_counts " "]]
    incr total [dict get $count $group]
    set total_area [expr {$total_area + [dict get $area $group]}]
}
puts [format "%-10s %8d %10.1f" total $total $total_area]
puts "Buffers ahead of more than one group, counted in the first: $mixed"

if {$total + $unclassified == 0 && [llength $hold_buffers]} { fail "hold-buffers: no buffer was counted" }
if {[llength $failures]} { exit 1 }
