# ============================================================================
# synth.tcl   gatesyn synthesis of cedrela_fg
# ============================================================================

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
file mkdir $out_dir $out_dir/reports

# Libraries
# The first file sets the time unit (ps), so the macros' views come last.
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# Registers keep their names, polarity and count, so that the RTL check and
# eqcheck pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# One tie cell per constant output, so that scan stitching can take each one away
set_tie_cells -per_port

# Design
read_rtl -top $top {*}$env(SYNTH_FILES)
# A grade's SDC sources the shared files under constraints/
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $env(SYNTH_SDC)

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Reports
report_results                 > $out_dir/reports/results.txt
report_estimate -path_count 4  > $out_dir/reports/estimate.txt
report_cell_usage              > $out_dir/reports/cell_usage.txt
report_checks -path_count 20   > $out_dir/reports/checks.txt
report_memories                > $out_dir/reports/memories.txt
report_results
