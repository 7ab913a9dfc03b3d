# Timing repair and detailed placement

source [file dirname [info script]]/common.tcl
load_stage 5_scan_stitch

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Buffer the scan nets and the enable
repair_design

# Share of standard cells on SLVT
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [expr {double($slvt) / $cells}]
}

# Repair setup on LVT first
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin 0
set slack [sta::worst_slack -max]
puts [format "detail place: worst slack %.1f ps without new SLVT" $slack]

# Free SLVT only where paths still miss, and bar the kit's don't-use cells again at once, since
# freeing every SLVT cell also frees those that the kit's list bars
if {$slack < 0} {
    unset_dont_use $slvt_cells
    set_dont_use $tech(DONT_USE_CELLS)
    repair_timing -setup -setup_margin 0
    set slack [sta::worst_slack -max]
    puts [format "detail place: worst slack %.1f ps with SLVT" $slack]
}
set share [slvt_share]
puts [format "detail place: %.1f%% of cells on SLVT" [expr {100.0 * $share}]]
if {$share > $SLVT_MAX_SHARE} {
    error [format "detail place: SLVT share %.1f%% over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $SLVT_MAX_SHARE}]]
}

# Drop the channel density limits before legalising. The legaliser takes a
# partial blockage as a full one and would empty the register slices out of
# the channels, whose density global placement has already held.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# Legalise, and repair once more if legalising cost the slack
detailed_placement
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
    detailed_placement
}
check_placement -verbose

report_design_area
save_stage 6_detail_place
