# M7 test wires and their extraction

source $::env(TECH_DIR)/tech.tcl
set step $::env(WIRE_PROBE_STEP)
set case $::env(WIRE_PROBE_CASE)
set def_file $::env(WIRE_PROBE_DEF)
set layer_name M7
set length_um 100

proc give_up {message} {
    puts "wire probe: $message"
    exit 1
}

# Width and spacing as multiples of the layer's minimum, and the number of parallel wires
array set cases {
    single_narrow     {1 1 1}
    single_wide       {2 2 1}
    bus_narrow        {1 1 9}
    bus_wide          {2 2 9}
    bus_narrow_spaced {1 2 9}
}
if {![info exists cases($case)]} { give_up "unknown case $case" }
lassign $cases($case) width_factor spacing_factor wire_count

read_lef $tech(TECH_LEF)
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL"} { give_up "no layer $layer_name in $tech(TECH_LEF)" }
if {[$layer getDirection] ne "VERTICAL"} { give_up "$layer_name is not vertical" }
set width [expr {$width_factor * [$layer getWidth]}]
set spacing [expr {$spacing_factor * [$layer getSpacing]}]

# Draw the case with the victim in the middle and a pin at both ends of every wire
if {$step eq "draw"} {
    set db [ord::get_db]
    set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] wire_probe_$case]
    set dbu [$block getDbUnitsPerMicron]
    set length [expr {round($length_um * $dbu)}]
    set pitch [expr {$width + $spacing}]
    set margin [expr {5 * $dbu}]

    # Put the victim on the layer's track nearest the middle, so that the global router can reach its pins
    set die_width [expr {2 * $margin + ($wire_count - 1) * $pitch}]
    $block setDieArea [odb::new_Rect 0 0 $die_width [expr {$length + 2 * $margin}]]
    make_tracks
    set victim_x ""
    foreach track [[$block findTrackGrid $layer] getGridX] {
        if {$victim_x eq "" || abs($track - $die_width / 2) < abs($victim_x - $die_width / 2)} { set victim_x $track }
    }

    # Give the wires a rule where they leave the minimum width or spacing
    set rule NULL
    if {$width_factor != 1 || $spacing_factor != 1} {
        set rule [odb::dbTechLayerRule_create [odb::dbTechNonDefaultRule_create $block probe_rule] $layer]
        $rule setWidth $width
        $rule setSpacing $spacing
    }

    # Draw the wires from west to east
    set encoder [odb::dbWireEncoder]
    set middle [expr {($wire_count - 1) / 2}]
    for {set index 0} {$index < $wire_count} {incr index} {
        set offset [expr {$index - $middle}]
        set name [expr {$offset == 0 ? "victim" : ($offset < 0 ? "west_[expr {-$offset}]" : "east_$offset")}]
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        if {$rule ne "NULL"} { $net setNonDefaultRule [$rule getNonDefaultRule] }
        set x [expr {$victim_x + $offset * $pitch}]
        set south $margin
        set north [expr {$margin + $length}]

        $encoder begin [odb::dbWire_create $net]
        if {$rule eq "NULL"} {
            $encoder newPath $layer ROUTED
        } else {
            $encoder newPath $layer ROUTED $rule
        }
        $encoder addPoint $x $south
        $encoder addPoint $x $north
        $encoder end

        foreach {end y} [list south $south north $north] {
            set bterm [odb::dbBTerm_create $net ${name}_$end]
            $bterm setIoType [expr {$end eq "south" ? "INPUT" : "OUTPUT"}]
            set pin [odb::dbBPin_create $bterm]
            $pin setPlacementStatus PLACED
            odb::dbBox_create $pin $layer [expr {$x - $width / 2}] [expr {$y - $width / 2}] \
                [expr {$x + $width / 2}] [expr {$y + $width / 2}]
        }
    }
    file mkdir [file dirname $def_file]
    write_def $def_file
    puts "wire probe: $case drawn into $def_file, $wire_count wires of [expr {$width / double($dbu)}] um at [expr {$spacing / double($dbu)}] um spacing"
    exit 0
}

