# Macro moved onto its neighbour

source $::env(TECH_DIR)/tech.tcl
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(GOOD_DEF)

# Move the second macro by name onto the first
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set west [lindex $macros 0]
set east [lindex $macros 1]
$east setPlacementStatus PLACED
$east setLocation {*}[$west getLocation]
$east setPlacementStatus FIRM
puts "bad input: [$east getName] moved onto [$west getName]"
write_def $::env(BAD_DEF)
