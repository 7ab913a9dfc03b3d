# Timing of an extracted layout at one corner

source $::env(TECH_DIR)/tech.tcl

# Read the kit at the corner, the hardened blocks and the layout
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
set corner $::env(JUDGE_CORNER)
set suffix [dict get {SLOW ss TYPICAL tt FAST ff} $corner]
foreach lib [concat $tech(${corner}_LIBS) $tech(MACRO_LIBS)] {
    read_liberty $lib
}
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    if {$lib ne ""} { read_liberty [string map [list _ss.lib _$suffix.lib] $lib] }
}
read_def $::env(JUDGE_DEF)
read_spef $::env(JUDGE_SPEF)

# Time it with one corner loaded, as sign-off does, so that the port budgets count from this
# corner's own mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "judge: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance limits broken" $suffix \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Write the corner's reports where a stage asks for them
if {[info exists ::env(JUDGE_REPORTS)] && $::env(JUDGE_REPORTS) ne ""} {
    set stem $::env(JUDGE_REPORTS)/$suffix
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $stem.setup.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $stem.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.drv.rpt
    report_clock_skew -digits 1 > $stem.clock_skew.rpt
    puts [format "judge: %s tns %.1f ps" $suffix [total_negative_slack -max]]
}
