# Hold buffers by endpoint

set stage_db $::env(HOLD_DB)
set stage [file rootname [file tail $stage_db]]
set result_dir $::env(HOLD_DIR)
puts "hold: $::env(LEVEL) at $stage"

# Stop on a stage that can't be read before any set-up, so that nothing is written for it
proc give_up {message} {
    puts "hold: FAIL $message"
    exit 1
}
if {![file readable $stage_db]} { give_up "missing $stage_db" }
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} { give_up "missing $spef" }

# Load the stage with the corners its own script times
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/route.tcl
set layout_corners [expr {$stage eq "final" ? {SLOW TYPICAL FAST} : {SLOW FAST}}]
set ::clock_tree_built [expr {$stage eq "final" || [scan $stage %d] >= 7}]
read_views
read_db $stage_db
read_constraints
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Time the shift paths as repair does, with the scan enable free
free_scan_enable

# Take extracted wires where the stage has them, else estimate them from placement
if {$spef ne ""} {
    read_spef $spef
    puts "hold: parasitics from [file tail $spef]"
} else {
    estimate_parasitics -placement
    puts "hold: parasitics estimated from placement"
}
puts [format "hold: worst hold slack %.1f ps" [sta::worst_slack -min]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

# Count the cells and the core utilization as the floorplan sizes it
set counts [dict create all 0 macros 0 taps 0 fill 0 logic 0]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts all
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr counts fill
        continue
    }
    set used [expr {$used + [area $master]}]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
    } else {
        dict incr counts logic
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "hold: %d cells (%d logic, %d macros, %d taps, %d fill and decap)" [dict get $counts all] \
    [dict get $counts logic] [dict get $counts macros] [dict get $counts taps] [dict get $counts fill]]
puts [format "hold: core %.1f um2, utilization %.1f%%" $core_area [expr {100.0 * $used / $core_area}]]

# Sort masters into endpoints (macros and sequential cells) and logic to walk through
set master_kind [dict create]
proc master_kind {master} {
    global master_kind
    set name [$master getName]
    if {![dict exists $master_kind $name]} {
        if {[$master isBlock]} {
            set kind macro
        } else {
            set cells [get_lib_cells -quiet */$name]
            if {![llength $cells]} {
                set kind none
            } elseif {[get_property [lindex $cells 0] is_sequential]} {
                set kind sequential
            } elseif {[get_property [lindex $cells 0] is_buffer]} {
                set kind buffer
            } else {
                set kind logic
            }
        }
        dict set master_kind $name $kind
    }
    return [dict get $master_kind $name]
}

# Find the hold buffers: named by repair and a buffer on a data path
set buffers {}
set named 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} { continue }
    incr named
    if {[master_kind [$inst getMaster]] ne "buffer"} { continue }
    set input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    if {[sta::is_clock $input]} { continue }
    lappend buffers $inst
}
puts "hold: $named instances named hold*, [llength $buffers] of them buffers on data paths"
if {![llength $buffers]} { give_up "no hold buffers in $stage" }

