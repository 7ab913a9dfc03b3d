# Clock tree and timing repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route.tcl
set layout_corners {SLOW FAST}
load_stage 6_detail_place
free_scan_enable

# Buffer every port, the scan enable too, so that no register or macro pin meets the outside
buffer_ports -inputs -outputs
detailed_placement

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Estimate clock wires on M5, where the tree is routed, rather than at the kit's mean
set_wire_rc -clock -layer M5

# Build the tree. The tool layer turns the skew and slew settings into the builder's own
# limits; the skew limit keeps the registers on port paths near the mean arrival that the port
# budgets count from.
set cts_limits {}
if {[info exists ::env(CTS_LIMITS_HOOK)] && $::env(CTS_LIMITS_HOOK) ne ""} {
    source $::env(CTS_LIMITS_HOOK)
}
# A level may set the largest span of a register cluster under one leaf buffer
if {[info exists CTS_CLUSTER_DIAMETER]} {
    lappend cts_limits -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
}
clock_tree_synthesis -root_buf $tech(CLOCK_ROOT_BUFFER) -buf_list $tech(CLOCK_BUFFERS) {*}$cts_limits
set_propagated_clock [all_clocks]

# Time the blocks' clock pins by the tree from here on, not by the latency placement gave them
if {[info exists PARTITION_MASTER]} {
    foreach inst [find_instances $PARTITION_MASTER] {
        unset_clock_latency [get_pins [$inst getName]/clk]
    }
}

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > [stage_path 7_cts].latency.rpt

# Legalise the tree's cells, then repair setup and hold at both corners
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "cts: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_design_area
save_stage 7_cts
