# Receiver top grid

# Rails and M5 to M6 straps for the top's own cells, with the supply pins on M9; the straps stop at the partitions
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_FOLLOWPIN_WIDTH -pitch $PDN_ROW_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_FOLLOWPIN_WIDTH -pitch $PDN_ROW_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[pdn_strap $PDN_M5]
add_pdn_stripe -grid core -layer M6 {*}[pdn_strap $PDN_M6]

# M7 straps over the whole die, reaching the partitions' M6 pins, and the M8 and M9 mesh
add_pdn_stripe -grid core -layer M7 {*}[pdn_strap $PDN_M7]
add_pdn_stripe -grid core -layer M8 {*}[pdn_strap $PDN_M8]
add_pdn_stripe -grid core -layer M9 {*}[pdn_strap $PDN_M9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH_M6_M7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_CUT_PITCH_M8_M9

# Join each partition's M6 supply pins to the M7 straps above it. The halo keeps the top's M5 and
# M6 straps 2 um off the partitions' edges, where the partitions' pins are reached: straps that
# ended 0.2 um above the mirrored partitions' pins left the router M4 and M5 markers there.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $PARTITION_MASTER \
    -halo [concat $MACRO_PLACE_HALO $MACRO_PLACE_HALO]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH_M6_M7

# Join the band macros' M4 rails to the M5 straps that cross them
set band_masters [lsort -unique [lmap {pattern place} $TOP_MACROS {lindex $place 0}]]
define_pdn_grid -name band_macros -voltage_domains CORE -macro -cells $band_masters \
    -halo [concat $MACRO_PLACE_HALO $MACRO_PLACE_HALO]
add_pdn_connect -grid band_macros -layers {M4 M5}
