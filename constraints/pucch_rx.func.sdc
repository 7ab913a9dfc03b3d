# Receiver top, functional mode

# clk and pclk
create_clock -name clk -period 904.2 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Hold scan_en low so that the scan multiplexers pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# grid streams, west edge
set grid_inputs [get_ports {grid*_valid grid*_data* grid*_tag*}]
set_input_delay {*}$clk_edge -max 360 $grid_inputs
set_input_delay {*}$clk_edge -min 0 $grid_inputs
set_output_delay {*}$clk_edge -max 450 [get_ports grid*_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports grid*_ready]

# soft records, east edge
set_output_delay {*}$clk_edge -max 450 [get_ports soft_*]
set_output_delay {*}$clk_edge -min 0 [get_ports soft_*]

# frame strobe, north edge
set_input_delay {*}$clk_edge -max 400 [get_ports frame_strobe]
set_input_delay {*}$clk_edge -min 0 [get_ports frame_strobe]

# APB, north edge
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$pclk_edge -max 4500 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 4500 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# scan ports: chains 0 to 90 on clk, chain 91 on pclk
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 91} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge -max 360 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_edge -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge -max 450 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_edge -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$pclk_edge -max 360 [get_ports {scan_in[91]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[91]}]
set_output_delay {*}$pclk_edge -max 450 [get_ports {scan_out[91]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[91]}]

# The resets are asynchronous and each enters a synchroniser of its own domain, which rst_n
# also feeds on the pclk side. One clk period bounds them, and their hold is not checked.
# Their outside delay counts from the clock's edge at the port, because the bound ignores
# clock latency and would otherwise still charge the tree's latency to them.
set_input_delay -clock clk -max 360 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 360 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
set_max_delay 904.2 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The bridge request from pclk enters a synchroniser in clk, and the address and write data
# stay held until the acknowledge returns. One clk period bounds them, and hold is not checked.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge, the read data held behind it and the status bits behind irq enter
# synchronisers in pclk. One clk period bounds them, and hold is not checked.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
