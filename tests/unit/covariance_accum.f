rtl/pucch_pkg.sv
rtl/clock_gate.sv
rtl/gated_register.sv
rtl/covariance_accum.sv
tests/unit/ICGx1_ASAP7_75t_R.v
tests/unit/covariance_accum_tb.sv
