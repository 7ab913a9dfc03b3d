# Timing ECO on the routed layout

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route.tcl
set layout_corners {SLOW FAST}
set ::clock_tree_built 1
load_stage 9_detail_route
set_propagated_clock [all_clocks]
free_scan_enable
keep_net_layers
set flow_dir [file dirname [info script]]

# Time the layout on the final stage's own extraction and as sign-off times it. OpenRCX
# extracts a written DEF, and OpenSTA times it in a session for each corner, which counts the
# port budgets from that corner's own mean clock arrival. This session reads the same
# parasitics, so that a plain repair round starts from them.
proc time_extracted {eco_round} {
    set def [stage_path 10_eco].round$eco_round.def
    set spef [stage_path 10_eco].round$eco_round.spef
    write_def $def
    file delete -force $spef
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec {*}$::env(EXTRACT_RUN) $::flow_dir/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef]} { error "eco: no parasitics from the extraction of round $eco_round" }
    set slacks [judge_corners $def $spef]
    read_spef $spef
    read_sdc $::env(SDC_FILE)
    free_scan_enable
    set_propagated_clock [all_clocks]
    return $slacks
}

# Repair with the router's own rounds where the tool layer gives them, else by a plain round on
# the global routes: repair, legalise, then route the touched nets again
proc repair_round {setup_margin} {
    global tech MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN ROUTE_THREADS_ITERATIONS
    set ::eco_setup_margin $setup_margin
    if {[info exists ::env(ROUTE_ECO_HOOK)] && $::env(ROUTE_ECO_HOOK) ne ""} {
        source $::env(ROUTE_ECO_HOOK)
        return $::eco_markers
    }
    estimate_parasitics -global_routing
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $::eco_hold_margin $setup_margin
    detailed_placement
    global_route -end_incremental
    filler_placement [fill_cells]
    global_connect
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
        -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
    detailed_route -output_drc [stage_path 10_eco].drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -droute_end_iter $ROUTE_THREADS_ITERATIONS -verbose 1
    return [router_markers [stage_path 10_eco].drc.rpt]
}

# Count the markers that detailed routing left in its report
proc router_markers {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set count [llength [lsearch -all [split [read $handle] "\n"] "violation type:*"]]
    close $handle
    return $count
}

# Aim the repair at ECO_SETUP_MARGIN and HOLD_MARGIN on its own wires, then judge each round on
# the extraction. Where the extraction still misses, the next round aims higher by the amount
# missed, so the targets hold on the extraction that sign-off times, whatever the repair's own
# wires read. The router's rounds keep a count of their own in a global named round, so the loop
# names its own.
set repair_margin $ECO_SETUP_MARGIN
set ::eco_hold_margin $HOLD_MARGIN
set markers [router_markers [stage_path 9_detail_route].drc.rpt]
for {set eco_round 1} {1} {incr eco_round} {
    lassign [time_extracted $eco_round] setup hold limits
    puts [format "eco: round %d extracted, setup %.1f ps, hold %.1f ps, %d limits broken, %d router markers" \
        $eco_round $setup $hold $limits $markers]
    if {($setup >= $ECO_SETUP_MARGIN && $hold >= $HOLD_MARGIN && $limits == 0 && $markers == 0) || $eco_round > $ECO_ROUNDS} {
        break
    }
    if {$eco_round > 1 && $setup < $ECO_SETUP_MARGIN} {
        set repair_margin [expr {$repair_margin + $ECO_SETUP_MARGIN - $setup}]
    }
    if {$eco_round > 1 && $hold < $HOLD_MARGIN} {
        set ::eco_hold_margin [expr {$::eco_hold_margin + $HOLD_MARGIN - $hold}]
    }
    puts [format "eco: round %d repairs with margins of %.1f ps for setup and %.1f ps for hold" \
        $eco_round $repair_margin $::eco_hold_margin]
    set markers [repair_round $repair_margin]
}
if {$markers} { puts "eco: $markers router markers left after the last round" }
check_placement -verbose
puts [format "eco: setup %.1f ps, hold %.1f ps" $setup $hold]

save_stage 10_eco
