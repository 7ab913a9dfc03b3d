# Scan stitch by location

source [file dirname [info script]]/common.tcl
load_stage 4_global_place

set block [ord::get_db_block]

# Follow a clock net back through buffers and gates to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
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

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [find_instances SDFH*] {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend domains $port $inst
}
foreach port [dict keys $domains] {
    if {![dict exists $SCAN_CHAINS $port]} {
        error "scan stitch: [llength [dict get $domains $port]] flops on clock '$port', which has no chains"
    }
}

# Centre of an instance
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pick up or make the net of a port
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    return $bterm
}

# Centre of a port's pin
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a flop's clock net comes straight from a port
proc free_clock {inst} {
    return [expr {[llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0}]
}

# Keep the flops of one clock gate together along a chain, in the order the chain first meets
# each gate. A link between two gated branches meets their skew with no logic in the way, and
# at the fast corner most such links needed hold buffers in shift.
proc group_by_clock {order} {
    set groups [dict create]
    foreach inst $order {
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [$net getName] $inst
    }
    return [concat {*}[dict values $groups]]
}

set chain_file [open $stage_dir/scan_chains.txt w]
foreach {port range} $SCAN_CHAINS {
    if {![dict exists $domains $port]} { continue }
    set flops [dict get $domains $port]
    lassign $range first_chain last_chain
    set chains [expr {$last_chain - $first_chain + 1}]
    set length [expr {int(ceil([llength $flops] / double($chains)))}]
    if {$length > $SCAN_MAX_LENGTH} {
        error "scan stitch: $port needs chains of $length flops, over $SCAN_MAX_LENGTH"
    }

    # Cut the domain into columns, one a chain, west to east
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set column [lrange $by_x [expr {$chain * [llength $by_x] / $chains}] \
            [expr {($chain + 1) * [llength $by_x] / $chains - 1}]]

        # Run out along the west half and back along the east half, so both ends sit on
        # the edge that holds the scan pins
        set half [expr {[llength $column] / 2}]
        if {$SCAN_PIN_EDGE eq "north"} {
            set out  [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
            set back [lsort -integer -increasing -index 2 [lrange $column $half end]]
        } else {
            set out  [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
            set back [lsort -integer -decreasing -index 2 [lrange $column $half end]]
        }
        lappend orders [group_by_clock [lmap entry [concat $out $back] {lindex $entry 0}]]
    }

    # Start and end each chain on the flops nearest its scan_in and scan_out pins, because
    # the end's output is timed as a port path in functional mode and the top's budget for the
    # scan input counts to the first flop. Only flops clocked straight from the port qualify
    # while there are any: a gated flop's clock comes later than the mean arrival that the port
    # budgets count from. Each such flop trades places with the chain's old first or last flop,
    # so lengths stay.
    set taken {}
    set free_clock_flops 0
    foreach inst $flops {
        if {[free_clock $inst]} {
            set free_clock_flops 1
            break
        }
    }
    foreach {end port_format} [list last $SCAN_PORTS_OUT first $SCAN_PORTS_IN] {
        for {set chain 0} {$chain < $chains} {incr chain} {
            lassign [pin_centre [port_net [format $port_format [expr {$first_chain + $chain}]]]] pin_x pin_y
            set best {}
            set best_distance {}
            for {set other 0} {$other < $chains} {incr other} {
                set position 0
                foreach inst [lindex $orders $other] {
                    if {[dict exists $taken $inst] || [string match $SCAN_SYNC_FIRST_STAGE [$inst getName]]
                        || ($free_clock_flops && ![free_clock $inst])} {
                        incr position
                        continue
                    }
                    lassign [centre $inst] x y
                    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best_distance $distance
                        set best [list $other $position $inst]
                    }
                    incr position
                }
            }
            if {$best eq ""} { error "scan stitch: no flop for the $end place of chain [expr {$first_chain + $chain}]" }
            lassign $best other position inst
            set order [lindex $orders $chain]
            set place [expr {$end eq "last" ? [llength $order] - 1 : 0}]
            set old [lindex $order $place]
            lset orders $chain $place $inst
            lset orders $other $position $old
            dict set taken $inst 1
        }
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [lindex $orders $chain]

        # Keep a synchroniser's first stage off the end of the chain
        set last [expr {[llength $order] - 1}]
        for {set i $last} {$i >= 0} {incr i -1} {
            if {![string match $SCAN_SYNC_FIRST_STAGE [[lindex $order $i] getName]]} { break }
        }
        if {$i < 0} { error "scan stitch: chain of $port holds only first stages" }
        if {$i != $last} {
            set keep [lindex $order $i]
            set order [concat [lreplace $order $i $i] [list $keep]]
        }

        # Wire scan_in through the flops to scan_out
        set index [expr {$first_chain + $chain}]
        set in_bterm [port_net [format $SCAN_PORTS_IN $index]]
        set net [$in_bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$in_bterm getName]]
            $in_bterm connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                $output connect $net
            }
        }
        set out_bterm [port_net [format $SCAN_PORTS_OUT $index]]
        set old [$out_bterm getNet]
        $out_bterm disconnect
        $out_bterm connect $net

        # Drop the tie that held the output low
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old
            }
        }
        puts "scan stitch: chain $index on $port, [llength $order] flops"
        puts $chain_file "$index $port [llength $order] [lmap inst $order {$inst getName}]"
    }
}
close $chain_file

save_stage 5_scan_stitch
