# Layout picture

source $::env(TECH_DIR)/tech.tcl
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

# Draw the macros, cells, channels and pins without the supply nets, fill, signal routes and the
# partitions' M6 supply pins, which would cover them at this scale
set controls {
    {Nets/Power false} {Nets/Ground false} {{Instances/Physical/Fill cell} false}
    {{Shape Types/Routing/Segments} false} {{Shape Types/Routing/Vias} false}
    {Misc/Instances/Pins false} {Misc/Instances/Blockages true} {{Misc/Detailed view} true}
}
set options {}
foreach control $controls { lappend options -display_option $control }
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
