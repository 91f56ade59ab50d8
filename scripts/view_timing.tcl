# ============================================================================
# view_timing.tcl   port timing of the block, flat or as view
# ============================================================================

set corner $::env(CORNER)
set side   $::env(SIDE)
set top    cedrela_fg

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

define_corners $corner
foreach library $::env(LIBS) { read_liberty -corner $corner $library }

# ----------------------------------------------------------------------------
# Flat block or wrapper
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
    read_db $::env(ODB)
    read_spef $::env(SPEF)
} elseif {$side eq "view"} {
    foreach path [list $::env(VIEW_LIB) $::env(VIEW_LEF)] {
        if {![file isfile $path] || ![file size $path]} { error "no view at $path" }
    }
    puts "View $::env(VIEW_LIB)"
    read_liberty -corner $corner $::env(VIEW_LIB)
    foreach lef $::env(LEFS) { read_lef $lef }
    read_lef $::env(VIEW_LEF)

    # Ports of the wrapper follow the abstract's signal pins, buses by their range
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { error "the abstract has no macro $top" }
    set ports [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set bit ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        dict lappend ports $name [list [string tolower [$mterm getIoType]] $bit]
    }
    set wrapper [file join $::env(WORK_DIR) wrapper_$corner.v]
    set file [open $wrapper w]
    puts $file "module ${top}_wrapper ([join [dict keys $ports] {, }]);"
    dict for {name bits} $ports {
        set direction [lindex $bits 0 0]
        set indices [lmap item $bits { lindex $item 1 }]
        if {[lindex $indices 0] eq ""} {
            puts $file "  $direction $name;"
        } else {
            set indices [lsort -integer $indices]
            puts $file "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
        }
    }
    puts $file "  $top u_block ([join [lmap name [dict keys $ports] { format {.%s(%s)} $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_wrapper
} else {
    error "SIDE must be flat or view, not $side"
}

# Constraints
# The block's own functional SDC, drivers, loads and budgets included, read
# from the hand-off folder where its sourced files lie
set ::clock_tree_built 1
set here [pwd]
cd $::env(SDC_DIR)
read_sdc $::env(MODE_SDC)
cd $here
set_propagated_clock [all_clocks]
if {$side eq "flat"} { read_spef $::env(SPEF) }

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Early and late clock arrival at a pin, or nothing
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double $early]} {
        return [list $early $late]
    }
    return {}
}

# One clock tree arc of the view's clock pin, at the given input slew
proc tree_arc {text clock kind slew} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { error "the view has no pin $clock" }
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$at < 0} { error "the view's pin $clock has no ${kind}_clock_tree_path arc" }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "the ${kind}_clock_tree_path arc of $clock has no rise table"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} { error "template $template is not indexed by input slew" }
    set index [split $index ,]
    set values [split $values ,]

    # Linear between the two nearest points, as the timer reads the table
    set last [expr {[llength $index] - 1}]
    for {set upper 1} {$upper < $last && [lindex $index $upper] < $slew} {incr upper} {}
    set lower [expr {$upper - 1}]
    set x0 [lindex $index $lower]
    set x1 [lindex $index $upper]
    set y0 [lindex $values $lower]
    set y1 [lindex $values $upper]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Flat, the first early, last late and mean arrival over the registers. As
# a view, the clock pin's arrival in the wrapper plus the view's tree arcs.
proc insertion {clock} {
    global side
    if {$side eq "view"} {
        set file [open $::env(VIEW_LIB)]
        set text [read $file]
        close $file
        set pin [get_pins u_block/$clock]
        lassign [arrival $pin $clock] early late
        if {$early eq ""} { error "no arrival of $clock at the view" }
        set first [expr {$early + [tree_arc $text $clock min [get_property $pin slew_min_rise]]}]
        set last  [expr {$late + [tree_arc $text $clock max [get_property $pin slew_max_rise]]}]
        return [list $first $last [expr {($first + $last) / 2.0}]]
    }
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        lassign [arrival $pin $clock] low high
        if {$low eq ""} continue
        lappend early $low
        lappend late $high
    }
    if {![llength $early]} { error "no register arrival of $clock" }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [mean_clock_arrival $clock]
}

