rtl/pucch_pkg.sv
rtl/clock_gate.sv
rtl/gated_register.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/apb_bridge.sv
rtl/apb_regs.sv
rtl/frame_timing.sv
rtl/user_sched.sv
rtl/link_arbiter.sv
rtl/complex_msub.sv
rtl/rsqrt18.sv
rtl/cholesky_engine.sv
rtl/soft_buffer.sv
rtl/cmul16.sv
rtl/covariance_accum.sv
rtl/estimate_store.sv
rtl/combine_lane.sv
rtl/combine_ctrl.sv
rtl/carrier_link.sv
rtl/carrier_ctrl.sv
rtl/base_sequence_rom.sv
rtl/gold_sequence.sv
rtl/grid_ingest.sv
rtl/bin_set.sv
rtl/twiddle_mac.sv
rtl/shift_transform.sv
rtl/pucch_carrier.sv
rtl/pucch_rx.sv
tests/unit/ICGx1_ASAP7_75t_R.v
tests/unit/fakeram_256x128.v
tests/unit/fakeram_256x64.v
tests/unit/fakeram7_256x32.v
tests/unit/carrier_disable_tb.sv
