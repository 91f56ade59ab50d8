# ============================================================================
# outline_square.tcl   floorplan redrawn square and denser
# ============================================================================

# Applied to the floorplan database before its DEF is written. The rows are
# laid out again over a square core at 60% utilization, which the outline
# check must refuse on both counts.

initialize_floorplan -utilization 60 -aspect_ratio 1.0 -core_space 2.16 -site asap7sc7p5t