# Walk forward from a buffer to the register, macro and port pins that it feeds.
# The walk stops after a few thousand cells, because a buffer ahead of wide logic would
# otherwise cost more than the whole classification.
set walk_limit 2000
proc fed_endpoints {start} {
    global walk_limit
    set queue [list $start]
    set seen [dict create $start 1]
    set found {}
    while {[llength $queue] && [dict size $seen] <= $walk_limit} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            foreach bterm [$net getBTerms] {
                lappend found [list port [$bterm getName]]
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} { continue }
                set next [$load getInst]
                set kind [master_kind [$next getMaster]]
                if {$kind in {macro sequential none}} {
                    lappend found [list pin [$next getName]/[[$load getMTerm] getName]]
                } elseif {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return [list [lsort -unique $found] [llength $queue]]
}

# Name the kind of an endpoint pin; a D pin counts as flop to flop only from a flop
proc endpoint_kind {type name {start ""}} {
    if {$type eq "port"} { return {d port} }
    set inst [file dirname $name]
    set pin [file tail $name]
    set master [get_property [get_cells $inst] ref_name]
    if {[string match fakeram* $master]} { return [list a "$master [regsub {\[[0-9]+\]$} $pin {}]"] }
    if {$pin eq "SI"} { return {b scan} }
    if {$pin eq "D"} {
        switch $start {
            port    { return {e "D from input port"} }
            macro   { return {e "D from SRAM"} }
            default { return {c flop} }
        }
    }
    return [list e "[regsub {_ASAP7_75t_.*} $master {}]/$pin"]
}

# Find the clock arrival at a register's clock pin, early at the corner that times hold
proc clock_arrival {inst_name} {
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            set arrival [get_property $pin arrival_min_rise]
            if {[string is double -strict $arrival]} { return $arrival }
        }
    }
    return ""
}

# Classify each buffer by the endpoint of the worst hold path through it, or by the pins
# that it feeds where no timed path runs through it
puts "hold: walking [llength $buffers] buffers forward"
set rows {}
set mixed 0
set cut_short 0
foreach inst $buffers {
    set name [$inst getName]
    lassign [fed_endpoints $inst] fed left
    if {$left} { incr cut_short }
    set fed_classes {}
    foreach endpoint $fed {
        lappend fed_classes [lindex [endpoint_kind {*}$endpoint] 0]
    }
    set fed_classes [lsort -unique $fed_classes]
    if {[llength $fed_classes] > 1} { incr mixed }

    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set end [lindex [lsort -command {apply {{x y} {expr {[$x slack] < [$y slack] ? -1 : 1}}}} $ends] 0]
    set start_kind ""
    set launch ""
    set capture ""
    set capture_check ""
    set crpr ""
    set slack ""
    set start_name "-"
    if {$end ne ""} {
        set end_pin [$end pin]
        set slack [sta::time_sta_ui [$end slack]]
        set start_pin [[$end startpoint] pin]
        set start_name [get_full_name $start_pin]
        if {[sta::Pin_is_top_level_port $start_pin]} {
            set start_kind port
            set launch [sta::time_sta_ui [[[$end path] start_path] arrival]]
        } else {
            set start_inst [get_full_name [get_cells -of_objects $start_pin]]
            set start_master [get_property [get_cells $start_inst] ref_name]
            set start_kind [expr {[string match fakeram* $start_master] ? "macro" : "flop"}]
            set launch [clock_arrival $start_inst]
        }
        if {[sta::Pin_is_top_level_port $end_pin]} {
            set endpoint [list port [get_full_name $end_pin]]
        } else {
            set endpoint [list pin [get_full_name $end_pin]]
            set capture [clock_arrival [get_full_name [get_cells -of_objects $end_pin]]]
            set capture_check [sta::time_sta_ui [[$end target_clk_path] arrival]]
            set crpr [sta::time_sta_ui [$end check_crpr]]
        }
    } elseif {[llength $fed]} {
        set endpoint [lindex $fed 0]
    } else {
        set endpoint {none -}
    }
    if {[lindex $endpoint 0] eq "none"} {
        set kind {e "no endpoint"}
    } else {
        set kind [endpoint_kind {*}$endpoint $start_kind]
    }
    lappend rows [list $name [[$inst getMaster] getName] [area [$inst getMaster]] {*}$kind \
        [lindex $endpoint 1] $start_name $slack $launch $capture $capture_check $crpr [llength $fed] \
        [join $fed_classes ""]]
}
puts "hold: $mixed buffers feed endpoints of more than one class, $cut_short walks stopped at $walk_limit cells"

