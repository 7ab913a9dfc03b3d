# Carrier partition, scan shift mode

# clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en high so that every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The top runs the scan outputs to its north edge on M7 over a partition, up to about 260 um with
# no row for a repeater, so their drivers are sized for that wire here.
set_load 40 [get_ports scan_out*]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# every port, with the functional mode's input groups and minimum delays
set grid_inputs [get_ports {grid_valid grid_data* grid_tag*}]
set link_inputs [get_ports {user_valid user_data* user_last cov_ready whiten_valid whiten_data* whiten_last result_ready}]
set control_inputs [get_ports {cfg_* rst_n}]
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$clk_edge -max 4000 [concat $grid_inputs $link_inputs $control_inputs $scan_inputs]
set_input_delay {*}$clk_edge -min 0 $grid_inputs
set_input_delay {*}$clk_edge -min 30 $link_inputs
set_input_delay {*}$clk_edge -min 25 $control_inputs
set_input_delay {*}$clk_edge -min 20 $scan_inputs
set_output_delay {*}$clk_edge -max 4000 [all_outputs]
set_output_delay {*}$clk_edge -min 0 [all_outputs]
