# ============================================================================
# cts_prepare.tcl   clock wires and macro clock pins before the tree
# ============================================================================

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's much more resistive default
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Macro clock pins
# The tree builder would put the twelve SRAMs on a tree of their own, clocked
# well ahead of the registers that feed them, and the hold repair on their
# inputs would then take hundreds of buffers. Their clock pins leave the clock
# net here and are joined to the register tree once it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "macro [$inst getName] has no clock" }
    lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "Macro clock pins held off the tree: [llength $::macro_clock_pins]"
