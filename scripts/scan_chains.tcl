# ============================================================================
# scan_chains.tcl   scan chains traced through a gate netlist
# ============================================================================

# The chains are read from the netlist that the shift simulation runs, not
# from the database, so that both see the same connections. Buffers and
# inverters between a flop and the next SI pin are followed.

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Pin directions from the cell and macro LEFs
# ----------------------------------------------------------------------------

set directions [dict create]
foreach lef $::env(LEFS) {
    set file [open $lef]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} continue
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$cell ne "" && $pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
            # Bus pins are named by their base in the netlist
            regsub {\[[0-9]+\]$} $pin {} base
            dict set directions $cell $base $direction
        }
    }
    close $file
}
if {![dict size $directions]} { error "no cells read from $::env(LEFS)" }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Escaped names lose their backslash and closing space, so that a name is the
# same string wherever it appears
proc net_names {text} {
    set names {}
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        set text [string range $text 1 end-1]
    }
    foreach item [split $text ,] {
        set item [string trim $item]
        if {[string index $item 0] eq "\\"} { set item [string range $item 1 end] }
        lappend names $item
    }
    return $names
}

set file [open $::env(NETLIST)]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text

set ports     [dict create]
set cells     [dict create]
set loads     [dict create]
set drivers   [dict create]
set aliases   [dict create]
set instances 0
set top ""

