# Floorplan

source [file dirname [info script]]/common.tcl

# Read the netlist
read_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# Size the die, place macros and pins for this level
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $tech(SITE)]
    if {$site ne "NULL"} { break }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
source [file dirname [info script]]/floorplan_$level.tcl

# Cut rows at the halos and place taps
tapcell -distance $TAPCELL_DISTANCE \
    -tapcell_master $tech(TAP_CELL) \
    -endcap_master $tech(TAP_CELL) \
    -halo_width_x [lindex $MACRO_PLACE_HALO 0] \
    -halo_width_y [lindex $MACRO_PLACE_HALO 1]

# Clear the areas that the level keeps free of cells
if {[info procs keep_out] ne ""} {
    keep_out
}

# Tie supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area
save_stage 1_floorplan
