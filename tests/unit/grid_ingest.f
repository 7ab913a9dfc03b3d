tests/unit/ICGx1_ASAP7_75t_R.v
tests/unit/fakeram_256x128.v
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/base_sequence_rom.sv
rtl/gold_sequence.sv
rtl/grid_ingest.sv
tests/unit/grid_ingest_tb.sv