# Write one line for each buffer
file mkdir $result_dir
set table_file $result_dir/$::env(LEVEL)_$stage.tsv
set table [open $table_file w]
puts $table [join {buffer master area_um2 class kind endpoint startpoint slack_ps launch_ps capture_ps \
    capture_check_ps crpr_ps fed fed_classes} \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table
puts "hold: one line a buffer in $table_file"

# Count the pins of each endpoint kind in the whole design
set design_pins [dict create a 0 b 0 c 0 d 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [master_kind $master] {
        macro {
            if {![string match fakeram* [$master getName]]} { continue }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { dict incr design_pins a }
            }
        }
        sequential {
            if {[$inst findITerm SI] ne "NULL"} { dict incr design_pins b }
            if {[$inst findITerm D] ne "NULL"} { dict incr design_pins c }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { dict incr design_pins d }
}

# Sum each class
set titles {a "SRAM macro inputs" b "scan data inputs (SI)" c "flop to flop D pins" d "output ports" e other}
set total_area 0.0
foreach row $rows {
    set total_area [expr {$total_area + [lindex $row 2]}]
}
puts [format "hold: %-26s %8s %9s %9s %9s %7s" class buffers endpoints in_design area_um2 util_pt]
foreach {class title} $titles {
    set members [lsearch -all -inline -index 3 $rows $class]
    set class_area 0.0
    set endpoints {}
    foreach row $members {
        set class_area [expr {$class_area + [lindex $row 2]}]
        lappend endpoints [lindex $row 5]
    }
    set pins [expr {[dict exists $design_pins $class] ? [dict get $design_pins $class] : "-"}]
    puts [format "hold: %-26s %8d %9d %9s %9.1f %7.2f" "($class) $title" [llength $members] \
        [llength [lsort -unique $endpoints]] $pins $class_area [expr {100.0 * $class_area / $core_area}]]
}
puts [format "hold: %-26s %8d %9d %9s %9.1f %7.2f" total [llength $rows] \
    [llength [lsort -unique [lmap row $rows {lindex $row 5}]]] - $total_area [expr {100.0 * $total_area / $core_area}]]
puts [format "hold: hold buffers are %.1f%% of the logic cells" \
    [expr {100.0 * [llength $rows] / [dict get $counts logic]}]]

# Break the SRAM and other classes down by pin, and paths from ports by port
foreach class {a e} {
    set kinds [dict create]
    foreach row [lsearch -all -inline -index 3 $rows $class] {
        lassign [lrange $row 4 6] kind - start
        if {$kind eq "D from input port"} {
            set kind "D from [regsub {\[[0-9]+\]$} $start {}]"
        }
        dict incr kinds $kind
    }
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
        puts [format "hold:   (%s) %-34s %6d" $class $kind $count]
    }
}

# Find the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Name the clock gate above a register, or the clock port where there is none
proc clock_gate {inst} {
    if {$inst eq "NULL"} { return "" }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { set clock [$inst findITerm clk] }
    if {$clock eq "NULL"} { return "" }
    set net [$clock getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { break }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [string map {\\ {}} [$driver getName]] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { break }
        set net [$input getNet]
    }
    return ""
}

# Compare launch and capture clock arrivals by class, and the other class by kind. Both
# arrivals are early ones; the hold check takes the capture clock late, with the derates,
# and gives back the pessimism of the common clock path. From a port the launch is the
# data's arrival there, which the constraints count from the mean clock arrival.
set groups [dict create]
foreach row $rows {
    lassign [lrange $row 3 4] class kind
    lassign [lrange $row 8 11] launch capture capture_check crpr
    if {$launch eq "" || $capture eq ""} { continue }
    set group [expr {$class eq "e" ? "(e) $kind" : "($class) [dict get $titles $class]"}]
    set launch_gate [clock_gate [$block findInst [file dirname [lindex $row 6]]]]
    set capture_gate [clock_gate [$block findInst [file dirname [lindex $row 5]]]]
    set across [expr {$launch_gate eq "" ? "" : $launch_gate ne $capture_gate}]
    dict lappend groups $group [list [expr {$capture - $launch}] [expr {$capture_check - $capture}] $crpr $across]
}

puts [format "hold: %-34s %6s %9s %9s %9s %9s %9s %7s" "skew by class (ps)" \
    paths skew median derate crpr in_check across%]
foreach group [lsort [dict keys $groups]] {
    set paths [dict get $groups $group]
    set skews [lsort -real [lmap path $paths {lindex $path 0}]]
    set derates [lmap path $paths {lindex $path 1}]
    set crprs [lmap path $paths {lindex $path 2}]
    set checks [lmap path $paths {tcl::mathop::+ {*}[lrange $path 0 2]}]
    set gated [lmap path $paths { if {[lindex $path 3] ne ""} { lindex $path 3 } else { continue } }]
    set across [expr {[llength $gated] ? [format %.1f [expr {100.0 * [mean $gated]}]] : "-"}]
    puts [format "hold: %-34s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %7s" $group [llength $paths] [mean $skews] \
        [lindex $skews [expr {[llength $skews] / 2}]] [mean $derates] [mean $crprs] [mean $checks] $across]
}

# Follow each scan link back through buffers to the flop that shifts into it, and count the
# links that cross from one clock gate's tree to another's
set links [dict create same 0 same_buffered 0 across 0 across_buffered 0]
set untraced 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [master_kind [$inst getMaster]] ne "sequential"} { continue }
    set net [$scan_in getNet]
    set buffered 0
    set launch NULL
    while {$net ne "NULL" && $launch eq "NULL"} {
        if {[llength [$net getBTerms]]} { break }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { break }
        if {[master_kind [$driver getMaster]] eq "buffer"} {
            if {[regexp {^hold[0-9]+$} [$driver getName]]} { set buffered 1 }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        } elseif {[master_kind [$driver getMaster]] eq "sequential"} {
            set launch $driver
        } else {
            break
        }
    }
    if {$launch eq "NULL"} {
        incr untraced
        continue
    }
    set link [expr {[clock_gate $launch] eq [clock_gate $inst] ? "same" : "across"}]
    dict incr links $link
    if {$buffered} { dict incr links ${link}_buffered }
}
foreach link {across same} {
    set count [dict get $links $link]
    set buffered [dict get $links ${link}_buffered]
    puts [format "hold: scan links %-28s %6d, %6d of them with hold buffers (%.1f%%)" \
        [expr {$link eq "same" ? "under one clock gate" : "across clock gates"}] $count $buffered \
        [expr {$count ? 100.0 * $buffered / $count : 0.0}]]
}
puts "hold: $untraced scan inputs lead to a port or through logic, not counted as links"

