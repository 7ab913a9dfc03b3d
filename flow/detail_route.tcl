# Detailed routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route.tcl
set ::clock_tree_built 1
load_stage 8_global_route
keep_net_layers

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
detailed_route -output_drc [stage_path 9_detail_route].drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $ROUTE_THREADS_ITERATIONS -verbose 1

save_stage 9_detail_route
