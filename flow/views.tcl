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
write_timing_model -scene $corner $::env(VIEW_DIR)/cedrela_fg_$corner.lib

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
