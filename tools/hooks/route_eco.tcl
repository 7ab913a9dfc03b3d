# Routed timing repair with the router's own rounds

repair_routed_timing -rounds 3 -all_gains -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -hold_args [hold_repair_options] \
    -extract_args [list -ext_model_file $tech(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER]
set ::eco_markers [finish_route]
puts "eco: $::eco_markers router markers left"
