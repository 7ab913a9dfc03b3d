# Floorplan and scan check

set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $::env(TECH_DIR)/tech.tcl
source $flow_dir/$level.cfg

# Targets of the plan for each level
set targets {
    pucch_carrier {top_layer M6 utilization {50 66} floorplan_utilization 56 chains 20 aspect 1.1}
    pucch_rx      {top_layer M7 chains 12}
}
set target [dict get $targets $level]

# Read the kit and the placed design
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $level from $::env(CHECK_DEF)"

# Record one result
set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc box_um {box} {
    return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Sort instances into macros, taps and cells
set macros {}
set cells {}
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# Check utilization over the core
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $target utilization]} {
    lassign [dict get $target utilization] low high
    result utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% of %.0f um2, allowed %s to %s%%" $utilization $core_area $low $high]
    result utilization_setting [expr {$CORE_UTILIZATION == [dict get $target floorplan_utilization]}] \
        "floorplan sized at $CORE_UTILIZATION%, plan [dict get $target floorplan_utilization]%"
} else {
    puts [format "note utilization: %.1f%% of %.0f um2, no target at this level" $utilization $core_area]
}

# Check the outline is about square
if {[dict exists $target aspect]} {
    set width [um [$die_box dx]]
    set height [um [$die_box dy]]
    set aspect [expr {max($width, $height) / min($width, $height)}]
    result outline_square [expr {$aspect <= [dict get $target aspect]}] \
        [format "%.2f x %.2f um, sides %.3f to 1, at most %s" $width $height $aspect [dict get $target aspect]]
}

# Check every cell is placed
set unplaced [lmap inst $cells {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
result placed [expr {[llength $unplaced] == 0}] "[llength $cells] cells, [llength $unplaced] unplaced [lrange $unplaced 0 4]"

# Check macro legality: inside the core, fixed, on the grid, apart
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
if {$grid <= 0} { set grid 1 }
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core_box xMin] && [$box yMin] >= [$core_box yMin]
        && [$box xMax] <= [$core_box xMax] && [$box yMax] <= [$core_box yMax]}]
    result macro_inside:$name $inside "[box_um $box] in core [box_um $core_box]"
    lassign [$inst getLocation] x y
    result macro_grid:$name [expr {$x % $grid == 0 && $y % $grid == 0}] \
        [format "origin (%.3f %.3f) on the %.3f um grid" [um $x] [um $y] [um $grid]]
    result macro_fixed:$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
set clashes {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        if {[overlaps [$a getBBox] [$b getBBox]]} {
            lappend clashes "[$a getName]/[$b getName]"
        }
    }
}
result macro_overlap [expr {[llength $clashes] == 0}] "[llength $macros] macros, overlapping: [join $clashes {, }]"

# Check the halos are free of cells, taps aside
lassign $MACRO_PLACE_HALO halo_x halo_y
set intruders {}
foreach inst $cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        set keep [odb::Rect]
        $keep init [expr {[$mbox xMin] - round($halo_x * $dbu)}] [expr {[$mbox yMin] - round($halo_y * $dbu)}] \
            [expr {[$mbox xMax] + round($halo_x * $dbu)}] [expr {[$mbox yMax] + round($halo_y * $dbu)}]
        if {[overlaps $box $keep]} {
            lappend intruders "[$inst getName] at [$macro getName]"
            break
        }
    }
}
result keepout_halo [expr {[llength $intruders] == 0}] \
    "$halo_x x $halo_y um around [llength $macros] macros, [llength $intruders] cells inside [lrange $intruders 0 2]"

