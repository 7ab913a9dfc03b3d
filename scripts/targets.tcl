# Floorplan and threshold-voltage targets of a level

set level $::env(LEVEL)
set def_file $::env(TARGET_DEF)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/../flow/$level.cfg
set failures 0

proc target {name value limit ok} {
    global failures
    if {!$ok} { incr failures }
    puts [format "target: %s %s %s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

# Read the kit, the hardened blocks and the layout
if {![file readable $def_file]} {
    puts "targets: can't read $def_file"
    exit 1
}
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "targets: $level from $def_file"

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Sort the instances into blocks and standard cells; fill, decap and taps of every
# threshold voltage are no logic
set physical {}
foreach cell [concat $tech(FILL_CELLS) $tech(TAP_CELL)] {
    lappend physical [regsub {_ASAP7_75t_R$} $cell {}]
}
set blocks {}
set cells {}
set physical_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
    } elseif {[regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}] in $physical} {
        incr physical_count
    } else {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    puts "targets: no standard cell in $def_file"
    exit 1
}

# Count SLVT cells among the standard cells
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "targets: %d standard cells, %d SLVT, %d fill and tap cells left out" [llength $cells] $slvt $physical_count]
set limit [format %g [expr {100 * $SLVT_MAX_SHARE}]]
target slvt_share_pct [format %.1f $share] $limit [expr {$share <= $limit}]

# Count the logic cells on the don't-use list. The RVT scan flops and clock gates match the kit's
# SDF* and ICG* but are placed by name, by synthesis's clock gating and by the scan swap (which
# keeps each flop's drive and gives the SRAM gates ICGx8DC); every other match was chosen by a
# repair that the list should have barred.
set placed_by_name {SDFH*_ASAP7_75t_R ICG*_ASAP7_75t_R}
set barred_count 0
set barred_masters {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    set by_name 0
    foreach pattern $placed_by_name {
        if {[string match $pattern $name]} { set by_name 1 }
    }
    if {$by_name} { continue }
    foreach pattern $tech(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            incr barred_count
            dict incr barred_masters $name
            break
        }
    }
}
dict for {name count} $barred_masters { puts "targets: $count cells of the barred $name" }
target barred_cells $barred_count 0 [expr {$barred_count == 0}]

# Count the hold buffers of a routed level against its limit
if {[info exists ::env(HOLD_BUFFER_LIMIT)] && $::env(HOLD_BUFFER_LIMIT) ne ""} {
    set hold 0
    foreach inst $cells {
        if {[string match hold* [$inst getName]]} { incr hold }
    }
    target hold_buffers $hold $::env(HOLD_BUFFER_LIMIT) [expr {$hold <= $::env(HOLD_BUFFER_LIMIT)}]
}

if {$level eq "pucch_carrier"} {
    # Utilization of the core by cells, taps and macros, as the floorplan sizes it
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { continue }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
    # The target holds the synthesized, scan-inserted cells at the floorplan, which set the
    # outline; a later stage's figure is only reported beside it
    if {[info exists ::env(UTILIZATION_REPORT_ONLY)] && $::env(UTILIZATION_REPORT_ONLY)} {
        puts [format "targets: utilization %.1f%% at this stage, reported beside the floorplan's target" $utilization]
    } else {
        target utilization_pct [format %.1f $utilization] "$CORE_UTILIZATION+-1" [expr {abs($utilization - $CORE_UTILIZATION) <= 1.0}]
    }

    # Outline, within a tenth of square as the floorplan check holds it
    set die [$block getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {max($width, $height) / min($width, $height)}]
    puts [format "targets: die %.2f x %.2f um" $width $height]
    target outline_aspect [format %.3f $aspect] 1.1 [expr {$aspect <= 1.1}]
} else {
    # Partition outlines by row and column
    set die [$block getDieArea]
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set places [dict create]
    foreach inst $blocks {
        if {[[$inst getMaster] getName] ne $PARTITION_MASTER} { continue }
        set box [$inst getBBox]
        set column [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x ? "west" : "east"}]
        set row [expr {([$box yMin] + [$box yMax]) / 2 < $middle_y ? "south" : "north"}]
        if {[dict exists $places $row $column]} {
            puts "targets: two partitions in the $row $column place"
            exit 1
        }
        dict set places $row $column $box
        puts [format "targets: %s %s %s at (%.2f %.2f) (%.2f %.2f)" [$inst getName] $row $column \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    foreach row {north south} {
        foreach column {west east} {
            if {![dict exists $places $row $column]} {
                puts "targets: no partition in the $row $column place"
                exit 1
            }
        }
    }

    # Channel between the columns in each row, and the band between the rows
    foreach row {north south} {
        set channel [um [expr {[[dict get $places $row east] xMin] - [[dict get $places $row west] xMax]}]]
        target channel_${row}_um [format %.3f $channel] $PARTITION_CHANNEL [expr {$channel > 0 && $channel <= $PARTITION_CHANNEL + 0.0005}]
    }
    foreach column {west east} {
        set band [um [expr {[[dict get $places north $column] yMin] - [[dict get $places south $column] yMax]}]]
        target band_${column}_um [format %.3f $band] $BAND_HEIGHT [expr {$band > 0 && $band <= $BAND_HEIGHT + 0.0005}]
    }
}

puts "targets: $level, $failures targets missed"
exit [expr {$failures > 0}]