# Print a sample spread evenly over the SRAM and flop-to-flop classes
set sample_size 8
foreach class {a c} {
    set members [lsearch -all -inline -index 3 $rows $class]
    set members [lmap row $members {
        if {[lindex $row 8] eq "" || [lindex $row 9] eq ""} { continue } else { set row }
    }]
    if {![llength $members]} { continue }
    set step [expr {max(1, [llength $members] / $sample_size)}]
    for {set index 0} {$index < [llength $members] && $index < $step * $sample_size} {incr index $step} {
        lassign [lindex $members $index] name - - - - endpoint start slack launch capture capture_check crpr
        set launch_gate [clock_gate [$block findInst [file dirname $start]]]
        set capture_gate [clock_gate [$block findInst [file dirname $endpoint]]]
        puts [format "hold: sample (%s) %s to %s from %s" $class $name $endpoint $start]
        puts [format "hold:   launch %.1f capture %.1f skew %+.1f, in the check capture %.1f crpr %.1f skew %+.1f ps" \
            $launch $capture [expr {$capture - $launch}] $capture_check $crpr [expr {$capture_check + $crpr - $launch}]]
        puts [format "hold:   slack %.1f ps, gates %s to %s" $slack $launch_gate $capture_gate]
    }
}
puts "hold: $::env(LEVEL) at $stage classified"
exit 0
