rtl/pucch_pkg.sv
rtl/clock_gate.sv
rtl/gated_register.sv
rtl/sram_256x128.sv
rtl/base_sequence_rom.sv
rtl/gold_sequence.sv
rtl/grid_ingest.sv
rtl/bin_set.sv
rtl/twiddle_mac.sv
rtl/shift_transform.sv
rtl/estimate_store.sv
rtl/covariance_accum.sv
rtl/cmul16.sv
rtl/combine_lane.sv
rtl/combine_ctrl.sv
rtl/carrier_ctrl.sv
rtl/carrier_link.sv
rtl/pucch_carrier.sv
tests/unit/ICGx1_ASAP7_75t_R.v
tests/unit/fakeram_256x128.v
tests/unit/carrier_drop_tb.sv
