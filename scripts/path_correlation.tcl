# Worst setup paths of a level, on estimated or extracted wires

source $::env(TECH_DIR)/tech.tcl
set side $::env(SIDE)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

proc give_up {message} {
    puts "path correlation: $message"
    exit 1
}

foreach name {STAGE_DB SDC_FILE} {
    if {![file readable $::env($name)]} { give_up "can't read $::env($name)" }
}

# Read the slow corner, the hardened blocks and the stage's database
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
foreach lib [concat $tech(SLOW_LIBS) $tech(MACRO_LIBS) [split [string trim $::env(BLOCK_LIBS)]]] {
    if {$lib ne ""} { read_liberty $lib }
}
read_db $::env(STAGE_DB)
puts "path correlation: $side from $::env(STAGE_DB)"

# Give the wires their parasitics: global routes priced by the wire values, or the extraction
if {$side eq "estimate"} {
    set rc_tcl $::env(RC_TCL)
    if {![file readable $rc_tcl]} { give_up "can't read $rc_tcl" }
    source $rc_tcl
    estimate_parasitics -global_routing -spef_file $result_dir/estimate.spef
    puts "path correlation: wires estimated from the global routes with $rc_tcl"
} elseif {$side eq "extracted"} {
    if {![file readable $::env(SPEF)]} { give_up "can't read $::env(SPEF)" }
    read_spef $::env(SPEF)
    puts "path correlation: wires from $::env(SPEF)"

    # Stop where the file misses more nets than the idle outputs and tie cells
    sta::with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {(\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {(\d+) partially unannotated drivers} $text -> partial]} {
        give_up "no annotation report: $text"
    }
    set nets [llength [[ord::get_db_block] getNets]]
    puts "path correlation: $unannotated of $nets drivers without parasitics, $partial in part"
    if {$partial || $unannotated > 0.01 * $nets} { give_up "$::env(SPEF) does not cover the layout" }
} else {
    give_up "no side $side"
}

# Read the constraints on these wires, as sign-off does, so that the port budgets count from
# the mean clock arrival of the same parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "path correlation: worst setup slack %.1f ps" [sta::worst_slack -max]]

# Name a path's start by its launching register or input port, and its end by pin or port
proc from_option {name} {
    if {[llength [get_ports -quiet $name]]} { return [get_ports $name] }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return {} }
    return [get_cells -of_objects $pin]
}

proc to_option {name} {
    if {[llength [get_ports -quiet $name]]} { return [get_ports $name] }
    return [get_pins -quiet $name]
}

# Choose the pairs: the worst endpoints here, or the pairs that the estimate chose
set pairs {}
if {$side eq "estimate"} {
    set count $::env(PATH_COUNT)
    set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        set end [lindex $entry 1]
        lappend pairs [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    if {[llength $pairs] < $count} { give_up "only [llength $pairs] setup paths, not $count" }
} else {
    if {![file readable $::env(PAIRS)]} { give_up "can't read $::env(PAIRS)" }
    set handle [open $::env(PAIRS)]
    foreach line [split [string trim [read $handle]] "\n"] {
        lappend pairs [split $line "\t"]
    }
    close $handle
}

# Report each pair's worst path in full
set json [open $result_dir/$side.json w]
set pair_file [open $result_dir/$side.pairs.tsv w]
set scratch $result_dir/$side.one.json
puts $json "\["
set reported 0
set missing 0
foreach pair $pairs {
    lassign $pair start end
    puts $pair_file "$start\t$end"
    set from [from_option $start]
    set to [to_option $end]
    set text ""
    if {[llength $from] && [llength $to]} {
        report_checks -path_delay max -from $from -to $to -group_path_count 1 -format json \
            -fields {net cap slew input_pins} > $scratch
        set handle [open $scratch]
        set text [string trim [read $handle]]
        close $handle
    }
    if {![regexp {"checks": \[\s*(\{.*\})\s*\]\s*\}$} $text -> check]} {
        set check "{\"startpoint\": \"[string map {\\ \\\\ \" \\\"} $start]\", \"endpoint\": \"[string map {\\ \\\\ \" \\\"} $end]\", \"missing\": true}"
        incr missing
    }
    puts $json "[expr {$reported ? "," : ""}]$check"
    incr reported
}
puts $json "\]"
close $json
close $pair_file
file delete $scratch
puts "path correlation: $reported pairs reported into $result_dir/$side.json, $missing without a path"

# Measure the global routes of the nets on the paths, for the causes
if {$side eq "estimate"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    set handle [open $result_dir/$side.json]
    foreach {- name} [regexp -all -inline {"net": "((?:[^"\\]|\\.)*)"} [read $handle]] {
        dict set nets [string map {\\\\ \\ \\\" \"} $name] 1
    }
    close $handle
    set guides [open $result_dir/guides.tsv w]
    puts $guides [join [concat net $tech(ROUTING_LAYERS)] "\t"]
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        foreach layer $tech(ROUTING_LAYERS) { set length($layer) 0 }
        # A guide is one global cell wide across its run
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            set layer [[$guide getLayer] getName]
            set length($layer) [expr {$length($layer) + abs($width - $height)}]
        }
        puts $guides [join [concat [list $name] [lmap layer $tech(ROUTING_LAYERS) { format %.2f [expr {double($length($layer)) / $dbu}] }]] "\t"]
    }
    close $guides
    puts "path correlation: global routes of [dict size $nets] nets in $result_dir/guides.tsv"
}
