# ============================================================================
# check_floorplan.tcl   placed design against the floorplan targets
# ============================================================================

# Reads the floorplan and placed databases and holds them to the outline,
# macro row, channels, pins, layers, taps and scan chains that the flow's
# settings give. Every finding is listed, and any finding fails the run.

set failures {}
proc fail {text} { lappend ::failures $text ; puts "FAIL $text" }
proc um {value} { ord::dbu_to_microns $value }

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

# A routed layout may come as DEF, read with the platform's LEFs
if {[info exists ::env(PLACED_DEF)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach master {fakeram_256x128 fakeram_256x64} { read_lef $platform/lef/$master.lef }
    read_def $::env(PLACED_DEF)
} else {
    read_db $::env(PLACED_ODB)
}
if {[info exists ::env(CHECK_CASE)]} {
    puts "Applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Utilization: cells, taps and macros over the core, at the floorplan from its
# DEF and now from the database
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set area 0.0
set file [open $::env(FLOORPLAN_DEF)]
set inside 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        set area [expr {$area + [master_area [[ord::get_db] findMaster $master]]}]
    }
}
close $file
set start [expr {100.0 * $area / $core_area}]
set target [expr {100.0 * $::env(CORE_START_UTIL)}]
if {abs($start - $target) > 1.5} { fail [format "starting utilization %.1f%%, target %.0f%%" $start $target] }

# Fill and decaps only take up what the cells leave
set area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set area [expr {$area + [master_area [$inst getMaster]]}]
}
set placed [expr {100.0 * $area / $core_area}]
if {$placed > 65.0} { fail [format "placed utilization %.1f%% over 65%%" $placed] }

# Outline
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.1} { fail [format "core aspect %.2f, target %.1f" $aspect $::env(CORE_ASPECT)] }
puts [format "Core %.3f x %.3f um (%.2f:1), utilization %.1f%% at the floorplan, %.1f%% placed" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect $start $placed]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Pins of a macro in its placed orientation: east or west side
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {([$pin xMin] + [$pin xMax]) / 2 > $middle} { incr east } else { incr west }
    }
    if {$east && $west} { return mixed }
    return [expr {$east ? "east" : "west"}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 12} { fail "[llength $macros] macros, 12 expected" }

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is placed $inst [$inst getOrient], not unrotated or mirrored" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macro $name is not fixed" }
    if {[$box yMin] != [$core yMin] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
        fail [format "macro %s stands at %.3f um, not on the south core edge" $name [um [$box yMin]]]
    }
    dict lappend columns [$box xMin] $inst
}

# Each pin side must face free space of at least the channel minimum
set blocks [lsort -integer [dict keys $columns]]
foreach x $blocks {
    foreach inst [dict get $columns $x] {
        set side [pin_side $inst]
        set box  [$inst getBBox]
        if {$side eq "mixed"} { fail "macro [$inst getName] has pins on both sides"; continue }
        set edge [expr {$side eq "east" ? [um [$box xMax]] : [um [$box xMin]]}]
        set gap 1e9
        foreach other $macros {
            set obox [$other getBBox]
            if {$side eq "east" && [um [$obox xMin]] >= $edge - 1e-3} { set gap [expr {min($gap, [um [$obox xMin]] - $edge)}] }
            if {$side eq "west" && [um [$obox xMax]] <= $edge + 1e-3} { set gap [expr {min($gap, $edge - [um [$obox xMax]])}] }
        }
        if {$gap < $::env(WAY_CHANNEL_MIN)} {
            fail [format "macro %s faces %.2f um to the %s, under %s um" [$inst getName] $gap $side $::env(WAY_CHANNEL_MIN)]
        }
    }
}

# Each way's two address macros face each other across one channel
set ways {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {[regexp {way\D{0,3}([0-9]+)} [$inst getName] -> way]} { dict lappend ways $way $inst }
}
dict for {way pair} $ways {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west east
    if {[llength $pair] != 2 || [pin_side $west] ne "east" || [pin_side $east] ne "west"} {
        fail "way $way's address macros do not face each other"
        continue
    }
    set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    foreach inst $macros {
        if {$inst eq $west || $inst eq $east} continue
        set box [$inst getBBox]
        if {[$box xMin] < [[$east getBBox] xMin] && [$box xMax] > [[$west getBBox] xMax]} {
            fail "macro [$inst getName] sits in way $way's channel"
        }
    }
    puts [format "Way %s channel %.2f um" $way $channel]
}

