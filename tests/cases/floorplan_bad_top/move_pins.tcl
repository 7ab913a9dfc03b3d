# Clock and top scan ports moved off their edges of the top

source $::env(TECH_DIR)/tech.tcl
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(GOOD_DEF)

# Move a pin's lower left corner to a point, keeping its shape; a negative y puts its top edge
# that far below the die's top instead
proc move_pin {name x y} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "bad input: no port $name" }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {$y < 0} {
            set die [[ord::get_db_block] getDieArea]
            set y [expr {[$die yMax] + $y + 1 - ([$box yMax] - [$box yMin])}]
        }
        set dx [expr {$x - [$box xMin]}]
        set dy [expr {$y - [$box yMin]}]
        foreach pin_box [$bpin getBoxes] {
            set layer [$pin_box getTechLayer]
            set x0 [expr {[$pin_box xMin] + $dx}]
            set y0 [expr {[$pin_box yMin] + $dy}]
            set x1 [expr {[$pin_box xMax] + $dx}]
            set y1 [expr {[$pin_box yMax] + $dy}]
            odb::dbBox_destroy $pin_box
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        }
    }
    puts "bad input: $name moved to ($x, $y)"
}

set die [[ord::get_db_block] getDieArea]
# clk from the west edge to the north edge over the west column
move_pin clk [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 4}] -1
# a top scan port from the east edge of the band to the west edge low down
move_pin {scan_out[85]} [$die xMin] [expr {[$die yMin] + 20000}]
write_def $::env(BAD_DEF)
