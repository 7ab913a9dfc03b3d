# Timing across the hierarchy, one mode and corner a session

set started [clock milliseconds]
source [file dirname [info script]]/target_design.tcl
set view $::env(TIMING_VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$view $mode [string tolower $corner]"
puts "timing: $label, parasitics $::env(PARASITICS)"

load_design
load_parasitics
load_constraints

# Give the partition's SRAMs the derate that the partition's own constraints give them,
# because the top's constraints name only the top's macros.
if {$view eq "flat"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# Report the worst paths of each side
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir
set stem $result_dir/$view.$mode.[string tolower $corner]
set rows {}
foreach {side delay} {setup max hold min} {
    set wns [sta::worst_slack -$delay]
    set tns [sta::total_negative_slack -$delay]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
        give_up "no $side slack for $label"
    }
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $stem.$side.rpt
    set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 4]
    set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set first [lindex $ends 0]
    set start [expr {[llength $ends] ? [get_full_name [get_property $first startpoint]] : "-"}]
    set end [expr {[llength $ends] ? [get_full_name [get_property $first endpoint]] : "-"}]
    puts [format "timing: %s %s worst %.1f ps, total %.1f ps, %d endpoints failing" $label $side $wns $tns $failing]
    foreach path $ends {
        puts [format "timing:   %8.1f ps  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    lappend rows [list $view $mode [string tolower $corner] $side [format %.1f $wns] [format %.1f $tns] $failing $start $end]
}

# Write the summary with the session's run time
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set results [open $stem.tsv w]
puts $results [join {view mode corner side wns_ps tns_ps endpoints_failing worst_startpoint worst_endpoint seconds parasitics} "\t"]
foreach row $rows {
    puts $results [join [concat $row [list [format %.0f $seconds] $::env(PARASITICS)]] "\t"]
}
close $results
puts [format "timing: %s took %.0f s, reports in %s.*" $label $seconds $stem]
