# Earliest arrival at the partition's inputs

source [file dirname [info script]]/target_design.tcl
set partition $::env(PARTITION_MASTER)
set instances [words INSTANCES]
set margin $::env(BUDGET_MARGIN)
puts "input budget: $partition inputs in $::env(DESIGN_TOP) at $::env(CORNER), margin $margin ps"

load_design
load_parasitics
load_constraints
set_propagated_clock [all_clocks]

# Read each group's minimum input delay from the partition's constraints, which name every
# group of inputs by a variable and give its budget on one line
set groups {}
set budgets [dict create]
set sdc [open $::env(PARTITION_SDC)]
foreach line [split [read $sdc] "\n"] {
    if {[regexp {^set (\w+)_inputs \[get_ports \{([^\}]+)\}\]} $line -> group patterns]} {
        dict set groups $group $patterns
    } elseif {[regexp {^set_input_delay \{\*\}\$clk_edge -min (\S+) \$(\w+)_inputs$} $line -> delay group]} {
        dict set budgets $group $delay
    }
}
close $sdc
if {![dict size $groups]} { give_up "no input group in $::env(PARTITION_SDC)" }
foreach group [dict keys $groups] {
    if {![dict exists $budgets $group]} { give_up "no minimum input delay for $group in $::env(PARTITION_SDC)" }
}

# Take the early rising-edge clock arrival at a register, or the earliest data arrival at a
# pin. A minimum input delay counts from the early arrival at the partition's reference pin.
proc clock_arrival {pin} {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return $early
}
proc data_arrival {pin} {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    set earliest ""
    foreach {match early late} [regexp -all -inline {\(clk [\^v]\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
    }
    return $earliest
}

# Measure each instance against the mean clock arrival at its own registers, which the
# partition's budgets count from
set failures 0
set worst [dict create]
foreach instance $instances {
    set times {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $instance/* $name]} { continue }
        if {[string match */fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
        set time [clock_arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { give_up "no register of $instance has a clock arrival" }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts [format "input budget: %s mean early clock arrival %.1f ps over %d registers" $instance $mean [llength $times]]

    dict for {group patterns} $groups {
        set earliest ""
        set port_seen ""
        foreach pattern $patterns {
            foreach hier [get_pins -quiet $instance/$pattern] {
                if {[get_property $hier direction] ne "input"} { continue }
                set net [get_nets -quiet [get_full_name $hier]]
                if {$net eq ""} { continue }
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    if {![string match $instance/*/* [get_full_name $load]]} { continue }
                    set time [data_arrival $load]
                    if {$time eq ""} { continue }
                    if {$earliest eq "" || $time < $earliest} {
                        set earliest $time
                        set port_seen [get_full_name $hier]
                    }
                }
            }
        }
        if {$earliest eq ""} { give_up "no arrival at the $group inputs of $instance" }
        set relative [expr {$earliest - $mean}]
        if {![dict exists $worst $group] || $relative < [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $relative $port_seen]
        }
    }
}

# Hold each group's budget to its earliest arrival less the plan's margin
foreach group [dict keys $groups] {
    lassign [dict get $worst $group] relative port
    set budget [dict get $budgets $group]
    set left [expr {$relative - $budget}]
    set verdict [expr {$left < 0 ? "FAIL" : ($left < $margin ? "FAIL, under the margin" : "PASS")}]
    if {$left < $margin} { incr failures }
    puts [format "input budget: %-8s earliest %6.1f ps at %s, budget %s ps, %.1f ps left, %s" \
        $group $relative $port $budget $left $verdict]
}
if {$failures} {
    puts "input budget: $failures groups keep less than the margin of $margin ps"
    exit 1
}
puts "input budget: every group keeps the margin of $margin ps"