foreach clock {clk pclk} {
    puts [format "Insertion %-5s first %7.1f last %7.1f mean %7.1f" $clock {*}[insertion $clock]]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Flat, the slack as signed off, and the slack that the view's arcs see.
# The view's arcs count from the clock port's edge and hold each register's
# latency, so flat budgets are moved by the reference register's arrival,
# and paths that ignore clock latency by their own register's.
set reference {}
if {$side eq "flat"} {
    foreach clock {clk pclk} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { error "the constraints name no reference register for $clock" }
        set pin [lindex $words $at+1]
        dict set reference $clock [arrival $pin $clock]
        if {[llength [dict get $reference $clock]] != 2} { error "no arrival of $clock at [get_full_name $pin]" }
        puts [format "Reference %-5s early %7.1f late %7.1f at %s" $clock {*}[dict get $reference $clock] [get_full_name $pin]]
    }
}

# Clock arrival of the register at the inner end of a path, counted from
# the first cell behind the clock port, since the port's driver is outside
# the block
proc register_latency {path direction} {
    set end [get_property $path [expr {$direction eq "output" ? "startpoint" : "endpoint"}]]
    set pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
    foreach clock {clk pclk} {
        set found [arrival $pin $clock]
        if {![llength $found]} continue
        set port [arrival [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]] 0] $clock]
        if {![llength $port]} { error "no arrival of $clock behind its port" }
        return [list [expr {[lindex $found 0] - [lindex $port 0]}] [expr {[lindex $found 1] - [lindex $port 1]}]]
    }
    error "no clock arrival at [get_full_name $pin]"
}

# Budgets count from the reference register, scan ports ignore latency
set kinds {hv {budget clk} desc {budget clk} apb {budget pclk} scan {ignored {}}}

proc seen_by_view {path group direction delay} {
    global reference kinds
    set slack [get_property $path slack]
    if {$::side eq "view"} { return $slack }
    lassign [dict get $kinds $group] kind clock
    if {$kind eq "ignored"} {
        lassign [register_latency $path $direction] early late
        return [expr {$direction eq "input" ? $slack + $early : $slack - $late}]
    }
    lassign [dict get $reference $clock] early late
    switch $direction,$delay {
        input,max  { expr {$slack + $late} }
        input,min  { expr {$slack - $early} }
        output,max { expr {$slack - $early} }
        output,min { expr {$slack + $late} }
    }
}

# Worst slack of each group, direction and check, or a dash where the
# constraints leave no path. Every endpoint's worst path is taken, so that
# each path of a scan port is moved by its own register's latency.
proc group_slacks {} {
    global kinds
    set found {}
    foreach group [dict keys $kinds] {
        foreach direction {input output} {
            set ports [get_ports -quiet ${group}_* -filter "direction == $direction"]
            if {![llength $ports]} continue
            set key [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach delay {max min} {
                set signed ""
                set seen ""
                foreach path [find_timing_paths $key $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    set view_slack [seen_by_view $path $group $direction $delay]
                    if {$signed eq "" || $slack < $signed} { set signed $slack }
                    if {$seen eq "" || $view_slack < $seen} { set seen $view_slack }
                }
                dict set found "$group $direction" $delay [list $signed $seen]
            }
        }
    }
    return $found
}

# A view has no clock path inside that a top could share with it, so it
# cannot take the credit for clock reconvergence pessimism. The flat side
# is timed again without that credit, and the credit is printed apart.
set slacks [group_slacks]
if {$side eq "flat"} {
    set ::sta_crpr_enabled 0
    set plain [group_slacks]
    set ::sta_crpr_enabled 1
} else {
    set plain $slacks
}
dict for {key delays} $slacks {
    set line [format "Group %-4s %-6s" {*}$key]
    set credits [format "Credit %-4s %-6s" {*}$key]
    foreach {delay label} {max setup min hold} {
        lassign [dict get $delays $delay] signed with_credit
        set seen [lindex [dict get $plain $key $delay] 1]
        if {$signed eq ""} {
            append line [format " %s %7s %7s" $label - -]
            append credits [format " %s %7s" $label -]
        } else {
            append line [format " %s %7.1f %7.1f" $label $signed $seen]
            append credits [format " %s %7.1f" $label [expr {$with_credit - $seen}]]
        }
    }
    puts $line
    if {$side eq "flat"} { puts $credits }
}
