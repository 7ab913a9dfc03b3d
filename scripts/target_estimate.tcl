# Netlist and estimated parasitics of a placed level

set level $::env(LEVEL)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/../flow/$level.cfg

# Read the kit, the hardened blocks and the placed database
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
foreach lib [concat $tech(SLOW_LIBS) $tech(MACRO_LIBS) [split [string trim $::env(BLOCK_LIBS)]]] {
    if {$lib ne ""} { read_liberty $lib }
}
if {![file exists $::env(PLACED_DB)]} {
    puts "estimate: no placed database $::env(PLACED_DB)"
    exit 1
}
read_db $::env(PLACED_DB)
puts "estimate: $level from $::env(PLACED_DB)"

# Estimate the wires from the placement, as the placement stages do
source $::env(TECH_DIR)/rc.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $tech(CLOCK_MIN_ROUTING_LAYER)-$MAX_ROUTING_LAYER
file mkdir [file dirname $::env(SPEF_OUT)]
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
write_verilog $::env(NETLIST_OUT)
puts "estimate: wrote $::env(NETLIST_OUT) and $::env(SPEF_OUT)"
