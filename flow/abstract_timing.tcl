# Partition timing view at the slow corner

source [file dirname [info script]]/common.tcl

# Drop the driving cells, which would otherwise count into every arc of the view
set views_dir $build_dir/views
file mkdir $views_dir
set source_sdc [open $::env(SDC_FILE)]
set view_sdc [open $views_dir/$level.view.sdc w]
set dropping 0
while {[gets $source_sdc line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} { set dropping 1 }
    if {!$dropping} { puts $view_sdc $line }
    if {$dropping && ![regexp {\\$} $line]} { set dropping 0 }
}
close $source_sdc
close $view_sdc
set ::env(SDC_FILE) $views_dir/$level.view.sdc

load_stage 6_detail_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
estimate_parasitics -placement
write_timing_model -library_name ${level}_ss $views_dir/${level}_ss.lib
puts "abstract: wrote $views_dir/${level}_ss.lib"
