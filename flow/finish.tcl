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

# Extract once with OpenRCX, as sign-off does with ASAP7's one set of rules, and time that at
# each corner. The router's own extraction gave M2 a quarter more capacitance and dense M6 and
# M7 wires less, so it is not used here.
set ::env(EXTRACT_DEF) $final_dir/final.def
set ::env(EXTRACT_SPEF) $final_dir/final.spef
file delete -force $final_dir/final.spef
exec {*}$::env(EXTRACT_RUN) [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
if {![file exists $final_dir/final.spef]} { error "finish: no parasitics from the extraction" }
read_spef $final_dir/final.spef

# Read the constraints again on the extracted wires, so that the port budgets count from
# the mean clock arrival that sign-off finds, not from the one of the estimates
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
