# Routing layers of chosen nets, which the global and detailed router keep to

set_net_routing -layers $layer_range $layer_nets
