# Power grid

source [file dirname [info script]]/common.tcl
load_stage 1_floorplan

set_voltage_domain -name CORE -power VDD -ground VSS
source [file dirname [info script]]/pdn_$level.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
