# ============================================================================
# views.tcl   timing view of one corner and the abstract
# ============================================================================

# Runs once for each corner, in a session of its own: with several corners
# loaded, a view takes the slow corner's clock-to-output. The ports carry no
# driving cell here, since the view would count it into every arc.

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env(VIEW_LIBS) { read_liberty -corner $corner $library }
read_db $::env(ODB)

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The view holds the tree's latency inside its arcs
set_clock_latency -source 0 [all_clocks]
set liberty $::env(VIEW_DIR)/cedrela_fg_[string tolower $corner].lib
write_timing_model -scene $corner $liberty

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Header line
# The writer's own first line names the program and its build, which
# changes with every tool update; the views carry their make target instead.
proc set_header {path line} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp {^(/\*|#) generated-by:[^\n]*\n} $text first]} {
        set text [string range $text [string length $first] end]
    }
    set file [open $path w]
    puts -nonewline $file "$line\n$text"
    close $file
}
set_header $liberty "/* cedrela_fg timing view in func mode at $corner, written by make handoff */"
if {$::env(VIEW_LEF) ne ""} {
    set_header $::env(VIEW_LEF) "# cedrela_fg abstract, written by make handoff"
}
