# ============================================================================
# manifest.tcl   manifest of the hand-off folder
# ============================================================================

set folder $::env(VIEW_DIR)
set top    cedrela_fg

# Each file of the hand-off and what it is for
set files [list \
    $top.gds               "merged layout with the kit cells and macros" \
    $top.lef               "abstract, pins on M5, obstructions on M1 to M9, power on M9" \
    ${top}_ss.lib          "timing view at SS, func mode, written in its own session" \
    ${top}_ff.lib          "timing view at FF, func mode, written in its own session" \
    $top.v                 "scan-inserted netlist of the final layout" \
    $top.def               "final layout with placement and routing" \
    $top.spef              "parasitics of the final layout, for the SS, TT and FF corners" \
    ${top}_scan_chains.txt "length, inversion and clock of each scan chain" \
    ${top}_scan_order.txt  "scan flops of each chain from scan_in to scan_out" \
    constraints/func.sdc   "functional mode" \
    constraints/shift.sdc  "scan shift mode" \
    constraints/mbist.sdc  "memory self-test mode" \
    constraints/clocks.sdc    "clocks, sourced by each mode" \
    constraints/derates.sdc   "on-chip variation, sourced by each mode" \
    constraints/ports.sdc     "drivers, loads and port budgets, sourced by each mode" \
    constraints/crossings.sdc "clock crossing bounds, sourced by each mode" \
    constraints/scan.sdc      "scan port budgets, sourced by the shift mode" \
]

# A grade other than the base has mode files of its own that set the core
# period and source the base grade's
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "base"}]
set grade_name [dict get {base "base grade, 941 ps" full_rate "full-rate grade, 840 ps"} $grade]
if {$grade ne "base"} {
    set sdc_dir $::env(SDC_DIR)
    foreach mode {func shift mbist} {
        set index [expr {[lsearch -exact $files constraints/$mode.sdc] + 1}]
        lset files $index "[lindex $files $index] of the base grade, sourced by $sdc_dir/$mode.sdc"
    }
    lappend files $sdc_dir/func.sdc  "functional mode of the $grade_name" \
                  $sdc_dir/shift.sdc "scan shift mode of the $grade_name" \
                  $sdc_dir/mbist.sdc "memory self-test mode of the $grade_name"
}

foreach {name use} $files {
    set path [file join $folder $name]
    if {![file isfile $path] || ![file size $path]} { error "hand-off file $name is missing or empty" }
}

proc digest {path} { lindex [exec sha256sum $path] 0 }

# Scan chains as traced, against the list of the stitch step
set traced {}
set file [open [file join $folder ${top}_scan_order.txt]]
while {[gets $file line] >= 0} { dict lappend traced [lindex $line 0] [lindex $line 2] }
close $file
set stitched {}
set file [open $::env(STITCHED)]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "chain"} continue
    dict set stitched [lindex $line 1] [lmap name [lrange $line 3 end] { string map {\\ {}} $name }]
}
close $file
set differing [lmap chain [dict keys $traced] {
    if {[dict exists $stitched $chain] && [dict get $stitched $chain] eq [dict get $traced $chain]} continue
    set chain
}]
if {[dict size $stitched] != [dict size $traced]} { lappend differing "count" }

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

puts "========================="
puts "cedrela_fg hand-off views"
puts "========================="
puts ""
puts "1. Source"
puts "========="
puts ""
if {$grade eq "base"} {
    puts "The views were written by ``make handoff`` from the signed-off ECO layout"
    puts "of the $grade_name."
} else {
    puts "The views were written by ``make GRADE=$grade handoff`` from the final"
    puts "layout of the $grade_name."
}
puts ""
puts "Commit ``$::env(DESCRIBE)``"
puts ""
puts "Layout ``[file tail $::env(LAYOUT)]``, SHA-256 ``[digest $::env(LAYOUT)]``"
puts ""
puts "2. Files"
puts "========"
puts ""
puts "Each file of the folder is listed below with its size and use."
puts ""
set width 0
foreach {name use} $files { set width [expr {max($width, [string length $name] + 4)}] }
set rule "[string repeat = $width]  [string repeat = 11]  [string repeat = 62]"
puts $rule
puts [format "%-*s  %11s  %s" $width File Bytes Use]
puts $rule
foreach {name use} $files {
    puts [format "%-*s  %11d  %s" $width "``$name``" [file size [file join $folder $name]] $use]
}
puts $rule
puts ""
puts "3. Parasitics"
puts "============="
puts ""
puts "ASAP7 has one set of extraction rules, so the one SPEF serves the SS, TT"
puts "and FF corners. It is the flow's own extraction of the final layout, with"
puts "the kit's rules file and via resistances, which are the rules that"
puts "sign-off extracts with in its own session. The timing views were written"
puts "from this SPEF."
puts ""
puts "4. Constraints"
puts "=============="
puts ""
if {$grade ne "base"} {
    puts "The modes of the $grade_name are the files under ``$sdc_dir/``."
    puts "Each sets the core period and sources the base grade's file of that mode."
}
puts "Each mode's SDC sources the others by paths under ``constraints/``, so it"
puts "is read with this folder as the working folder. The port budgets count"
puts "from the mean clock arrival through the sign-off helper, which is sourced"
puts "from ``/opt/signoff/sdc.tcl``. The timing views carry the func mode only."
puts ""
puts "5. Scan chains"
puts "=============="
puts ""
puts "The chains were traced through the netlist of this folder, as listed below."
if {![llength $differing]} {
    puts "Every chain holds exactly the flops, in the same order, that the stitch step"
    puts "listed in ``[file tail $::env(STITCHED)]``."
} else {
    puts "The stitch step's list ``[file tail $::env(STITCHED)]`` differs in: [join $differing {, }]."
}
puts ""
set rule "=====  ======  ==========  ======="
puts $rule
puts "Chain  Flops   Output      Clock"
puts $rule
set file [open [file join $folder ${top}_scan_chains.txt]]
while {[gets $file line] >= 0} {
    lassign $line - chain - length - inversions - clock
    puts [format "%-5s  %6s  %-10s  %s" $chain $length [expr {$inversions ? "inverted" : "true"}] $clock]
}
close $file
puts $rule
