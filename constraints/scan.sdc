# ============================================================================
# scan.sdc   scan data budgets
# ============================================================================

# Chains 0 to 14 shift on clk, chain 15 on pclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in  [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]

set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out
set_input_delay  {*}$apb_outside  -max 4000         $apb_scan_in
set_input_delay  {*}$apb_outside  -min 0            $apb_scan_in
set_output_delay {*}$apb_outside  -max 4000         $apb_scan_out
set_output_delay {*}$apb_outside  -min 0            $apb_scan_out
