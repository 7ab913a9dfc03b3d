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
