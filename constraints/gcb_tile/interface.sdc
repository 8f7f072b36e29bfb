set clock [get_clocks *]
set period [get_property $clock period]
set_clock_uncertainty -setup 30 $clock
set_clock_uncertainty -hold 8 $clock

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros' Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# the partition's timing views are written without drivers, as the clock port's driver would enter every arc
if {![info exists ::env(NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# The top routes the tiles' outputs at the hub up to 250 um around the crossing of the channels,
# 37 fF at SS, where drivers sized for 4 fF broke the slew limit.
set_load 40 [all_outputs]

# every port is registered inside, and the top's side takes 65% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival [get_name $clock]]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# groups whose budgets differ from the above
source [file dirname [info script]]/ports.sdc
