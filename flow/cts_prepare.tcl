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
# net here and are joined to the register tree once it is built. A macro
# behind a clock gate of its own keeps its pin on the gate, and the gate's
# clock pin leaves the net in its place.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "macro [$inst getName] has no clock" }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        if {[llength [$net getITerms]] != 2} { error "macro clock gate [$gate getName] drives more than its macro" }
        set pin [$gate findITerm CLK]
        set net [$pin getNet]
        lappend ::macro_clock_gates [list [$inst getName] [$gate getName] [$net getName]]
        $pin disconnect
        continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "Macro clock pins held off the tree: [llength $::macro_clock_pins]"
puts "Macro clock gates held off the tree: [llength $::macro_clock_gates]"

# Clock gates of one pipeline behind one buffer
# Each pipeline stage has its own clock gate, and registers copy fields from
# one stage to the next. Where two gates hang on different branches of the
# tree, the early and late derates of the branches that the two stages do
# not share are charged against every copy, and hold repair pads it. The
# gates of each pipeline get one buffer of their own before the tree is
# built, so that its stages share the tree down to that buffer. Each entry
# of CLOCK_GATE_CHAINS is a name and comma-separated instance patterns.
foreach chain $::env(CLOCK_GATE_CHAINS) {
    lassign [split $chain :] chain_name patterns
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        foreach pattern [split $patterns ,] {
            if {[string match $pattern [$inst getName]]} {
                lappend pins [[$inst findITerm CLK] getName]
                break
            }
        }
    }
    if {[llength $pins] < 2} { error "clock gate chain $chain_name has [llength $pins] gates" }
    set driver [insert_buffer -buffer_cell $::env(CLOCK_CHAIN_BUFFER) -load_pins [get_pins $pins] \
        -buffer_name clkchain_$chain_name -net_name clkchain_$chain_name]
    set_dont_touch $driver
    puts "Clock gate chain $chain_name: [llength $pins] gates behind [get_full_name $driver]"
}
