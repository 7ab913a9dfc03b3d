# Clock tree and timing repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route.tcl
set layout_corners {SLOW FAST}
load_stage 6_detail_place
free_scan_enable

# Buffer every port, the scan enable too, so that no register or macro pin meets the outside
buffer_ports -inputs -outputs
detailed_placement

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Estimate clock wires on M5, where the tree is routed, rather than at the kit's mean
set_wire_rc -clock -layer M5

# Build the tree. The tool layer turns the skew and slew settings into the builder's own
# limits; the skew limit keeps the registers on port paths near the mean arrival that the port
# budgets count from.
set cts_limits {}
if {[info exists ::env(CTS_LIMITS_HOOK)] && $::env(CTS_LIMITS_HOOK) ne ""} {
    source $::env(CTS_LIMITS_HOOK)
}
# A level may set the largest span of a register cluster under one leaf buffer
if {[info exists CTS_CLUSTER_DIAMETER]} {
    lappend cts_limits -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
}
clock_tree_synthesis -root_buf $tech(CLOCK_ROOT_BUFFER) -buf_list $tech(CLOCK_BUFFERS) {*}$cts_limits
set_propagated_clock [all_clocks]

# Time the blocks' clock pins by the tree from here on, not by the latency placement gave them
if {[info exists PARTITION_MASTER]} {
    foreach inst [find_instances $PARTITION_MASTER] {
        unset_clock_latency [get_pins [$inst getName]/clk]
    }
}

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Lift each SRAM's clock gate up the tree while that brings its macro nearer the flops' mean.
# The builder hangs a gate that clocks one macro from a leaf, so the macro came a gate delay,
# about 60 ps at SS, after the flops.
proc slow_arrival {pin} {
    set scene [lindex [sta::scenes] 0]
    sta::with_output_to_variable text { report_arrival -scene [$scene name] -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]]} { return NULL }
        return [[[$iterm getInst] findITerm A] getNet]
    }
    return NULL
}
proc gate_above {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return NULL }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { return NULL }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}
set flop_mean [mean_clock_arrival clk [[lindex [sta::scenes] 0] name]]
foreach macro [find_instances fakeram*] {
    set pin [get_pins [[$macro findITerm clk] getName /]]
    set inst [gate_above [[$macro findITerm clk] getNet]]
    if {$inst eq "NULL"} { error "cts: no clock gate above [$macro getName]" }
    set offset [expr {[slow_arrival $pin] - $flop_mean}]
    set lifts 0
    while {$lifts < 3} {
        set clock_pin [$inst findITerm CLK]
        set here [$clock_pin getNet]
        set above [driver_input $here]
        if {$above eq "NULL"} { break }
        $clock_pin disconnect
        $clock_pin connect $above
        estimate_parasitics -placement
        set lifted [expr {[slow_arrival $pin] - $flop_mean}]
        if {abs($lifted) >= abs($offset)} {
            $clock_pin disconnect
            $clock_pin connect $here
            estimate_parasitics -placement
            break
        }
        set offset $lifted
        incr lifts
    }
    puts [format "cts: %s lifted %d levels, macro %+.1f ps from the flops' mean of %.1f ps" \
        [$inst getName] $lifts $offset $flop_mean]
}

# Regroup each scan chain by leaf clock net, keeping its first and last flops in place. A link
# between two leaves meets their skew and the derate of their own branches with no logic in the
# way, and such links took most of the scan hold buffers, while two flops under one leaf share
# all of their clock path but its last wire. Each flop keeps the net that carried its data to the
# next scan input, so the inverters and buffers that repair put on the links stay with it.
proc scan_successor {net} {
    set frontier [list $net]
    set found {}
    while {[llength $frontier]} {
        set next {}
        foreach hop $frontier {
            foreach iterm [$hop getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set master [[[$iterm getInst] getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                } elseif {[string match BUF* $master] || [string match INV* $master]} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] > 1} { error "cts: [$net getName] reaches [llength $found] scan inputs" }
    return [lindex $found 0]
}

proc regroup_scan_chains {} {
    global SCAN_CHAINS SCAN_PORTS_IN
    set block [ord::get_db_block]
    set rewired 0
    foreach {port range} $SCAN_CHAINS {
        lassign $range first_chain last_chain
        for {set index $first_chain} {$index <= $last_chain} {incr index} {
            set in_bterm [$block findBTerm [format $SCAN_PORTS_IN $index]]
            if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
                error "cts: no net on [format $SCAN_PORTS_IN $index]"
            }

            # Trace the chain from its scan input, with the net that feeds each scan input
            set order {}
            set link [dict create]
            set net [$in_bterm getNet]
            while {1} {
                set si [scan_successor $net]
                if {$si eq ""} { break }
                set inst [$si getInst]
                if {[llength $order]} { dict set link [lindex $order end] [$si getNet] }
                lappend order $inst
                if {[llength $order] > 100000} { error "cts: chain $index loops" }
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} { error "cts: [$inst getName] has no QN net" }
            }
            if {[llength $order] < 3} { error "cts: chain $index traced to [llength $order] flops" }

            # Group the flops before the last by leaf net, in the order the chain meets each leaf
            set groups [dict create]
            foreach inst [lrange $order 0 end-1] {
                dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
            }
            set regrouped [concat {*}[dict values $groups] [list [lindex $order end]]]

            # Feed each scan input from the link net of the flop now before it
            for {set i 1} {$i < [llength $regrouped]} {incr i} {
                set si [[lindex $regrouped $i] findITerm SI]
                set target [dict get $link [lindex $regrouped [expr {$i - 1}]]]
                if {[$si getNet] ne $target} {
                    $si disconnect
                    $si connect $target
                    incr rewired
                }
            }
            puts [format "cts: scan chain %d, %d flops under %d leaves" $index [llength $order] [dict size $groups]]
        }
    }
    puts "cts: scan chains regrouped, $rewired links rewired"
}
regroup_scan_chains
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 > [stage_path 7_cts].latency.rpt

# Legalise the tree's cells, then repair setup and hold at both corners
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_hold $HOLD_MARGIN 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "cts: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_design_area
save_stage 7_cts
