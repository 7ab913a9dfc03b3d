# Delay ECO on the routed layout for partition inputs under their budget

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route.tcl
set ::clock_tree_built 1
load_stage 10_eco
set_propagated_clock [all_clocks]
keep_net_layers
set block [ord::get_db_block]

# Take out the filler and decap cells, placed again at the end, and hold every other placed
# cell, so that only the new buffers move in legalisation
set fill_masters [fill_cells]
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Partition inputs that the input budget check read under the plan's margin of 10 ps on
# top-route-24, in shift mode at FF: u_carrier1/scan_in[6] and scan_in[9] arrived 28.8 ps after
# their partition's mean early clock, against a budget of 20 ps. One hold buffer adds more than
# the 1.2 ps missing, and the shift paths keep over 200 ps of setup slack.
set ECO_DELAY_PINS {u_carrier1/scan_in[6] u_carrier1/scan_in[9]}

# Put one hold buffer in front of each listed pin. The buffer splits the pin's net, so the wires
# of both halves are removed and routed again.
global_route -start_incremental
set touched {}
# Stand each buffer 1.5 um outside the partition's edge nearest the pin, since the tool would put
# it on the pin, inside the partition, where legalisation finds no row.
proc outside_pin {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [split $pin /] instance terminal
    set inst [[ord::get_db_block] findInst $instance]
    set iterm [$inst findITerm $terminal]
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set edges [dict create \
        south [list [expr {$y - [$box yMin] / double($dbu)}] $x [expr {[$box yMin] / double($dbu) - 1.5}]] \
        north [list [expr {[$box yMax] / double($dbu) - $y}] $x [expr {[$box yMax] / double($dbu) + 1.5}]] \
        west [list [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - 1.5}] $y] \
        east [list [expr {[$box xMax] / double($dbu) - $x}] [expr {[$box xMax] / double($dbu) + 1.5}] $y]]
    set best {}
    dict for {edge place} $edges {
        if {$best eq {} || [lindex $place 0] < [lindex $best 0]} { set best $place }
    }
    return [lrange $best 1 2]
}

foreach pin $ECO_DELAY_PINS {
    set name [regsub -all {[^A-Za-z0-9]+} $pin _]
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell [lindex $tech(HOLD_BUFFERS) 0] \
        -location [outside_pin $pin] -buffer_name eco_delay_$name -net_name eco_delay_$name]
    foreach iterm [$buffer getITerms] {
        set split [$iterm getNet]
        if {$split ne "NULL" && [$split getSigType] eq "SIGNAL"} { lappend touched $split }
    }
    puts "eco: [$buffer getName] in front of $pin"
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
filler_placement [fill_cells]
global_connect
check_placement -verbose

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
detailed_route -output_drc [stage_path 10_1_eco_inputs].drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $ROUTE_THREADS_ITERATIONS -verbose 1
set handle [open [stage_path 10_1_eco_inputs].drc.rpt]
set markers [llength [lsearch -all [split [read $handle] "\n"] "violation type:*"]]
close $handle
puts "eco: $markers router markers left"

save_stage 10_1_eco_inputs
