# Layout picture

source $::env(TECH_DIR)/tech.tcl
read_lef $tech(TECH_LEF)
foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS) [split [string trim $::env(BLOCK_LEFS)]]] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
