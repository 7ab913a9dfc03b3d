tests/unit/ICGx1_ASAP7_75t_R.v
rtl/clock_gate.sv
rtl/bin_set.sv
rtl/twiddle_mac.sv
rtl/shift_transform.sv
tests/unit/shift_transform_tb.sv
