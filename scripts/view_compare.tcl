# ============================================================================
# view_compare.tcl   timing view against flat timing, one corner
# ============================================================================

set corner              $::env(CORNER)
set slack_tolerance     $::env(SLACK_TOLERANCE)
set insertion_tolerance $::env(INSERTION_TOLERANCE)
set groups    {hv desc apb scan}
set clocks    {clk pclk}

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL view-check $::corner: $text"
}

# Figures of one session: insertion by clock, slack by group and direction.
# The flat session prints the signed-off slack and then the slack that the
# view's arcs see, and the second is compared.
proc figures {path} {
    if {![file isfile $path] || ![file size $path]} {
        fail "no timing log at $path"
        return {}
    }
    set file [open $path]
    set found {}
    while {[gets $file line] >= 0} {
        if {[regexp {^Insertion (\S+) +first +(\S+) +last +(\S+) +mean +(\S+)$} $line -> clock first last mean]} {
            dict set found insertion $clock [list $first $last $mean]
        } elseif {[regexp {^Group (\S+) +(\S+) +setup +(\S+) +(\S+) +hold +(\S+) +(\S+)$} $line -> group direction signed_setup setup signed_hold hold]} {
            dict set found slack "$group $direction" [list $setup $hold $signed_setup $signed_hold]
        } elseif {[regexp {^Credit (\S+) +(\S+) +setup +(\S+) +hold +(\S+)$} $line -> group direction setup hold]} {
            dict set found credit "$group $direction" [list $setup $hold]
        } elseif {[regexp {^(Group|Insertion|Credit)} $line]} {
            fail "line not understood in $path: $line"
        }
    }
    close $file
    return $found
}
set flat [figures $::env(FLAT_LOG)]
set view [figures $::env(VIEW_LOG)]

set rows {}
proc compare {label tolerance flat_value view_value {signed ""} {credit ""}} {
    global rows
    if {$flat_value eq "-" && $view_value eq "-"} {
        lappend rows [list $label - - - - -]
        return
    }
    if {$flat_value eq "-" || $view_value eq "-"} {
        fail "$label has paths on one side only (flat $flat_value, view $view_value)"
        return
    }
    set difference [expr {$view_value - $flat_value}]
    lappend rows [list $label $signed $flat_value $view_value $difference $credit]
    if {abs($difference) > $tolerance} {
        fail [format "%s differs by %.1f ps, over %s ps (flat %.1f, view %.1f)" $label $difference $tolerance $flat_value $view_value]
    }
}

# Clock insertion
foreach clock $clocks {
    foreach side {flat view} {
        if {![dict exists [set $side] insertion $clock]} { fail "no insertion of $clock in the $side timing" }
    }
    if {![dict exists $flat insertion $clock] || ![dict exists $view insertion $clock]} continue
    foreach name {first last mean} flat_value [dict get $flat insertion $clock] view_value [dict get $view insertion $clock] {
        compare "$clock insertion $name" $insertion_tolerance $flat_value $view_value
    }
}

# Port groups
foreach group $groups {
    set seen 0
    foreach direction {input output} {
        set key "$group $direction"
        set sides {}
        foreach side {flat view} {
            if {[dict exists [set $side] slack $key]} { lappend sides $side }
        }
        if {![llength $sides]} continue
        incr seen
        if {[llength $sides] == 1} {
            fail "$key is timed in the [lindex $sides 0] session only"
            continue
        }
        lassign [dict get $flat slack $key] flat_setup flat_hold signed_setup signed_hold
        lassign [dict get $view slack $key] view_setup view_hold
        if {$flat_setup eq "-" || $view_setup eq "-"} {
            fail "$key has no setup path (flat $flat_setup, view $view_setup)"
            continue
        }
        if {![dict exists $flat credit $key]} {
            fail "$key has no reconvergence credit in the flat timing"
            continue
        }
        lassign [dict get $flat credit $key] credit_setup credit_hold
        foreach credit [list $credit_setup $credit_hold] {
            if {$credit ne "-" && $credit < -0.05} { fail "$key has a negative reconvergence credit ($credit)" }
        }
        compare "$key setup" $slack_tolerance $flat_setup $view_setup $signed_setup $credit_setup
        compare "$key hold" $slack_tolerance $flat_hold $view_hold $signed_hold $credit_hold
    }
    if {!$seen} { fail "port group $group is missing" }
}

# Table
# The signed-off column is the flat slack against the reference register.
# The flat column counts it from the clock port's edge without the
# reconvergence credit, as the view does; the credit is what the view reads
# below the signed-off slack on top of that.
puts [format "%-24s %10s %9s %9s %10s %8s" "View check at $corner" "signed off" flat view difference credit]
set worst_insertion 0.0
set worst_slack 0.0
set worst_credit 0.0
set compared 0
foreach row $rows {
    lassign $row label signed flat_value view_value difference credit
    if {$difference eq "-"} {
        puts [format "%-24s %10s %9s %9s %10s %8s" $label - - - - -]
        continue
    }
    puts [format "%-24s %10s %9.1f %9.1f %10.1f %8s" $label $signed $flat_value $view_value $difference $credit]
    if {[string match "* insertion *" $label]} {
        set worst_insertion [expr {max($worst_insertion, abs($difference))}]
    } else {
        set worst_slack [expr {max($worst_slack, abs($difference))}]
    }
    if {$credit ne "" && $credit ne "-"} { set worst_credit [expr {max($worst_credit, $credit)}] }
    incr compared
}
if {!$compared} { fail "nothing was compared" }

if {[llength $failures]} {
    puts "View check at $corner: [llength $failures] finding(s)"
    exit 1
}
puts [format "View check at %s: %d figures, insertion within %.1f ps (limit %s), slack within %.1f ps (limit %s), reconvergence credit up to %.1f ps" \
          $corner $compared $worst_insertion $insertion_tolerance $worst_slack $slack_tolerance $worst_credit]
