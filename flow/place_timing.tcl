# Timing at placement

source [file dirname [info script]]/common.tcl
load_stage 6_detail_place

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Write the worst paths and the summary
set reports $stage_dir/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/timing.paths.rpt
report_failing_paths -format tsv -max_count 200 -slack_max 0 -file $reports/timing.failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing.drv.rpt

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set summary [open $reports/timing.rpt w]
puts $summary [format "level %s" $level]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
puts $summary [format "target_ps %.1f" $SETUP_SLACK_TARGET]
close $summary
puts [format "place timing: %s worst slack %.1f ps, total %.1f ps, target %.1f ps" $level $wns $tns $SETUP_SLACK_TARGET]
if {$wns < $SETUP_SLACK_TARGET} {
    puts "place timing: $level misses the placement target"
}