# Check placement blockages and the density under them
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set limit [$blockage getMaxDensity]
    set area 0.0
    foreach inst $cells {
        set cbox [$inst getBBox]
        if {![overlaps $cbox $box]} { continue }
        set dx [expr {min([$cbox xMax], [$box xMax]) - max([$cbox xMin], [$box xMin])}]
        set dy [expr {min([$cbox yMax], [$box yMax]) - max([$cbox yMin], [$box yMin])}]
        set area [expr {$area + [um $dx] * [um $dy]}]
    }
    set density [expr {100.0 * $area / ([um [$box dx]] * [um [$box dy]])}]
    set ok [expr {$limit > 0 ? $density <= $limit + 5.0 : $area == 0}]
    result keepout_density:[box_um $box] $ok [format "%.1f%% of cells, limit %s%%" $density [expr {$limit > 0 ? $limit : 0}]]
}

# Edge of the die that a pin lies on
proc pin_side {bterm} {
    global die_box
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die_box xMin]} { return [list left [um [$box yMin]]] }
        if {[$box xMax] >= [$die_box xMax]} { return [list right [um [$box yMin]]] }
        if {[$box yMin] <= [$die_box yMin]} { return [list bottom [um [$box xMin]]] }
        if {[$box yMax] >= [$die_box yMax]} { return [list top [um [$box xMin]]] }
        return [list inside 0]
    }
    return [list none 0]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Hold each pin to its edge and span
proc check_pins {rules} {
    set misplaced {}
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        incr count
        lassign [pin_side $bterm] side position
        set name [$bterm getName]
        foreach {patterns edge low high} $rules {
            if {$patterns eq "*" || [matches_any $name $patterns]} { break }
        }
        if {$side ne $edge || $position < $low - 0.01 || $position > $high + 0.01} {
            lappend misplaced [format "%s on %s at %.2f" $name $side $position]
        }
    }
    result pin_sides [expr {[llength $misplaced] == 0}] "$count pins, [llength $misplaced] off their edge [lrange $misplaced 0 3]"
}

set die_width [um [$die_box xMax]]
set die_height [um [$die_box yMax]]
set core_low [um [$core_box yMin]]
set core_high [um [$core_box yMax]]
set upright {R0 MY}

