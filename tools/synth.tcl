# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries: slow corner, LVT and SLVT logic, RVT flops and clock buffers
foreach lib [concat $::env(SLOW_LIBS) $::env(SYNTH_BLOCK_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# wires
read_lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(SYNTH_BLOCK_LEFS)]
flow_source $::env(RC_TCL)

# Keep every register under its RTL name and polarity, because the sign-off RTL check
# and the equivalence checker pair registers by name.
set_thread_count $::env(SYNTH_THREADS)
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# A count by unit keeps each module, optimised across the borders, and is for reports only.
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]
if {$keep_hierarchy} {
    set_keep_hierarchy -all -across
}

# sources
set read_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

# constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the depth of the tree
# cancels. A latency of zero tells synthesis the same.
set_clock_latency 0 [all_clocks]

# Keep the clock gates that the RTL places, also those that are always enabled.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Price SLVT cells so that they stay on late paths, well under the 28% share.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt

# netlist and register record
if {$keep_hierarchy} {
    write_netlist -flat -paths $out/synth.v
} else {
    write_netlist $out/synth.v
}
write_register_record -flat $out/registers.tsv
