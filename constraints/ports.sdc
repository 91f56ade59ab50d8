# ============================================================================
# ports.sdc   port drivers, loads and budgets
# ============================================================================

# Drivers and loads
# A timing view of the block is written without the drivers, since it would
# count them into every arc
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# Header vector
set header_ports [get_ports {hv_valid hv_data[*]}]
set_input_delay {*}$core_outside -max 380 $header_ports
set_input_delay {*}$core_outside -min 0   $header_ports

# Descriptor
set descriptor_ports [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 420 $descriptor_ports
set_output_delay {*}$core_outside -min 0   $descriptor_ports

# APB
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Resets
# rst_n and presetn are asserted asynchronously. Release is synchronized
# inside the block, so no path from them has a hold check. The input delays
# only tie them to their own domains. Each mode file bounds the paths that
# they have in that mode.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside  0 [get_ports presetn]
set reset_ports [get_ports {rst_n presetn}]
set_false_path -hold -from $reset_ports