if {$level eq "pucch_carrier"} {
    # Pins: the grid on the west edge inside the logic band, the rest on the band edge
    set centre [expr {$die_width / 2.0}]
    check_pins [list \
        $PIN_GROUPS_WEST left $core_low [expr {$core_low + $LOGIC_BAND}] \
        $CLOCK_PORT bottom [expr {$centre - 1.0}] [expr {$centre + 1.0}] \
        * bottom 0 $die_width]

    # Macros: upright pairs along the north edge, pins facing a shared channel, in plan order
    set previous_x -1
    set row_height 0.27
    foreach {pair patterns} $MACRO_PAIRS {
        set members {}
        foreach pattern $patterns {
            set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
            if {[llength $found] == 1} { lappend members [lindex $found 0] }
        }
        if {[llength $members] != 2} {
            result macro_pair:$pair 0 "found [llength $members] of 2 macros"
            continue
        }
        lassign $members west east
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set channel [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
        set top_gap [expr {$core_high - max([um [$west_box yMax]], [um [$east_box yMax]])}]
        set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"
            && abs($channel - $MACRO_CHANNEL) <= 0.5 && $top_gap >= 0 && $top_gap < $row_height
            && [$west_box xMin] > $previous_x}]
        set channel_box [odb::Rect]
        $channel_box init [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
        set channel_boxes($pair) $channel_box
        result macro_pair:$pair $ok [format "%s %s and %s %s, channel %.2f um, %.3f um below the core edge" \
            [$west getName] [$west getOrient] [$east getName] [$east getOrient] $channel $top_gap]
        set previous_x [$east_box xMax]
    }

    # Channels: register slices, at no more than the planned density
    foreach pair [array names channel_boxes] {
        set box $channel_boxes($pair)
        set area 0.0
        foreach inst $cells {
            set cbox [$inst getBBox]
            if {![overlaps $cbox $box] || [string match TAPCELL* [[$inst getMaster] getName]]} { continue }
            set area [expr {$area + [um [$cbox dx]] * [um [$cbox dy]]}]
        }
        set density [expr {100.0 * $area / ([um [$box dx]] * [um [$box dy]])}]
        result channel_density:$pair [expr {$density <= $MACRO_CHANNEL_DENSITY}] \
            [format "%.1f%% of the channel, at most %s%%" $density $MACRO_CHANNEL_DENSITY]
    }
} else {
    # Partitions: two rows around the band, the south row mirrored, narrow channels
    set columns {}
    set rows {}
    foreach {pattern place} $PARTITION_PLACES {
        lassign $place column row orientation
        set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $PARTITION_MASTER ? $inst : [continue]}}]
        if {[llength $found] != 1} {
            result partition:$pattern 0 "found [llength $found] partitions"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        dict lappend columns $column [um [$box xMin]] [um [$box xMax]]
        dict lappend rows $row [um [$box yMin]] [um [$box yMax]]
        result partition:[$inst getName] [expr {[$inst getOrient] eq $orientation}] \
            "[$inst getOrient] at [box_um $box], plan $column $row $orientation"
    }
    set west_edge [tcl::mathfunc::max {*}[dict get $columns west]]
    set east_edge [tcl::mathfunc::min {*}[dict get $columns east]]
    set south_edge [tcl::mathfunc::max {*}[dict get $rows south]]
    set north_edge [tcl::mathfunc::min {*}[dict get $rows north]]
    set channel [expr {$east_edge - $west_edge}]
    set band [expr {$north_edge - $south_edge}]
    result partition_channel [expr {$channel > 0 && $channel <= $PARTITION_CHANNEL + 0.001}] [format "%.3f um, at most %.1f" $channel $PARTITION_CHANNEL]
    set ring [expr {min([tcl::mathfunc::min {*}[dict get $columns west]], $die_width - [tcl::mathfunc::max {*}[dict get $columns east]],
        [tcl::mathfunc::min {*}[dict get $rows south]], $die_height - [tcl::mathfunc::max {*}[dict get $rows north]])}]
    result edge_ring [expr {$ring >= $EDGE_RING - 0.001}] [format "%.3f um from the die edge, at least %.1f" $ring $EDGE_RING]

    # Band macros: upright with their halos inside the band
    foreach {pattern place} $TOP_MACROS {
        set master [lindex $place 0]
        set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
        if {[llength $found] != 1} {
            result band_macro:$pattern 0 "found [llength $found] $master"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        set ok [expr {[$inst getOrient] in $upright && [um [$box yMin]] - $halo_y >= $south_edge - 0.001
            && [um [$box yMax]] + $halo_y <= $north_edge + 0.001}]
        result band_macro:[$inst getName] $ok "[$inst getOrient] at [box_um $box], band [format {%.3f to %.3f} $south_edge $north_edge]"
    }
    result band_height [expr {$band <= $BAND_HEIGHT + 0.3 && $band >= 42.0 + 2 * $halo_y}] [format "%.3f um" $band]

    # Pins: clocks on the west edge within the band, the other grid streams west, the soft
    # records and the top's own scan chains on the east edge within the band, the rest north
    set band_scan_ports {}
    lassign $BAND_SCAN_CHAINS first_chain last_chain
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        foreach format [list $SCAN_PORTS_IN $SCAN_PORTS_OUT] {
            lappend band_scan_ports [string map {[ \\[ ] \\]} [format $format $chain]]
        }
    }
    set rules [list $CLOCK_PORTS left $south_edge $north_edge]
    foreach {stream place} $PIN_STREAMS {
        lappend rules ${stream}_* left 0 $die_height
    }
    lappend rules $PIN_GROUPS_EAST right $south_edge $north_edge
    lappend rules $band_scan_ports right $south_edge $north_edge
    lappend rules * top 0 $die_width
    check_pins $rules
}

