# ============================================================================
# layout_picture.tcl   routed layout picture for the README
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram_256x64} { read_lef $platform/lef/$master.lef }
read_def $::env(DEF)

# Signal wires on M2 to M7 and the macros, without the grid, fill or M1
set options {}
foreach layer {M1 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach group {Power Ground} {
    lappend options -display_option [list "Nets/$group" false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -width 1600 {*}$options $::env(PNG)
