# Shared steps of the stages from the clock tree on

set route_dir [file dirname [info script]]
source $route_dir/$level.route.cfg

# Leave the scan enable free, so that repair sees the shift paths as well as the functional ones
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::SCAN_ENABLE]
}

# Options of hold repair that the tool layer gives, else none
proc hold_repair_options {} {
    set hold_options {}
    if {[info exists ::env(HOLD_REPAIR_HOOK)] && $::env(HOLD_REPAIR_HOOK) ne ""} {
        source $::env(HOLD_REPAIR_HOOK)
    }
    return $hold_options
}

# Repair hold with the technology's hold buffers alone. The other buffers are barred for the
# repair, since the LVT and SLVT ones give less delay for their area and leak more.
proc repair_hold {hold_margin setup_margin} {
    global tech
    set options [hold_repair_options]
    set barred {}
    foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
        if {[get_name $cell] ni $tech(HOLD_BUFFERS)} { lappend barred $cell }
    }
    set_dont_use $barred
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$options
    unset_dont_use $barred
    set_dont_use $tech(DONT_USE_CELLS)
}

# Filler and decap cells of every threshold voltage, because a row's fillers must match its neighbours
proc fill_cells {} {
    global tech
    set cells {}
    foreach cell $tech(FILL_CELLS) {
        foreach vt {R L SL} {
            lappend cells [regsub {_ASAP7_75t_R$} $cell _ASAP7_75t_$vt]
        }
    }
    return [lsort -unique $cells]
}

# List the signal nets whose pins lie more than LONG_WIRE_SPAN apart north to south. At the top
# such nets cross a partition, where no repeater can stand.
proc long_nets {} {
    global LONG_WIRE_SPAN
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
        set low {}
        set high {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] placed x y
            if {!$placed} { set y [[[$iterm getInst] getBBox] yMin] }
            if {$low eq "" || $y < $low} { set low $y }
            if {$high eq "" || $y > $high} { set high $y }
        }
        foreach bterm [$net getBTerms] {
            set y [[$bterm getBBox] yMin]
            if {$low eq "" || $y < $low} { set low $y }
            if {$high eq "" || $y > $high} { set high $y }
        }
        if {$low ne "" && ($high - $low) >= $LONG_WIRE_SPAN * $dbu} { lappend found [$net getName] }
    }
    return $found
}

# Give the long nets a rule of double spacing on the layers named. At the default spacing their
# far ends broke the slew limit on OpenRCX's wires (top-route-9); the width stays the kit's,
# since OpenRCX prices a wider wire like a narrow one.
proc space_long_nets {} {
    global LONG_WIRE_SPACED
    if {![info exists LONG_WIRE_SPACED]} { return }
    create_ndr -name long_wire -spacing [list $LONG_WIRE_SPACED *2]
    set nets [long_nets]
    foreach name $nets {
        assign_ndr -ndr long_wire -net $name
    }
    puts "route: [llength $nets] long nets take double spacing on $LONG_WIRE_SPACED"
}

# Collect the nets of each grid stream that a partition takes from the band: from the partition's
# pins back through the top's buffers to the port
proc stream_nets {} {
    global PARTITION_MASTER STREAM_PARTITIONS STREAM_PINS
    set nets {}
    foreach pattern $STREAM_PARTITIONS {
        foreach inst [find_instances $PARTITION_MASTER $pattern] {
            foreach iterm [$inst getITerms] {
                if {![string match $STREAM_PINS [[$iterm getMTerm] getName]]} { continue }
                set net [$iterm getNet]
                while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
                    lappend nets $net
                    set driver NULL
                    foreach candidate [$net getITerms] {
                        if {[$candidate isOutputSignal]} { set driver $candidate }
                    }
                    if {$driver eq "NULL"} { break }
                    set cell [$driver getInst]
                    if {![string match BUF* [[$cell getMaster] getName]]} { break }
                    set net NULL
                    foreach input [$cell getITerms] {
                        if {[$input isInputSignal]} { set net [$input getNet] }
                    }
                }
            }
        }
    }
    return [lmap net $nets { $net getName }]
}

# Setup at SS, the least hold over SS, TT and FF and the broken slew and capacitance limits of an
# extracted layout, each corner timed in a session of its own as sign-off times it, side by side
proc judge_corners {def spef} {
    set ::env(JUDGE_DEF) $def
    set ::env(JUDGE_SPEF) $spef
    foreach corner {SLOW TYPICAL FAST} {
        set ::env(JUDGE_CORNER) $corner
        set sessions($corner) [open "|$::env(EXTRACT_RUN) $::route_dir/judge.tcl 2>@ stderr" r]
    }
    set setup ""
    set hold ""
    set limits 0
    foreach corner {SLOW TYPICAL FAST} {
        set output [read $sessions($corner)]
        if {[catch {close $sessions($corner)} message]} { error "timing session at $corner: $message" }
        if {![regexp {judge: (\w+) setup (-?[\d.]+) ps, hold (-?[\d.]+) ps, (\d+) slew and (\d+) capacitance} \
                $output -> suffix corner_setup corner_hold slews loads]} {
            error "no timing from the session at $corner: [string range $output end-300 end]"
        }
        puts "judge: $suffix setup $corner_setup ps, hold $corner_hold ps, $slews slew and $loads capacitance limits broken"
        if {$corner eq "SLOW"} { set setup $corner_setup }
        if {$hold eq "" || $corner_hold < $hold} { set hold $corner_hold }
        incr limits [expr {$slews + $loads}]
        dict set ::judged $suffix [list $corner_setup $corner_hold]
    }
    return [list $setup $hold $limits]
}

# Route the clock nets into the partitions' clock pins at the default spacing. The tree gives its
# upper levels double spacing, and beside a partition's clock pin, where the partition leaves two
# vertical tracks, such a net took three.
proc plain_partition_clock_nets {} {
    global PARTITION_MASTER
    if {![info exists PARTITION_MASTER]} { return }
    set cleared 0
    foreach inst [find_instances $PARTITION_MASTER] {
        set net [[$inst findITerm clk] getNet]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "route: $cleared clock nets into the partitions at the default spacing"
}

# Keep the band's grid streams and the long north-south nets on the layers that the level gives
# them, in every stage that routes, since the ranges live in the session and not in the database
proc keep_net_layers {} {
    global STREAM_LAYERS LONG_WIRE_ROUTING LONG_WIRE_SPAN
    if {![info exists ::env(NET_LAYERS_HOOK)] || $::env(NET_LAYERS_HOOK) eq ""} { return }
    set groups {}
    if {[info exists STREAM_LAYERS]} {
        lappend groups stream $STREAM_LAYERS [stream_nets]
    }
    if {[info exists LONG_WIRE_ROUTING]} {
        lappend groups long $LONG_WIRE_ROUTING [long_nets]
    }
    foreach {kind layer_range layer_nets} $groups {
        source $::env(NET_LAYERS_HOOK)
        puts "route: [llength $layer_nets] $kind nets kept to $layer_range"
    }
}
