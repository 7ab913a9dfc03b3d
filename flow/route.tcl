# Shared steps of the stages from the clock tree on

source [file dirname [info script]]/$level.route.cfg

# Leave the scan enable free, so that repair sees the shift paths as well as the functional ones
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::SCAN_ENABLE]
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

# Give signal nets whose pins lie more than LONG_WIRE_SPAN apart north to south a rule of double
# width and spacing. At the top such nets cross a partition, where no repeater can stand, and
# at the kit's minimum width and pitch their far ends broke the slew limit on OpenRCX's wires.
proc widen_long_nets {} {
    global LONG_WIRE_SPAN LONG_WIRE_LAYERS
    if {![info exists LONG_WIRE_SPAN]} { return }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    create_ndr -name long_wire -width [list $LONG_WIRE_LAYERS *2] -spacing [list $LONG_WIRE_LAYERS *2]
    set widened 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
        set low {}
        set high {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { set y [[[$iterm getInst] getBBox] yMin] }
            if {$low eq "" || $y < $low} { set low $y }
            if {$high eq "" || $y > $high} { set high $y }
        }
        foreach bterm [$net getBTerms] {
            set y [[$bterm getBBox] yMin]
            if {$low eq "" || $y < $low} { set low $y }
            if {$high eq "" || $y > $high} { set high $y }
        }
        if {$low eq "" || ($high - $low) < $LONG_WIRE_SPAN * $dbu} { continue }
        assign_ndr -ndr long_wire -net [$net getName]
        incr widened
    }
    puts "route: $widened nets over $LONG_WIRE_SPAN um north to south take double width and spacing"
}
