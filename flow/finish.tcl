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
# each corner in a session of its own with OpenSTA, as sign-off does. The router's own
# extraction gave M2 a quarter more capacitance and dense M6 and M7 wires less, and its timer
# with several corners loaded counts the port budgets from another mean clock arrival.
set ::env(EXTRACT_DEF) $final_dir/final.def
set ::env(EXTRACT_SPEF) $final_dir/final.spef
file delete -force $final_dir/final.spef
exec {*}$::env(EXTRACT_RUN) [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
if {![file exists $final_dir/final.spef]} { error "finish: no parasitics from the extraction" }

set reports $final_dir/reports
file delete -force $reports
file mkdir $reports
set ::env(JUDGE_REPORTS) $reports
judge_corners $final_dir/final.def $final_dir/final.spef
set summary [open $reports/timing.rpt w]
foreach corner {ss tt ff} {
    lassign [dict get $::judged $corner] setup hold
    puts $summary [format "%s setup_ps %.1f hold_ps %.1f" $corner $setup $hold]
    puts [format "finish: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
close $summary
report_design_area
