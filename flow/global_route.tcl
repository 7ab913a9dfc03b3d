# Global routing and repair on routed estimates

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route.tcl
set layout_corners {SLOW FAST}
set ::clock_tree_built 1
load_stage 7_cts
set_propagated_clock [all_clocks]

free_scan_enable

# Route on the level's layers, keeping room on the lower ones for pin access
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTE_LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}
space_long_nets
plain_partition_clock_nets

keep_net_layers
global_route -congestion_report_file [stage_path 8_global_route].congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps, hold %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair on the routes, then legalise and reroute the nets that moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_hold $HOLD_MARGIN 0
detailed_placement
global_route -end_incremental -congestion_report_file [stage_path 8_global_route].congestion_final.rpt
estimate_parasitics -global_routing
check_placement -verbose

# Fill the rows before detailed routing, so that the router sees the fillers' rails
filler_placement [fill_cells]
global_connect
check_placement -verbose

puts [format "global route: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_design_area
save_stage 8_global_route
