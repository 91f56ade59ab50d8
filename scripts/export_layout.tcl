# ============================================================================
# export_layout.tcl   netlist, DEF or database copy of a layout
# ============================================================================

read_db $::env(ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Taps, fill and decaps have supply pins only and no model
if {[info exists ::env(NETLIST)]} {
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $physical} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
    puts "Left out of the netlist: [expr {[llength $physical] ? [join [lsort $physical] {, }] : {nothing}}]"
    write_verilog -remove_cells $physical $::env(NETLIST)
}
if {[info exists ::env(DEF)]} { write_def $::env(DEF) }
if {[info exists ::env(OUT_ODB)]} { write_db $::env(OUT_ODB) }
