rtl/clock_gate.sv
rtl/complex_msub.sv
rtl/rsqrt18.sv
rtl/cholesky_engine.sv
tests/unit/ICGx1_ASAP7_75t_R.v
tests/unit/cholesky_engine_tb.sv
