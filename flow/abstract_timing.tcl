# Partition timing view at one corner

source [file dirname [info script]]/common.tcl

# Name the view by the kit's corner whose libraries are read
set suffix [dict get {SLOW ss TYPICAL tt FAST ff} $::env(VIEW_CORNER)]
set views_dir $build_dir/views
file mkdir $views_dir

# Drop the driving cells, which would otherwise count into every arc of the view
set source_sdc [open $::env(SDC_FILE)]
set view_sdc [open $views_dir/$level.$suffix.view.sdc w]
set dropping 0
while {[gets $source_sdc line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} { set dropping 1 }
    if {!$dropping} { puts $view_sdc $line }
    if {$dropping && ![regexp {\\$} $line]} { set dropping 0 }
}
close $source_sdc
close $view_sdc
set ::env(SDC_FILE) $views_dir/$level.$suffix.view.sdc

# Time the routed partition on its extracted wires with the tree built
set ::clock_tree_built 1
read_views
read_db $build_dir/final/final.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final/final.spef
write_timing_model -library_name ${level}_$suffix $views_dir/${level}_$suffix.lib
puts "abstract: wrote $views_dir/${level}_$suffix.lib"
