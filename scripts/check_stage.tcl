# Stage checks on a placed level

source $::env(TECH_DIR)/tech.tcl
set level $::env(LEVEL)
set failures 0

proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

# views and checkpoint
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $tech(SLOW_LIBS) $tech(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
puts "check: $level at [file tail $::env(STAGE_DB)]"

# Record every object query of the constraints that finds nothing.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [original_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}

# constraints of the mode
read_sdc $::env(SDC_FILE)
foreach query $empty_queries {
    fail "constraint matches nothing: $query"
}
puts "check: [llength $empty_queries] queries of [file tail $::env(SDC_FILE)] found nothing"

# unconstrained endpoints
sta::with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set endpoints 0
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
        incr endpoints
        if {$endpoints <= 20} {
            puts "check: unconstrained $pin"
        }
    }
}
if {[regexp -nocase {unconstrained} $text] || $endpoints} {
    fail "$endpoints unconstrained endpoints"
} else {
    puts "check: no unconstrained endpoint"
}

# macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros"

# supply pins of every instance
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 20} {
                puts "check: open supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins are unconnected"
} else {
    puts "check: every supply pin is connected"
}

# netlist for the equivalence proof
if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
    write_verilog $::env(NETLIST_OUT)
    puts "check: wrote $::env(NETLIST_OUT)"
}

if {$failures} {
    puts "check: $level FAIL ($failures)"
    exit 1
}
puts "check: $level PASS"
exit 0
