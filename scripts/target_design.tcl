# Netlists, views and parasitics of one timing session

source $::env(TECH_DIR)/tech.tcl
set corner_libs {SS SLOW_LIBS FF FAST_LIBS TT TYPICAL_LIBS}

# Stop on anything the session can't read
proc give_up {message} {
    puts "design: $message"
    exit 1
}

proc words {name} {
    if {![info exists ::env($name)]} { return {} }
    return [regexp -all -inline {\S+} $::env($name)]
}

proc need_file {path} {
    if {![file readable $path]} { give_up "can't read $path" }
}

# Read one corner of the kit and the named netlists, then link the top
proc load_design {} {
    global tech corner_libs
    set corner $::env(CORNER)
    if {![dict exists $corner_libs $corner]} { give_up "no corner $corner" }
    foreach file [concat [words NETLISTS] [words BLOCK_LEFS] [words BLOCK_LIBS] $::env(SDC_FILE)] {
        need_file $file
    }
    foreach entry [words SPEFS] {
        need_file [lindex [split $entry =] end]
    }

    read_lef $tech(TECH_LEF)
    foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [words BLOCK_LEFS]] {
        read_lef $lef
    }
    foreach lib [concat $tech([dict get $corner_libs $corner]) $tech(MACRO_LIBS) [words BLOCK_LIBS]] {
        read_liberty $lib
    }
    foreach netlist [words NETLISTS] {
        read_verilog $netlist
    }
    if {[catch {link_design -hier $::env(DESIGN_TOP)} error]} { give_up "link failed: $error" }
    puts "design: $::env(DESIGN_TOP) linked from [llength [words NETLISTS]] netlists at $corner"
}

# Read the level's SPEF and each block's on its instance path, and hold every net to it
proc load_parasitics {} {
    set entries [words SPEFS]
    if {![llength $entries]} { give_up "no parasitics named" }
    foreach entry $entries {
        set parts [split $entry =]
        if {[llength $parts] == 2} {
            lassign $parts path file
            read_spef -path $path $file
            puts "design: parasitics of $path from $file"
        } else {
            read_spef $entry
            puts "design: parasitics from $entry"
        }
    }

    # Count drivers without parasitics; an output that drives nothing, or a tie cell, needs none
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp -nocase {(\d+) unannotated drivers} $text -> listed]
        || ![regexp -nocase {(\d+) partially unannotated drivers} $text -> partial]} {
        give_up "no annotation report: $text"
    }
    set missing {}
    set idle 0
    set ties 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} { continue }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            incr idle
        } elseif {[llength $cell] && ![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
            incr ties
        } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
            incr idle
        } else {
            lappend missing $name
        }
    }
    puts "design: $listed drivers without parasitics and $partial with part, $idle drive nothing and $ties are tie cells"
    if {[llength $missing]} { give_up "[llength $missing] drivers lack parasitics: [lrange $missing 0 4]" }
    puts "design: parasitics $::env(PARASITICS)"
}

# Read the mode's constraints; the tree counts as built only where the level has one
proc load_constraints {} {
    set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
    read_sdc $::env(SDC_FILE)
    puts "design: constraints [file tail $::env(SDC_FILE)], clock tree [expr {$::clock_tree_built ? {built} : {not built}}]"
}
