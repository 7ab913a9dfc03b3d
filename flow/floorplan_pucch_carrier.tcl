# Carrier partition floorplan

# Sum the standard cell and macro area, allowing for the scan swap
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} { incr flops }
    }
}
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set plain_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set scan_growth [expr {$flops * double([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
set cell_area [expr {$cell_area + $scan_growth}]
puts [format "floorplan: %.1f um2 of cells with scan, %.1f um2 of macros, %d flops" $cell_area $macro_area $flops]

# Find the macro pairs, west to east
set macro_master [[ord::get_db] findMaster $MACRO_MASTER]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pairs {}
foreach {pair patterns} $MACRO_PAIRS {
    set members {}
    foreach pattern $patterns {
        set found [find_instances $MACRO_MASTER $pattern]
        if {[llength $found] != 1} {
            error "floorplan: $pair needs one $MACRO_MASTER matching $pattern, found [llength $found]"
        }
        lappend members [lindex $found 0]
    }
    lappend pairs $pair $members
}
set all_macros [find_instances $MACRO_MASTER]
if {[llength $all_macros] != 2 * [dict size $pairs]} {
    error "floorplan: [llength $all_macros] $MACRO_MASTER instances, the pairs hold [expr {2 * [dict size $pairs]}]"
}

# Derive a square core from utilization, no narrower than the macro row
set east_offset [snap [expr {$macro_width + $MACRO_CHANNEL}] $site_width up]
set pair_span   [snap [expr {$east_offset + $macro_width}] $site_width up]
set core_area   [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set core_width  [expr {max([dict size $pairs] * $pair_span, sqrt($core_area))}]
set pair_pitch  [snap [expr {$core_width / [dict size $pairs]}] $site_width down]
set core_width  [expr {[dict size $pairs] * $pair_pitch}]
set pair_inset  [snap [expr {($pair_pitch - $pair_span) / 2.0}] $site_width down]
set core_height [expr {$core_area / $core_width}]
set least_height [expr {$macro_height + [lindex $MACRO_PLACE_HALO 1] + $LOGIC_BAND}]
if {$core_height < $least_height} { set core_height $least_height }
set core_height [snap $core_height $row_height up]
set margin_x [snap $CORE_MARGIN $site_width up]
set margin_y [snap $CORE_MARGIN $row_height up]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $tech(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tech(TECH_PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the pairs along the north edge, pins facing their channel
set macro_y [expr {$margin_y + [snap [expr {$core_height - $macro_height}] $row_height down]}]
set index 0
foreach {pair members} $pairs {
    set west_x [expr {$margin_x + $index * $pair_pitch + $pair_inset}]
    set east_x [expr {$west_x + $east_offset}]
    place_macro -macro_name [[lindex $members 0] getName] -location [list $west_x $macro_y] -orientation MY
    place_macro -macro_name [[lindex $members 1] getName] -location [list $east_x $macro_y] -orientation R0
    puts [format "floorplan: %s at x %.3f and %.3f, y %.3f" $pair $west_x $east_x $macro_y]

    # Keep the channel's register slices sparse, so the pin wiring has room.
    # The blockage stops short of the row ends, where the endcaps go.
    set inset [expr {[lindex $MACRO_PLACE_HALO 0] + 0.5}]
    create_blockage -region [list [expr {$west_x + $macro_width + $inset}] $macro_y \
        [expr {$east_x - $inset}] [expr {$macro_y + $macro_height}]] \
        -max_density $MACRO_CHANNEL_DENSITY
    incr index
}

# Collect port names by pattern
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Put the grid stream on the west edge, spread over the logic band on every fourth track. The
# top pads each grid bit with buffers in the few microns between its die edge and this edge, so
# each bit's cells must find room level with its pin: packed at the least pitch, the 273 pins
# spanned 26 um and the top's strip shorted where the cells spilled past them (top-route-23).
set band_low  [expr {$margin_y + 1.0}]
set band_high [expr {$margin_y + $LOGIC_BAND}]
set grid_ports [ports_matching $PIN_GROUPS_WEST]
set grid_layer [[ord::get_db_tech] findLayer [lindex $IO_PLACER_H 0]]
set grid_tracks {}
foreach y [[[ord::get_db_block] findTrackGrid $grid_layer] getGridY] {
    if {$y >= round($band_low * $dbu) && $y <= round($band_high * $dbu)} { lappend grid_tracks $y }
}
set grid_step 4
if {[llength $grid_tracks] < $grid_step * [llength $grid_ports]} {
    error "floorplan: [llength $grid_tracks] tracks in the logic band for [llength $grid_ports] grid pins"
}
foreach port $grid_ports {
    set y [expr {double([lindex $grid_tracks 0]) / $dbu}]
    set grid_tracks [lrange $grid_tracks $grid_step end]
    place_pin -pin_name $port -layer [$grid_layer getName] -location [list 0 $y] -force_to_die_boundary
}

# Put the clock at the centre of the band edge
set centre_x [expr {$die_width / 2.0}]
place_pin -pin_name $CLOCK_PORT -layer $IO_PLACER_V -location [list $centre_x 0] -force_to_die_boundary

# Spread the link groups along the band edge in their listed order
set clock_group [lsearch -glob $PIN_GROUPS_BAND "*$CLOCK_PORT*"]
set halves [list [lrange $PIN_GROUPS_BAND 0 $clock_group] [lrange $PIN_GROUPS_BAND [expr {$clock_group + 1}] end]]
set spans [list [list 1.0 [expr {$centre_x - 0.5}]] [list [expr {$centre_x + 0.5}] [expr {$die_width - 1.0}]]]
foreach groups $halves span $spans {
    set counts {}
    set total 0
    foreach group $groups {
        set ports [ports_matching $group]
        set ports [lsearch -all -inline -not -exact $ports $CLOCK_PORT]
        lappend counts [llength $ports]
        incr total [llength $ports]
    }
    set start [lindex $span 0]
    set length [expr {[lindex $span 1] - $start}]
    foreach group $groups count $counts {
        if {$count == 0} { continue }
        set end [expr {$start + $length * $count / double($total)}]
        set ports [lsearch -all -inline -not -exact [ports_matching $group] $CLOCK_PORT]
        set_io_pin_constraint -pin_names $ports -region bottom:$start-$end
        set_io_pin_constraint -pin_names $ports -group -order
        set start $end
    }
}

place_pins -hor_layers [lindex $IO_PLACER_H 0] -ver_layers $IO_PLACER_V \
    -exclude top:* -exclude right:* \
    -exclude left:0-$band_low -exclude left:$band_high-$die_height