foreach statement [split $text {;}] {
    set statement [string trim [regsub -all {\s+} $statement { }]]
    if {$statement eq "" || $statement eq "endmodule"} continue
    if {[regexp {^(?:endmodule )?module (\S+) ?\(} $statement -> name]} {
        if {$top ne ""} { fail "second module $name in the netlist" }
        set top $name
        continue
    }
    if {[regexp {^(input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
        continue
    }
    if {[regexp {^wire } $statement]} continue
    if {[regexp {^assign (.+?) = (.+)$} $statement -> left right]} {
        set left  [lindex [net_names $left] 0]
        set right [lindex [net_names $right] 0]
        dict lappend aliases $left $right
        dict lappend aliases $right $left
        continue
    }
    if {[regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> cell name body]} {
        if {![dict exists $directions $cell]} { fail "cell $name has master $cell, which no LEF defines"; continue }
        set name [lindex [net_names $name] 0]
        dict set cells $name $cell
        incr instances
        set connection {\.(\w+)\(((?:\{[^\}]*\})|(?:\\\S+ )|[^)]*)\)}
        if {[string trim [regsub -all $connection $body {}] " ,"] ne ""} {
            fail "connections of $name not understood: [string range $body 0 120]"
            continue
        }
        foreach {- pin value} [regexp -all -inline $connection $body] {
            if {![dict exists $directions $cell $pin]} { fail "cell $name has no pin $pin"; continue }
            foreach net [net_names $value] {
                if {$net eq "" || [regexp {^\d+'b} $net]} continue
                if {[dict get $directions $cell $pin] eq "OUTPUT"} {
                    dict lappend drivers $net [list $name $pin]
                } else {
                    dict lappend loads $net [list $name $pin]
                }
            }
        }
        continue
    }
    fail "line not understood: [string range $statement 0 120]"
}
if {$top eq "" || !$instances} { fail "no module or no cells in $::env(NETLIST)" }
puts "Netlist $top: $instances cells, [dict size $ports] port bits"

# Every name that an assign joins to this net
proc net_group {net} {
    set group [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {![dict exists $::aliases $current]} continue
        foreach other [dict get $::aliases $current] {
            if {$other ni $group} {
                lappend group $other
                lappend queue $other
            }
        }
    }
    return $group
}

proc cell_of {inst} { dict get $::cells $inst }
proc is_scan_flop {inst} { regexp {^SDF[HL]x} [cell_of $inst] }
proc inverting {cell} { regexp {^(INV|CKINV)} $cell }
proc repeater {cell} { regexp {^(INV|CKINV|BUF|CKBUF|HB)} $cell }

# ----------------------------------------------------------------------------
# Clock source of a flop
# ----------------------------------------------------------------------------

# Walks back from a clock pin through repeaters and clock gates to a port.
# Returns the port, marked when the clock arrives inverted.
proc clock_source {inst} {
    set pin CLK
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [pin_net $inst $pin]
        if {$net eq ""} { return "unconnected" }
        foreach name [net_group $net] {
            if {[dict exists $::ports $name] && [dict get $::ports $name] eq "input"} {
                return [expr {$inversions % 2 ? "$name inverted" : $name}]
            }
        }
        set driver ""
        foreach name [net_group $net] {
            if {[dict exists $::drivers $name]} { set driver [lindex [dict get $::drivers $name] 0] }
        }
        if {$driver eq ""} { return "undriven" }
        lassign $driver inst
        set cell [cell_of $inst]
        if {[string match ICG* $cell]} {
            set pin CLK
        } elseif {[repeater $cell]} {
            set pin A
            if {[inverting $cell]} { incr inversions }
        } else {
            return "cell $inst ($cell)"
        }
    }
    return "a loop"
}

# Net on a pin, from the load lists built above
set pin_nets [dict create]
dict for {net list} $loads {
    foreach load $list { dict set pin_nets $load $net }
}
dict for {net list} $drivers {
    foreach driver $list { dict set pin_nets $driver $net }
}
proc pin_net {inst pin} {
    if {[dict exists $::pin_nets [list $inst $pin]]} { return [dict get $::pin_nets [list $inst $pin]] }
    return ""
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# What a net reaches through repeaters: SI pins and output ports, each with
# the number of inversions on the way
proc reach {net inversions} {
    set found {}
    foreach name [net_group $net] {
        if {[string match {scan_out\[*} $name] && [dict get $::ports $name] eq "output"} {
            lappend found [list port $name $inversions]
        }
        if {![dict exists $::loads $name]} continue
        foreach load [dict get $::loads $name] {
            lassign $load inst pin
            set cell [cell_of $inst]
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                lappend found [list flop $inst $inversions]
            } elseif {[repeater $cell]} {
                set output [pin_net $inst Y]
                if {$output ne ""} {
                    lappend found {*}[reach $output [expr {$inversions + [inverting $cell]}]]
                }
            }
        }
    }
    return $found
}

set chain_count 0
foreach name [dict keys $ports] {
    if {[regexp {^scan_in\[(\d+)\]$} $name -> index]} { set chain_count [expr {max($chain_count, $index + 1)}] }
}
if {!$chain_count} { fail "the netlist has no scan_in port" }

set on_chain [dict create]
set report [open $::env(CHAIN_REPORT) w]
set order  [open $::env(CHAIN_ORDER) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set inversions 0
    set clocks {}
    set complete 0
    while {1} {
        set found [reach $net 0]
        set flops [lsearch -all -inline -index 0 $found flop]
        set outputs [lsearch -all -inline -index 0 $found port]
        if {[llength $flops] > 1} {
            fail "chain $chain forks after $length flops, at net $net"
            break
        }
        if {[llength $flops] == 1 && [llength $outputs]} {
            fail "chain $chain reaches [lindex $outputs 0 1] after $length flops and goes on"
            break
        }
        if {![llength $flops]} {
            set ends [lsearch -all -inline -exact -index 1 $outputs "scan_out\[$chain\]"]
            if {[llength $ends] != 1} {
                set seen [lmap item $outputs { lindex $item 1 }]
                fail "chain $chain is broken after $length flops: net $net reaches [expr {[llength $seen] ? $seen : {no scan flop and no output}}]"
                break
            }
            incr inversions [lindex $ends 0 2]
            set complete 1
            break
        }
        lassign [lindex $flops 0] - inst step
        if {[dict exists $on_chain $inst]} {
            fail "chain $chain reaches $inst, which is already on chain [dict get $on_chain $inst]"
            break
        }
        dict set on_chain $inst $chain
        incr length
        puts $order "$chain $length $inst"
        # SDFH and SDFL drive QN only, so every flop inverts the shifted bit
        incr inversions [expr {$step + 1}]
        if {[regexp -nocase {sync} $inst]} { fail "chain $chain holds the synchronizer flop $inst" }
        dict incr clocks [clock_source $inst]
        set net [pin_net $inst QN]
        if {$net eq ""} {
            fail "chain $chain stops at $inst, whose QN is unconnected"
            break
        }
    }
    if {[dict size $clocks] > 1} {
        fail "chain $chain mixes clocks: [join [lmap {clock count} $clocks {format {%s (%d)} $clock $count}] {, }]"
    }
    set clock [join [dict keys $clocks] +]
    if {[dict size $clocks] == 1 && $clock ni {clk pclk}} {
        fail "chain $chain is clocked from $clock"
    }
    if {$complete} {
        puts $report [format "chain %d length %d inversions %d clock %s" $chain $length [expr {$inversions % 2}] $clock]
    }
    puts [format "Chain %2d: %5d flops, %s, output %s" $chain $length [expr {$clock eq "" ? "no clock" : $clock}] \
        [expr {$inversions % 2 ? "inverted" : "true"}]]
}
close $report
close $order

# Scan flops that no chain reaches
# Spare flops stay off the chains (specification, spare cells)
set missed 0
set spares 0
dict for {inst cell} $cells {
    if {[is_scan_flop $inst] && ![dict exists $on_chain $inst]} {
        if {[string match spare_* $inst]} {
            incr spares
            continue
        }
        if {[incr missed] <= 10} { fail "scan flop $inst is on no chain" }
    }
}
puts "Spare scan flops off the chains: $spares"
if {$missed > 10} { fail "[expr {$missed - 10}] more scan flops are on no chain" }

if {[llength $failures]} {
    puts "Scan chain trace: [llength $failures] finding(s)"
    exit 1
}
puts "Scan chain trace: $chain_count chains, [dict size $on_chain] flops"
