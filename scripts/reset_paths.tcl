# ============================================================================
# reset_paths.tcl   paths from the reset pins by mode
# ============================================================================

# Counts the endpoints that paths from rst_n and presetn reach under one
# mode's constraints, by the kind of pin, with the range of required times
# that bounds them and the worst slack.

define_corners slow
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set groups [dict create]
foreach port {rst_n presetn} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        set pin  [get_property $path endpoint]
        set name [get_full_name $pin]
        set lib_pin [get_property $pin lib_pin_name]
        if {$lib_pin eq "RESETN"} {
            set kind "synchronizer clear"
        } elseif {[regexp {sync_stage} $name]} {
            set kind "synchronizer data"
        } elseif {[get_property $pin is_register_clock] || $lib_pin in {D SI}} {
            set kind "register data"
        } else {
            set kind "other ($lib_pin)"
        }
        set key [format "%-8s %-20s" $port $kind]
        set required [get_property $path required]
        set slack    [get_property $path slack]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] count low high worst
            dict set groups $key [list [incr count] [expr {min($low, $required)}] [expr {max($high, $required)}] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $key [list 1 $required $required $slack]
        }
    }
}
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count low high worst
    puts [format "Reset paths: %s endpoints %6d  required %7.1f to %7.1f  worst slack %7.1f" $key $count $low $high $worst]
}
