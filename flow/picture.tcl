# ============================================================================
# picture.tcl   placement picture
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram_256x64} { read_lef $platform/lef/$master.lef }
read_def $::env(DEF)

# Cells and macros only, without the grid or wires
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach group {Power Ground} {
    lappend options -display_option [list "Nets/$group" false]
}
save_image -width 1200 {*}$options $::env(PNG)
