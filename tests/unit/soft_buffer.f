rtl/sram_256x64.sv
tests/unit/fakeram_256x64.v
rtl/frame_timing.sv
rtl/soft_buffer.sv
tests/unit/soft_buffer_tb.sv
