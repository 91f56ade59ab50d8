# ============================================================================
# netlist_dump.tcl   cells and connections as plain text
# ============================================================================

# Reads a database (ODB) or a synthesized netlist (NETLIST with LEFS) and
# writes one line for each cell, pin connection and port.

if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    foreach lef $::env(LEFS) { read_lef $lef }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
set block [ord::get_db_block]

set out [open $::env(DUMP) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    puts $out "P [$bterm getName] [$net getName] [$bterm getIoType]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    puts $out "I $name [$master getName] $x $y"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $out "C $name [[$iterm getMTerm] getName] [$net getName]"
    }
}
close $out
