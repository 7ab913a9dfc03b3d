rtl/clock_gate.sv
rtl/sram_256x64.sv
tests/unit/ICGx1_ASAP7_75t_R.v
tests/unit/fakeram_256x64.v
rtl/frame_timing.sv
rtl/soft_buffer.sv
tests/unit/soft_buffer_tb.sv
