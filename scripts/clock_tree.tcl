# Clock insertion delay and skew of a level

source [file dirname [info script]]/target_design.tcl
set level $::env(LEVEL)
set view $::env(TIMING_VIEW)
set partition $::env(PARTITION_MASTER)
set failures 0
puts "clock tree: $level, $view view, corner $::env(CORNER)"

load_design
load_parasitics
load_constraints
set_propagated_clock [all_clocks]

# Judge one figure against its limit
proc target {name value limit} {
    global failures
    set ok [expr {$value <= $limit}]
    if {!$ok} { incr failures }
    puts [format "target: %s %.1f %s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

# Print a figure that no document limits yet
proc unlimited {name value} {
    puts [format "target: %s %.1f none REPORT (no limit written)" $name $value]
}

# Sort a clock pin by what it clocks
proc sink_kind {pin} {
    global partition
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $partition} { return partition_pins }
    if {[string match fakeram* $master]} { return srams }
    if {[string match ICG* $master]} { return gates }
    return flops
}

# Collect the clock pins of registers, SRAMs, clock gates and partitions
set pins [all_registers -clock_pins]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input" -quiet]
}
foreach cell [expr {$view eq "own" ? [get_cells -quiet -hierarchical -filter "ref_name == $partition"] : {}}] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input" -quiet]
}

# Record the rising-edge arrival at each, midway between early and late so that derates cancel
set arrivals [dict create]
set clock_of [dict create]
set inverted 0
foreach pin $pins {
    if {![sta::is_clock $pin]} { continue }
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    set found 0
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        set name [get_full_name $pin]
        dict set arrivals $clock [sink_kind $pin] $name [expr {($early + $late) / 2.0}]
        dict set clock_of [get_full_name [get_cells -of_objects $pin]] [list $clock $name]
        set found 1
    }
    if {!$found} { incr inverted }
}
if {![dict size $arrivals]} { give_up "no clock reaches a register" }
puts "clock tree: [llength $pins] clock pins, $inverted without a rising-edge arrival"

proc stats {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Report each clock by kind of sink
set means [dict create]
dict for {clock kinds} $arrivals {
    set registers {}
    dict for {kind times} $kinds {
        lassign [stats [dict values $times]] count low mean high
        puts [format "clock: %s %-14s %6d pins  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" \
            $clock $kind $count $low $mean $high [expr {$high - $low}]]
        if {$kind in {flops srams}} { lappend registers {*}[dict values $times] }
        if {$kind eq "flops"} { dict set means $clock $mean }
    }
    if {![llength $registers]} { continue }
    lassign [stats $registers] count low mean high
    set skew [expr {$high - $low}]
    puts [format "clock: %s registers (flops and SRAMs) %d pins, insertion and skew judged on these" $clock $count]
    if {$level eq $partition} {
        target insertion_$clock $high $::env(INSERTION_LIMIT)
        target skew_$clock $skew 40
    } else {
        unlimited insertion_${view}_min_$clock $low
        unlimited insertion_${view}_mean_$clock $mean
        unlimited insertion_${view}_max_$clock $high
        unlimited skew_${view}_$clock $skew
    }
}

# Hold every SRAM clock pin to the plan's clock-pin slew, at this corner
set macro_slews {}
foreach pin $pins {
    if {[sink_kind $pin] eq "srams"} {
        lappend macro_slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}
if {[llength $macro_slews]} {
    lassign [lindex [lsort -real -index 0 $macro_slews] end] slew worst
    puts [format "clock: %d SRAM clock pins, slowest slew %.1f ps at %s" [llength $macro_slews] $slew $worst]
    target sram_clock_slew $slew $::env(SRAM_SLEW_LIMIT)
}

# Hold the top's own registers to the partitions' registers, through the partitions' pins
if {$view eq "flat"} {
    dict for {clock kinds} $arrivals {
        if {![dict exists $kinds flops]} { continue }
        set own {}
        set inside {}
        dict for {name time} [dict get $kinds flops] {
            if {[regexp {^(u_carrier\d+)/} $name -> instance]} {
                lappend inside $time
                dict lappend instances $instance $time
            } else {
                lappend own $time
            }
        }
        if {![llength $inside] || ![llength $own]} { continue }
        foreach {instance times} [lsort -stride 2 -index 0 $instances] {
            lassign [stats $times] count low mean high
            puts [format "clock: %s %-14s %6d flops min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" \
                $clock $instance $count $low $mean $high [expr {$high - $low}]]
        }
        set own_mean [lindex [stats $own] 2]
        set inside_mean [lindex [stats $inside] 2]
        puts [format "clock: %s top's own flops mean %.1f ps, partitions' flops mean %.1f ps" $clock $own_mean $inside_mean]
        target balance_$clock [expr {abs($own_mean - $inside_mean)}] 30
        unset instances
    }
}

# Find the registers on port paths: of the partition's ports, or of the partitions' pins at the top
proc register_of {pin} {
    global clock_of
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_of $cell]} { return [dict get $clock_of $cell] }
    return {}
}
set skipped [concat $::env(CLOCK_PORTS) $::env(SCAN_ENABLE)]
if {$level eq $partition} {
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $skipped ? [continue] : $port}}]
    set capture [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set launch [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    set where "ports"
} elseif {$view eq "own"} {
    set block_inputs {}
    set block_outputs {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $partition"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[sta::is_clock $pin] || [get_property $pin lib_pin_name] in $::env(SCAN_ENABLE)} { continue }
            if {[get_property $pin direction] eq "input"} { lappend block_inputs $pin } else { lappend block_outputs $pin }
        }
    }
    set capture [find_timing_paths -through $block_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set launch [find_timing_paths -to $block_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    set where "partition pins"
} else {
    set capture {}
    set launch {}
}
if {[llength $capture] || [llength $launch]} {
    set port_registers [dict create]
    foreach path $capture {
        set register [register_of [get_property $path endpoint]]
        if {[llength $register]} { dict set port_registers [lindex $register 1] [lindex $register 0] }
    }
    foreach path $launch {
        set register [register_of [get_property $path startpoint]]
        if {[llength $register]} { dict set port_registers [lindex $register 1] [lindex $register 0] }
    }
    set worst [dict create]
    dict for {name clock} $port_registers {
        set kind [expr {[dict exists $arrivals $clock flops $name] ? "flops" : "srams"}]
        if {![dict exists $arrivals $clock $kind $name] || ![dict exists $means $clock]} { continue }
        set offset [expr {[dict get $arrivals $clock $kind $name] - [dict get $means $clock]}]
        if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
            dict set worst $clock [list $offset $name]
        }
        dict incr counted $clock
    }
    if {![dict size $worst]} { give_up "no register found on the paths of the $where" }
    dict for {clock entry} $worst {
        lassign $entry offset name
        puts [format "clock: %s %d registers on paths of the %s, farthest %+.1f ps from the flops' mean (%s)" \
            $clock [dict get $counted $clock] $where $offset $name]
        target port_registers_$clock [expr {abs($offset)}] 30
    }
} elseif {$view ne "flat"} {
    give_up "no path found at the $where"
}

puts "clock tree: $level $view, $failures targets missed"
exit [expr {$failures > 0}]
