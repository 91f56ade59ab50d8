# ============================================================================
# view_slow_at_fast.tcl   SS view timed at the FF corner
# ============================================================================

# Applied before the view session reads its files. The FF comparison then
# times the SS view, whose clock insertion and arcs are far slower than the
# flat FF timing. The check must find the gap.
if {$::env(SIDE) eq "view"} {
    set ::env(VIEW_LIB) [regsub {_ff\.lib$} $::env(VIEW_LIB) {_ss.lib}]
}
