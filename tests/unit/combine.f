rtl/pucch_pkg.sv
rtl/clock_gate.sv
rtl/gated_register.sv
rtl/sram_256x128.sv
rtl/estimate_store.sv
rtl/cmul16.sv
rtl/combine_lane.sv
rtl/combine_ctrl.sv
tests/unit/ICGx1_ASAP7_75t_R.v
tests/unit/fakeram_256x128.v
tests/unit/combine_tb.sv
