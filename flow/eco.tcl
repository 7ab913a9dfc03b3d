# Timing ECO on the routed layout

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route.tcl
set layout_corners {SLOW FAST}
set ::clock_tree_built 1
load_stage 9_detail_route
set_propagated_clock [all_clocks]

free_scan_enable

# Repair and reroute with the router's own rounds where the tool layer gives them, else by a
# plain round on the global routes: repair, legalise, then route the touched nets again
if {[info exists ::env(ROUTE_ECO_HOOK)] && $::env(ROUTE_ECO_HOOK) ne ""} {
    source $::env(ROUTE_ECO_HOOK)
} else {
    estimate_parasitics -global_routing
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
    repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin $ECO_SETUP_MARGIN
    detailed_placement
    global_route -end_incremental
    filler_placement [fill_cells]
    global_connect
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
        -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
    detailed_route -output_drc [stage_path 10_eco].drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
}
check_placement -verbose
puts [format "eco: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Save before any extraction, which would drop the router's patches
save_stage 10_eco
