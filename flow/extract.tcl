# Extraction of a routed level

source $::env(TECH_DIR)/tech.tcl

# Read the kit and the routed layout
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(EXTRACT_DEF)

# Give the vias the kit's resistance, as sign-off does, whatever the estimates used
foreach {cut ohms} $tech(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# Extract with the first model of the kit's rules and write the parasitics
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $tech(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_DEF) into $::env(EXTRACT_SPEF)"
