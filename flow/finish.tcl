# Final database, netlist, parasitics and reports

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route.tcl
set layout_corners {SLOW TYPICAL FAST}
set ::clock_tree_built 1
load_stage $::env(FINISH_FROM)
set_propagated_clock [all_clocks]

global_connect

# Write the layout before extraction, which drops the router's patches
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [concat [fill_cells] $tech(TAP_CELL)] $final_dir/final.v

# Extract and time at each corner
extract_parasitics -ext_model_file $tech(RCX_RULES)
write_spef $final_dir/final.spef
read_spef $final_dir/final.spef
set reports $final_dir/reports
file mkdir $reports
set summary [open $reports/timing.rpt w]
foreach corner {ss tt ff} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
    puts $summary [format "%s setup_ps %.1f hold_ps %.1f" $corner $setup $hold]
    puts [format "finish: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt
report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_design_area
