# Partition abstract

source [file dirname [info script]]/common.tcl
load_stage 6_detail_place

set views_dir $build_dir/views
file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
puts "abstract: wrote $views_dir/$level.lef"
