# Partition abstract

source [file dirname [info script]]/common.tcl
read_views
read_db $build_dir/final/final.odb

set views_dir $build_dir/views
file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
puts "abstract: wrote $views_dir/$level.lef"
