# ============================================================================
# clock_skew.tcl   clock arrival spread at one mode and corner
# ============================================================================

# Each mode and corner gets a session of its own with that corner's libraries
# alone, because latencies mix when several corners are loaded. Skew is the
# spread of the rising-edge arrival over the register and macro clock pins of
# one clock, taken with the late and with the early derates, whichever is
# larger.

set limit  80.0
set mode   $::env(MODE)
set corner $::env(CORNER)
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

read_db $::env(ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
foreach library $::env(LIBS) { read_liberty $library }
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Without a tree, the port's own net reaches the register clock pins
foreach port {clk pclk} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
    }
    if {$sinks > 8} { fail "$port drives $sinks register clock pins straight from its port: no clock tree" }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The port budgets of the mode files follow the built tree
set clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ([file tail $::env(SPEF)])"
} elseif {$routed} {
    fail "the layout is routed but no extracted parasitics were given"
    set parasitics none
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, not routed"
}

# ----------------------------------------------------------------------------
# Arrival at each clock pin
# ----------------------------------------------------------------------------

set pins [lmap pin [all_registers -clock_pins] { list $pin 0 }]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { lappend pins [list $pin 1] }
    }
}

set arrivals [dict create]
set unclocked 0
foreach item $pins {
    lassign $item pin macro
    with_output_to_variable output { report_arrival -digits 3 $pin }
    set found 0
    foreach clock {clk pclk} {
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $output -> early late]} {
            dict lappend arrivals $clock [list $early $late [get_property $pin slew_max] $macro [get_full_name $pin]]
            set found 1
        }
    }
    if {!$found} {
        if {[incr unclocked] <= 5} { fail "no clock arrives at [get_full_name $pin]" }
    }
}
if {$unclocked > 5} { fail "[expr {$unclocked - 5}] more clock pins see no clock" }

# ----------------------------------------------------------------------------
# Spread by clock
# ----------------------------------------------------------------------------

puts "Parasitics: $parasitics"
foreach clock {clk pclk} {
    if {![dict exists $arrivals $clock]} {
        fail "no clock pin sees $clock"
        continue
    }
    set sinks [dict get $arrivals $clock]
    set early [lsort -real -index 0 $sinks]
    set late  [lsort -real -index 1 $sinks]
    set slews [lsort -real -index 2 $sinks]
    set macros [llength [lsearch -all -index 3 $sinks 1]]
    set early_spread [expr {[lindex $early end 0] - [lindex $early 0 0]}]
    set late_spread  [expr {[lindex $late end 1] - [lindex $late 0 1]}]
    set skew [expr {max($early_spread, $late_spread)}]

    puts [format "%-6s %-5s %-4s  pins %5d (macros %2d)  latency %6.1f to %6.1f ps  skew %5.1f ps (late %5.1f, early %5.1f)  slew max %5.1f ps" \
        $mode $corner $clock [llength $sinks] $macros [lindex $late 0 1] [lindex $late end 1] $skew $late_spread $early_spread [lindex $slews end 2]]
    puts "  earliest [lindex $late 0 4], latest [lindex $late end 4], slowest edge [lindex $slews end 4]"
    if {$skew > $limit} { fail [format "%s skew %.1f ps over %.0f ps in %s at %s" $clock $skew $limit $mode $corner] }
}

if {[llength $failures]} { exit 1 }
