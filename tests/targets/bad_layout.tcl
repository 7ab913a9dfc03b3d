# Placed layout spoiled for the target checks

set level $::env(LEVEL)
source $::env(TECH_DIR)/tech.tcl
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Move every third logic cell onto its SLVT twin, which lifts the share above 28%
set swapped 0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat $tech(FILL_CELLS) $tech(TAP_CELL)]
        || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} { continue }
    if {[incr count] % 3} { continue }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} { continue }
    $inst swapMaster $twin
    incr swapped
}
puts "bad input: $swapped cells moved to SLVT"

# Move the first ten LVT or RVT INVx1 cells onto the kit's barred SLVT INVxp67 and INVxp33
set barred 0
foreach inst [$block getInsts] {
    if {$barred >= 10} { break }
    if {[regexp {^INVx1_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster [expr {$barred % 2 ? "INVxp33_ASAP7_75t_SL" : "INVxp67_ASAP7_75t_SL"}]]
        incr barred
    }
}
puts "bad input: $barred inverters moved to cells that the kit's list bars"

if {$level eq "pucch_carrier"} {
    # Stretch the die and core 30% to the east: utilization falls and the outline is no longer square
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set stretch [expr {int(0.3 * [$die dx])}]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $stretch}] [$die yMax]]
    foreach row [$block getRows] {
        set site [$row getSite]
        set sites [expr {[$row getSiteCount] + $stretch / [$site getWidth]}]
        set name [$row getName]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    }
    puts "bad input: die and rows stretched by [expr {double($stretch) / $dbu}] um"
} else {
    # Move the east partitions 5 um east and the north ones 3 um north: wider channels and band
    set east [expr {5 * $dbu}]
    set north [expr {3 * $dbu}]
    set die [$block getDieArea]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $east}] [expr {[$die yMax] + $north}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pucch_carrier"} { continue }
        set dx [expr {[string match {*carrier[13]} [$inst getName]] ? $east : 0}]
        set dy [expr {[string match {*carrier[01]} [$inst getName]] ? $north : 0}]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus FIRM
        puts "bad input: [$inst getName] moved [expr {$dx / $dbu}] um east and [expr {$dy / $dbu}] um north"
    }
}
write_def $::env(BAD_DEF)