# Read a SPEF into per-net sums of resistance (ohm), capacitance to ground and coupling (fF)
proc read_spef_nets {file_name} {
    if {![file exists $file_name] || [file size $file_name] == 0} { give_up "no SPEF written to $file_name" }
    array set r_units {OHM 1.0 KOHM 1000.0}
    array set c_units {FF 1.0 PF 1000.0}
    set r_scale ""
    set c_scale ""
    set section ""
    set net ""
    set nets [dict create]
    array set names {}
    set spef [open $file_name]
    while {[gets $spef line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields]} { continue }
        set keyword [lindex $fields 0]
        switch -exact -- $keyword {
            *R_UNIT {
                set unit [string toupper [lindex $fields 2]]
                if {![info exists r_units($unit)]} { give_up "unknown resistance unit $unit in $file_name" }
                set r_scale [expr {[lindex $fields 1] * $r_units($unit)}]
            }
            *C_UNIT {
                set unit [string toupper [lindex $fields 2]]
                if {![info exists c_units($unit)]} { give_up "unknown capacitance unit $unit in $file_name" }
                set c_scale [expr {[lindex $fields 1] * $c_units($unit)}]
            }
            *NAME_MAP { set section names }
            *D_NET {
                if {$r_scale eq "" || $c_scale eq ""} { give_up "$file_name gives no R_UNIT or C_UNIT" }
                set net [lindex $fields 1]
                if {[info exists names($net)]} { set net $names($net) }
                dict set nets $net [dict create r 0.0 ground 0.0 coupling 0.0 total [expr {[lindex $fields 2] * $c_scale}]]
                set section ""
            }
            *CONN - *CAP - *RES { set section $keyword }
            *END { set section "" }
            default {
                if {$section eq "names" && [string match {\**} $keyword]} {
                    set names($keyword) [string map {\\ ""} [lindex $fields 1]]
                } elseif {$section eq "*RES" && [llength $fields] == 4} {
                    dict with nets $net { set r [expr {$r + [lindex $fields 3] * $r_scale}] }
                } elseif {$section eq "*CAP" && [llength $fields] == 3} {
                    dict with nets $net { set ground [expr {$ground + [lindex $fields 2] * $c_scale}] }
                } elseif {$section eq "*CAP" && [llength $fields] == 4} {
                    dict with nets $net { set coupling [expr {$coupling + [lindex $fields 3] * $c_scale}] }
                }
            }
        }
    }
    close $spef
    return $nets
}

# Check that every wire came out with resistance and capacitance, and write the victim's values
proc write_result {nets engine result_file} {
    global case width spacing wire_count length_um
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets $name]} { give_up "$engine lost $name of $case" }
        if {[dict get $nets $name r] <= 0 || [dict get $nets $name ground] + [dict get $nets $name coupling] <= 0} {
            give_up "$engine gave $name of $case no resistance or capacitance"
        }
    }
    dict for {name values} $nets {
        dict with values {
            if {abs($ground + $coupling - $total) > 0.01 * $total} {
                give_up "$engine's $name of $case sums to [expr {$ground + $coupling}] fF against its total of $total fF"
            }
        }
    }
    if {[dict size $nets] != [llength [$block getNets]]} {
        give_up "$engine wrote [dict size $nets] nets for the [llength [$block getNets]] wires of $case"
    }
    set dbu [$block getDbUnitsPerMicron]
    set victim [dict get $nets victim]
    set values [list $case $engine [expr {$width / double($dbu)}] [expr {$spacing / double($dbu)}] $wire_count $length_um \
        [format %.1f [dict get $victim r]] [format %.4f [dict get $victim ground]] [format %.4f [dict get $victim coupling]]]
    set out [open $result_file w]
    puts $out [join $values "\t"]
    close $out
    puts "wire probe: $engine $case victim [lrange $values 6 end]"
}

set result_file $::env(WIRE_PROBE_RESULT)
set spef_file [file rootname $result_file].spef
file delete $result_file $spef_file
read_def $def_file

# Extract as the final stage does
if {$step eq "extract"} {
    set engine $::env(WIRE_PROBE_ENGINE)
    foreach {cut ohms} $tech(CUT_RESISTANCE) {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $tech(RCX_RULES)
    write_spef $spef_file
    write_result [read_spef_nets $spef_file] $engine $result_file
    exit 0
}

# Estimate on the global route with the top's unit values, as the flow does before extraction
if {$step eq "estimate"} {
    # Take the unit values in the kit's units, which a library would set had one been read
    set_cmd_units -resistance kOhm -capacitance fF -distance um
    source $::env(WIRE_PROBE_RC)

    # Drop the drawn wires, because the global router passes over a net that already has one
    foreach net [[ord::get_db_block] getNets] {
        odb::dbWire_destroy [$net getWire]
    }

    # Route on M6 and M7 alone. Given the top's whole range, the router took the wide case down a via
    # stack to M3, and the estimate would then price another layer.
    set_routing_layers -signal M6-$layer_name
    global_route
    estimate_parasitics -global_routing -spef_file $spef_file
    write_result [read_spef_nets $spef_file] estimate $result_file
    exit 0
}

give_up "unknown step $step"
