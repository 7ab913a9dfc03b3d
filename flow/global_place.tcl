# Global placement

source [file dirname [info script]]/common.tcl
load_stage 3_scan_swap

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER

# Keep SLVT back until a path is seen to need it
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Place for timing and routes around the macro channels
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# Buffer for slew, load and fanout
estimate_parasitics -placement
repair_design

report_design_area
report_worst_slack -max
save_stage 4_global_place
