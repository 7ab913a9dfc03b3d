# Carrier partition grid

# Rails and straps, with the supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_FOLLOWPIN_WIDTH -pitch $PDN_ROW_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_FOLLOWPIN_WIDTH -pitch $PDN_ROW_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[pdn_strap $PDN_M5]
add_pdn_stripe -grid core -layer M6 {*}[pdn_strap $PDN_M6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 rails to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $MACRO_MASTER \
    -halo [concat $MACRO_PLACE_HALO $MACRO_PLACE_HALO]
add_pdn_connect -grid macros -layers {M4 M5}
