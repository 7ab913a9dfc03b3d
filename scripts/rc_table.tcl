# Routed wires and extraction of a level

source $::env(TECH_DIR)/tech.tcl
set wires_out [expr {[info exists ::env(WIRES_OUT)] ? $::env(WIRES_OUT) : ""}]
set spef_out [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : ""}]

proc give_up {message} {
    puts "rc table: $message"
    exit 1
}

# Read the kit and the layout, a database where the router wrote one, else its DEF
set layout $::env(LAYOUT)
if {![file readable $layout]} { give_up "can't read $layout" }
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "rc table: [$block getName] from $layout"

# Find a via's cut layer, and the layer that a path takes after it
proc cut_layer {via} {
    return [[[$via getBottomLayer] getUpperLayer] getName]
}
proc other_layer {via layer} {
    set bottom [[$via getBottomLayer] getName]
    return [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
}

# Sum each signal and clock net's routed length per layer and its vias per cut layer.
# Patches are left out, because extraction drops them.
if {$wires_out ne ""} {
    set routing_layers $tech(ROUTING_LAYERS)
    set cut_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [regexp {^V[0-9]+$} [$layer getName]]} { lappend cut_layers [$layer getName] }
    }
    file mkdir [file dirname $wires_out]
    set out [open $wires_out w]
    puts $out [join [concat net kind $routing_layers $cut_layers] "\t"]
    set decoder [odb::dbWireDecoder]
    set counted 0
    set skipped 0
    foreach net [$block getNets] {
        set kind [$net getSigType]
        if {$kind ni {SIGNAL CLOCK}} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr skipped
            continue
        }
        foreach name [concat $routing_layers $cut_layers] { set sum($name) 0 }
        set layer ""
        set last {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch -- $opcode \
                $odb::dbWireDecoder_PATH - \
                $odb::dbWireDecoder_JUNCTION - \
                $odb::dbWireDecoder_SHORT - \
                $odb::dbWireDecoder_VWIRE {
                    set layer [[$decoder getLayer] getName]
                    set last {}
                } \
                $odb::dbWireDecoder_POINT - \
                $odb::dbWireDecoder_POINT_EXT {
                    set point [$decoder getPoint]
                    if {[llength $last]} {
                        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                        set sum($layer) [expr {$sum($layer) + $length}]
                    }
                    set last [lrange $point 0 1]
                } \
                $odb::dbWireDecoder_TECH_VIA {
                    set via [$decoder getTechVia]
                    incr sum([cut_layer $via])
                    set layer [other_layer $via $layer]
                } \
                $odb::dbWireDecoder_VIA {
                    set via [$decoder getVia]
                    incr sum([cut_layer $via])
                    set layer [other_layer $via $layer]
                }
        }
        set row [list [$net getName] [string tolower $kind]]
        foreach name $routing_layers { lappend row [format %.4f [expr {double($sum($name)) / $dbu}]] }
        foreach name $cut_layers { lappend row $sum($name) }
        puts $out [join $row "\t"]
        incr counted
    }
    close $out
    if {!$counted} { give_up "no routed net in $layout" }
    puts "rc table: $counted routed nets written to $wires_out, $skipped without wires"
}

# Extract as sign-off does: the kit's via resistances, whatever set_layer_rc left in the
# database, and the first model of the rules
if {$spef_out ne ""} {
    if {![info exists tech(CUT_RESISTANCE)]} { give_up "tech.tcl has no CUT_RESISTANCE" }
    foreach {cut ohms} $tech(CUT_RESISTANCE) {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $tech(RCX_RULES)
    file mkdir [file dirname $spef_out]
    write_spef $spef_out
    puts "rc table: extracted with $tech(RCX_RULES) into $spef_out"
}
