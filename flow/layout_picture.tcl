# ============================================================================
# layout_picture.tcl   routed layout picture with the macro clock gates
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram_256x64} { read_lef $platform/lef/$master.lef }
read_def $::env(DEF)

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# The GUI returns 0 from exit whatever its argument, so a failure is raised
# as an error, which does end the run with status 1.
proc fail {text} {
    puts "FAIL layout-picture: $text"
    error $text
}

proc microns {value} { expr {$value / double([ord::microns_to_dbu 1.0])} }

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_table\.g_way\\?\[\d+\\?\]\.u_way\.u_(source|destination|state))\.u_gate\.u_icg$} $name -> owner]} {
        lappend gates $inst $owner
    }
}
set count [expr {[llength $gates] / 2}]
if {$count != 12} {
    fail "$count macro clock gates in $::env(DEF), 12 expected"
}

set marks {}
set row_y0 {}
set row_y1 {}
foreach {gate owner} $gates {
    set macro [$block findInst $owner.u_macro]
    if {$macro eq "NULL"} {
        fail "[$gate getName] has no macro $owner.u_macro"
    }
    set clock [[$gate findITerm GCLK] getNet]
    if {$clock eq "NULL" || [[$macro findITerm clk] getNet] ne $clock} {
        fail "[$gate getName] does not clock [$macro getName]"
    }
    set box [$gate getBBox]
    set gate_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set gate_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend marks $gate_x $gate_y
    set box [$macro getBBox]
    lappend row_y0 [microns [$box yMin]] $gate_y
    lappend row_y1 [microns [$box yMax]] $gate_y
}

# A gate is 1.2 to 2.6 um by 0.27 um, under one pixel high at the README's
# 800 pixels, so each is marked by a box of fixed size in screen pixels,
# several times larger than the cell, centred on it.
foreach {gate_x gate_y} $marks {
    gui::add_label $gate_x $gate_y "\u25a0" center yellow 26
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Signal wires on M2 to M7 and the macros, without the grid, fill or M1
set options {}
foreach layer {M1 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach group {Power Ground} {
    lappend options -display_option [list "Nets/$group" false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]

# The offscreen window has no useful size of its own, so every picture
# names its area: the die with room for the pins and a key, or with
# CLOSE_UP the macro row and its gates.
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
if {[info exists ::env(CLOSE_UP)] && $::env(CLOSE_UP) ne ""} {
    set area [list $die_x0 [expr {[tcl::mathfunc::min {*}$row_y0] - 2.0}] $die_x1 [expr {[tcl::mathfunc::max {*}$row_y1] + 6.0}]]
} else {
    set area [list [expr {$die_x0 - 6.0}] [expr {$die_y0 - 16.0}] [expr {$die_x1 + 6.0}] [expr {$die_y1 + 6.0}]]
    gui::add_label [expr {$die_x0 + 2.0}] [expr {$die_y0 - 9.0}] "\u25a0 macro clock gates (boxes not to scale)" "left center" yellow 22
}
save_image -area $area -width $::env(WIDTH) {*}$options $::env(PNG)
if {![file exists $::env(PNG)]} {
    fail "no picture written to $::env(PNG)"
}
puts "Layout picture: $count macro clock gates marked in $::env(PNG)"