# Keep-outs: no cell inside a macro's row halo
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[um [$box xMax]] > [um [$mbox xMin]] - $halo_x + 1e-3 && [um [$box xMin]] < [um [$mbox xMax]] + $halo_x - 1e-3 &&
            [um [$box yMax]] > [um [$mbox yMin]] - $halo_y + 1e-3 && [um [$box yMin]] < [um [$mbox yMax]] + $halo_y - 1e-3} {
            fail "cell [$inst getName] lies within the halo of [$macro getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
proc edge_of {place} {
    lassign $place x y
    set die [[ord::get_db_block] getDieArea]
    if {abs($y - [um [$die yMax]]) < 1.0} { return north }
    if {abs($y - [um [$die yMin]]) < 1.0} { return south }
    return other
}
proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} { lappend bits [list $index [$bterm getName]] }
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# North: the ingress lane order, evenly spread, on vertical layers
set north [concat hv_valid [bus hv_data] desc_valid [bus desc_data]]
if {[llength $north] != 1442} { fail "[llength $north] north pins, 1442 expected" }
set previous -1e9
set xs {}
foreach name $north {
    set place [pin_place $name]
    if {![llength $place]} { fail "pin $name is not placed"; continue }
    lassign $place x y layer
    if {[edge_of $place] ne "north"} { fail "pin $name is not on the north edge" }
    if {$layer ni {M5 M7}} { fail "pin $name is on $layer" }
    if {$x <= $previous} { fail "pin $name breaks the lane order" }
    set previous $x
    lappend xs $x
}
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set pitch [expr {($die_x1 - $die_x0) / [llength $north]}]
set worst 0.0
set index 0
foreach x $xs {
    set worst [expr {max($worst, abs($x - ($die_x0 + ($index + 0.5) * $pitch)))}]
    incr index
}
if {$worst > 0.1} { fail [format "north pins stray %.3f um from an even spread" $worst] }
puts [format "North pins: %d, pitch %.3f um, largest offset %.3f um" [llength $north] $pitch $worst]

# South: every other port, APB to the west, scan and test to the east, clock at the middle
set middle [expr {($die_x0 + $die_x1) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $north} continue
    set place [pin_place $name]
    if {![llength $place] || [edge_of $place] ne "south"} { fail "pin $name is not on the south edge"; continue }
    lassign $place x y layer
    if {$layer ni {M5 M7}} { fail "pin $name is on $layer" }
    if {[regexp {^(apb_|pclk|presetn)} $name] && $x > $die_x0 + ($die_x1 - $die_x0) / 3} { fail "pin $name is not at the south-west" }
    if {[regexp {^(scan_|test_mode|mbist_mode)} $name] && $x < $die_x1 - ($die_x1 - $die_x0) / 3} { fail "pin $name is not at the south-east" }
    if {$name eq "clk" && abs($x - $middle) > 1.0} { fail [format "clk is %.2f um from the middle of the south edge" [expr {$x - $middle}]] }
}

