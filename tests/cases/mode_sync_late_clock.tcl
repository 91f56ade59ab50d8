# ============================================================================
# mode_sync_late_clock.tcl   synchronizer clock 500 ps late
# ============================================================================

set clock_pin [get_pins *u_mbist_mode_sync?sync_stage1*/CLK]
set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
set_assigned_delay -net -from $driver -to $clock_pin -rise 500
set_assigned_delay -net -from $driver -to $clock_pin -fall 500
puts "Applying mode_sync_late_clock: [get_full_name $driver] to [get_full_name $clock_pin] at 500 ps"