# Check the routing layers of the flow and of the pins
set plan_layer [dict get $target top_layer]
result routing_layers [expr {$MIN_ROUTING_LAYER eq $tech(MIN_ROUTING_LAYER_$level)
    && $MAX_ROUTING_LAYER eq $tech(MAX_ROUTING_LAYER_$level) && $MAX_ROUTING_LAYER eq $plan_layer}] \
    "flow $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER, technology $tech(MIN_ROUTING_LAYER_$level)-$tech(MAX_ROUTING_LAYER_$level), plan up to $plan_layer"
set top_number [string range $MAX_ROUTING_LAYER 1 end]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {[regexp {^M(\d+)$} $layer -> number] && $number > $top_number && [$bterm getSigType] ni {POWER GROUND}} {
                lappend high_pins "[$bterm getName] on $layer"
            }
        }
    }
}
result pin_layers [expr {[llength $high_pins] == 0}] "signal pins up to $MAX_ROUTING_LAYER, above it: [lrange $high_pins 0 4]"

# Check the don't-use list keeps scan flops and clock gates from synthesis and repair
set kept {}
foreach cell {SDFHx1_ASAP7_75t_R ICGx1_ASAP7_75t_R} {
    foreach pattern $tech(DONT_USE_CELLS) {
        if {[string match $pattern $cell]} { lappend kept $cell; break }
    }
}
result dont_use [expr {[llength $kept] == 2}] "list {$tech(DONT_USE_CELLS)} holds [join $kept {, }]"

# Follow a net forward through buffers and inverters to the scan inputs it reaches
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found port:[$bterm getName] }
        }
    }
    return $found
}

# Follow a clock pin back to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Trace every chain from its scan input to its scan output
set plain [lmap inst $cells {expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
result scan_flops [expr {[llength $plain] == 0}] "[llength $plain] flops without scan [lrange $plain 0 2]"
set scan_total [llength [lmap inst $cells {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set stitched 0
set chains 0
set expected 0
foreach {port range} $SCAN_CHAINS {
    lassign $range first last
    for {set index $first} {$index <= $last} {incr index} {
        incr expected
        set name [format $SCAN_PORTS_IN $index]
        set bterm [$block findBTerm $name]
        set end_port port:[format $SCAN_PORTS_OUT $index]
        set flops {}
        set error ""
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        while {$error eq ""} {
            if {$net eq "NULL"} { set error "broken after [llength $flops] flops"; break }
            set loads [scan_loads $net]
            set inputs [lsearch -all -inline -not -glob $loads port:*]
            if {[llength $inputs] == 0} {
                if {$end_port ni $loads} { set error "ends at {$loads} after [llength $flops] flops" }
                break
            }
            if {[llength $inputs] > 1} {
                set error "reaches [llength $inputs] scan inputs after [llength $flops] flops: [lmap inst [lrange $inputs 0 2] {$inst getName}]"
                break
            }
            set next [lindex $inputs 0]
            lappend flops $next
            if {[llength $flops] > $scan_total} { set error "loops"; break }
            set net [[$next findITerm QN] getNet]
        }
        set domains [lsort -unique [lmap inst $flops {clock_port [[$inst findITerm CLK] getNet]}]]
        set last_flop [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
        set ok [expr {$error eq "" && [llength $flops] > 0 && [llength $flops] <= $SCAN_MAX_LENGTH
            && $domains eq [list $port] && ![string match $SCAN_SYNC_FIRST_STAGE $last_flop]}]
        result scan_chain:$index $ok "[llength $flops] flops on {$domains}, expected $port, ends at '$last_flop' $error"
        if {$error eq ""} { incr chains }
        incr stitched [llength $flops]
    }
}
result scan_count [expr {$chains == $expected && $expected == [dict get $target chains]}] \
    "$chains of $expected chains traced, plan [dict get $target chains]"
result scan_coverage [expr {$stitched == $scan_total}] "$stitched of $scan_total scan flops in chains"

puts "check: $failures failed"
if {$failures > 0} { exit 1 }
exit 0