# Pins of another grade
# Every grade takes the same slot in the chip, so each pin, supply pins
# included, must have exactly the direction, layers, shapes and place that
# the reference layout gives it. Both DEFs are read as text, and the name of
# the net inside is left out.
proc def_pins {path} {
    set file [open $path]
    set pins {}
    set name ""
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^PINS [0-9]+ ;} $line]} { set inside 1; continue }
        if {!$inside} continue
        if {[regexp {^END PINS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} { dict set pins $name {} }
        if {$name eq ""} continue
        regsub {\+ NET \S+ } $line {} line
        dict append pins $name " [string trim $line]"
    }
    close $file
    if {!$inside} { error "no PINS section in $path" }
    return $pins
}
if {[info exists ::env(REFERENCE_DEF)] && $::env(REFERENCE_DEF) ne ""} {
    set own_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : $::env(FLOORPLAN_DEF)}]
    set own [def_pins $own_def]
    set reference [def_pins $::env(REFERENCE_DEF)]
    set differing 0
    dict for {name text} $reference {
        if {![dict exists $own $name]} {
            fail "pin $name of the reference is missing"
            incr differing
        } elseif {[dict get $own $name] ne $text} {
            fail "pin $name differs from the reference: [dict get $own $name]"
            incr differing
        }
    }
    dict for {name text} $own {
        if {![dict exists $reference $name]} { fail "pin $name is not in the reference"; incr differing }
    }
    puts [format "Pins against %s: %d of %d equal in layer, shape and place" \
              [file tail $::env(REFERENCE_DEF)] [expr {[dict size $reference] - $differing}] [dict size $reference]]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {[$top_signal getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} { fail "signals may route up to $::env(MAX_ROUTING_LAYER)" }
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {!$supply && [$layer getRoutingLevel] > 7} { fail "net [$net getName] has a wire on [$layer getName]" }
        }
    }
}
foreach layer {M8 M9} {
    set found 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} { set found 1 }
            }
        }
    }
    if {!$found} { fail "no supply strap on $layer" }
}

# ----------------------------------------------------------------------------
# Taps in the channels
# ----------------------------------------------------------------------------

set limit 30.0
set taps {}
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set worst 0.0
set channel_taps 0
set row_top [expr {$core_y0 + 84.0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set nearest 1e9
    if {[dict exists $taps [$box yMin]]} {
        foreach tap [dict get $taps [$box yMin]] { set nearest [expr {min($nearest, abs($tap - $centre))}] }
    }
    if {[string match TAPCELL* [$master getName]] && [um [$box yMax]] < $row_top} { incr channel_taps }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $limit} { fail [format "cell %s is %.1f um from a tap in its row" [$inst getName] $nearest] }
}
if {!$channel_taps} { fail "no taps in the channels" }
puts [format "Taps: %d in the macro row's channels, farthest cell %.2f um from a tap" $channel_taps $worst]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Follow a net through buffers and inverters (cells of one input and one
# output that store nothing) to the loads that are not
set on_chain {}
proc repeater_output {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return "" }
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} {
            if {$output ne ""} { return "" }
            set output $iterm
        }
    }
    expr {$inputs == 1 ? $output : ""}
}
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [repeater_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend loads {*}[next_loads [$output getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    return $loads
}

set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set end ""
    while {1} {
        set si {}
        set out {}
        foreach load [next_loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set out $load }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend si $load
            }
        }
        if {[llength $si] > 1} { fail "chain $chain forks at [[$net getName]]"; break }
        if {[llength $si] == 0} { set end $out; break }
        set inst [[lindex $si 0] getInst]
        if {[dict exists $on_chain $inst]} { fail "chain $chain meets [$inst getName] twice"; break }
        dict set on_chain $inst $chain
        if {[regexp -nocase {sync} [$inst getName]]} { fail "synchronizer flop [$inst getName] is on chain $chain" }
        dict set domains [clock_port [$inst findITerm CLK]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end eq ""} { fail "chain $chain does not reach scan_out\[$chain\]" }
    set expected [expr {$chain == $::env(SCAN_CHAINS) - 1 ? "pclk" : "clk"}]
    if {[dict keys $domains] ne $expected} { fail "chain $chain is clocked by [dict keys $domains], not $expected alone" }
    if {$chain < $::env(SCAN_CHAINS) - 1} { lappend lengths $length }
    puts [format "Chain %2d: %5d flops, %s" $chain $length [dict keys $domains]]
}
if {[llength $lengths]} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
    if {$spread > 10.0} { fail [format "clk chains differ by %.1f%% of their mean length" $spread] }
    puts [format "Chains 0 to 14 within %.2f%% of their mean" $spread]
}
# Spare flops stay off the chains
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
        if {[dict exists $on_chain $inst]} { fail "spare flop [$inst getName] is on a chain" }
        incr spare_flops
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
        fail "scan flop [$inst getName] is on no chain"
    }
}
if {$spare_flops} { puts "Spare flops off the chains: $spare_flops" }

# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "Floorplan check: [llength $failures] finding(s)"
    exit 1
}
puts "Floorplan check passed"
