# ============================================================================
# extract_parasitics.tcl   SPEF of a routed layout
# ============================================================================

# ASAP7 has one set of extraction rules, so the one SPEF serves the slow and
# the fast corner. A layout without routing gets no SPEF.

read_db $::env(ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "Not routed: no parasitics extracted"
    exit 0
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
