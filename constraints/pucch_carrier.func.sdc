# Carrier partition, functional mode

# clk
create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en low so that the scan multiplexers pass functional data only.
set_case_analysis 0 [get_ports scan_en]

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

# Budgets from the mean clock arrival. Each minimum input delay is the earliest arrival that
# the top gives at the pin at FF, less 10 ps, and make input-budget holds it to the routed top.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# grid stream from the west edge
set grid_inputs [get_ports {grid_valid grid_data* grid_tag*}]
set_input_delay {*}$clk_edge -max 560 $grid_inputs
set_input_delay {*}$clk_edge -min 0 $grid_inputs
set_output_delay {*}$clk_edge -max 650 [get_ports grid_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports grid_ready]

# links to the band
set link_inputs [get_ports {user_valid user_data* user_last cov_ready whiten_valid whiten_data* whiten_last result_ready}]
set link_outputs [get_ports {user_req cov_valid cov_data* cov_last result_valid result_data*}]
set_input_delay {*}$clk_edge -max 450 $link_inputs
set_input_delay {*}$clk_edge -min 30 $link_inputs
set_output_delay {*}$clk_edge -max 450 $link_outputs
set_output_delay {*}$clk_edge -min 0 $link_outputs

# configuration, status and the registered reset
set control_inputs [get_ports {cfg_* rst_n}]
set_input_delay {*}$clk_edge -max 450 $control_inputs
set_input_delay {*}$clk_edge -min 25 $control_inputs
set_output_delay {*}$clk_edge -max 450 [get_ports stat_*]
set_output_delay {*}$clk_edge -min 0 [get_ports stat_*]

# Scan ports still carry each chain's first and last flop in this mode, and the top runs
# them to its north edge across the band. Keep 250 ps in and 200 ps out for that wire, so
# the chains start and end at flops next to their pins.
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$clk_edge -max 650 $scan_inputs
set_input_delay {*}$clk_edge -min 20 $scan_inputs
set_output_delay {*}$clk_edge -max 700 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]
