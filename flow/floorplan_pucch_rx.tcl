# Receiver top floorplan

# Size the die from the partition outline, the channel, the band and the ring
set partition_master [[ord::get_db] findMaster $PARTITION_MASTER]
if {$partition_master eq "NULL"} {
    error "floorplan: no view of $PARTITION_MASTER"
}
set part_width  [expr {double([$partition_master getWidth]) / $dbu}]
set part_height [expr {double([$partition_master getHeight]) / $dbu}]
set ring_x  [snap $EDGE_RING $site_width up]
set ring_y  [snap $EDGE_RING $row_height up]
set east_x  [snap [expr {$ring_x + $part_width + $PARTITION_CHANNEL}] $site_width down]
set north_y [snap [expr {$ring_y + $part_height + $BAND_HEIGHT}] $row_height down]
set die_width  [snap [expr {$east_x + $part_width + $EDGE_RING}] $site_width up]
set die_height [snap [expr {$north_y + $part_height + $EDGE_RING}] $row_height up]
set band_low  [expr {$ring_y + $part_height}]
set band_high $north_y
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, channel %.3f um, band %.3f um" \
    $part_width $part_height $die_width $die_height \
    [expr {$east_x - $ring_x - $part_width}] [expr {$band_high - $band_low}]]

# Hold the rows and straps back from the die's edge, so that the router can reach the pins there
set margin_x [snap $CORE_MARGIN $site_width up]
set margin_y [snap $CORE_MARGIN $row_height up]
initialize_floorplan -site $tech(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $tech(TECH_PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the partitions, the south row mirrored so every link edge faces the band
set columns [dict create west $ring_x east $east_x]
set rows [dict create south $ring_y north $north_y]
set partitions [find_instances $PARTITION_MASTER]
if {[llength $partitions] != [dict size $PARTITION_PLACES]} {
    error "floorplan: [llength $partitions] partitions, the plan places [dict size $PARTITION_PLACES]"
}
foreach {pattern place} $PARTITION_PLACES {
    lassign $place column row orientation
    set found [find_instances $PARTITION_MASTER $pattern]
    if {[llength $found] != 1} {
        error "floorplan: one $PARTITION_MASTER must match $pattern, found [llength $found]"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [dict get $columns $column] [dict get $rows $row]]
    puts "floorplan: [$inst getName] $column $row $orientation"
}

# Keep every cell out of the centre channel above and below the band, once the taps stand.
# Placed there, logic and the buffers of the north edge's nets fill its mouth with wires, and
# it has no tracks left for the streams of carriers 1 and 3. The north edge's nets then run
# down on M7 over the partitions.
proc keep_out {} {
    global ring_x part_width east_x band_low band_high die_height
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set west [expr {round(($ring_x + $part_width) * $dbu)}]
    set east [expr {round($east_x * $dbu)}]
    set removed 0
    foreach {low high} [list 0 $band_low $band_high $die_height] {
        create_blockage -region [list [expr {$ring_x + $part_width}] $low $east_x $high]
        set low [expr {round($low * $dbu)}]
        set high [expr {round($high * $dbu)}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { continue }
            set box [$inst getBBox]
            if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $low && [$box yMax] <= $high} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
    puts "floorplan: centre channel kept free, $removed taps removed"
}

# Stand the band's macros upright, centred in the band
set centre_x [expr {$die_width / 2.0}]
foreach {pattern place} $TOP_MACROS {
    lassign $place master anchor offset orientation
    set found [find_instances $master $pattern]
    if {[llength $found] != 1} {
        error "floorplan: one $master must match $pattern, found [llength $found]"
    }
    set inst [lindex $found 0]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {($anchor eq "centre" ? $centre_x : $die_width) + $offset}]
    set x [snap $x $site_width]
    set y [snap [expr {$band_low + ($band_high - $band_low - $height) / 2.0}] $row_height]
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    puts [format "floorplan: %s at x %.3f, y %.3f, %s" [$inst getName] $x $y $orientation]
}

# Collect port names by pattern
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[regexp {^(\w+):(\d+)-(\d+)$} $pattern -> bus first last]} {
                set matched [expr {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit] && $base eq $bus
                    && $bit >= $first && $bit <= $last}]
            } else {
                set matched [string match $pattern $name]
            }
            if {$matched} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Bring each grid stream in on the west edge, beside the logic it feeds
set band_middle [expr {($band_low + $band_high) / 2.0}]
foreach {stream place} $PIN_STREAMS {
    lassign $place kind where
    if {$kind eq "partition"} {
        set inst [lindex [find_instances $PARTITION_MASTER $where] 0]
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set high [expr {double([$box yMax]) / $dbu}]
            set low [expr {$high - $PARTITION_LOGIC_BAND}]
        } else {
            set low [expr {double([$box yMin]) / $dbu}]
            set high [expr {$low + $PARTITION_LOGIC_BAND}]
        }
    } elseif {$where eq "upper"} {
        set low $band_middle
        set high $band_high
    } else {
        set low $band_low
        set high $band_middle
    }
    # Spread each stream over M4 and M6, since one layer cannot hold it in half the band
    set ports [ports_matching [list ${stream}_*]]
    set_io_pin_constraint -pin_names $ports -region left:$low-$high
}

# Send the soft records out on the east edge of the band
set ports [ports_matching $PIN_GROUPS_EAST]
set_io_pin_constraint -pin_names $ports -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $ports -group -order

# Put the top's own scan ports on the east edge of the band too. Their chains run through the
# band's logic, so ends at the north edge left a functional output path across a partition.
set band_scan_ports {}
lassign $BAND_SCAN_CHAINS first_chain last_chain
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    lappend band_scan_ports [format $SCAN_PORTS_IN $chain] [format $SCAN_PORTS_OUT $chain]
}
set_io_pin_constraint -pin_names $band_scan_ports -region right:$band_low-$band_high

# Bring the clocks in on the west edge at the band's middle, so that the trunk runs along the
# band's rows to the partitions' clock pins and can be buffered on the way
set clock_y $band_middle
set step 2.0
foreach clock $CLOCK_PORTS {
    place_pin -pin_name $clock -layer [lindex $IO_PLACER_H 0] -location [list 0 $clock_y] -force_to_die_boundary
    set clock_y [expr {$clock_y + $step}]
}
# Spread the rest along the north edge, each group over its span of the die's width. The
# partitions' scan ports stand over their own column, so that their wires run straight down.
foreach {span group} $PIN_GROUPS_NORTH {
    lassign $span low high
    set ports [ports_matching $group]
    foreach port [concat $CLOCK_PORTS $band_scan_ports] { set ports [lsearch -all -inline -not -exact $ports $port] }
    if {[llength $ports] == 0} { continue }
    set_io_pin_constraint -pin_names $ports -region top:[expr {$low * $die_width}]-[expr {$high * $die_width}]
    set_io_pin_constraint -pin_names $ports -group -order
}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -exclude bottom:*
