# The PUCCH receiver top, with its four carrier partitions.
kind = "block"
kit = "asap7"
cells = 36000                        # the top's own logic: twice the 18,000 planned, as a ceiling

[limits]
ir_drop_pct = 2.0                    # this level's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042                   # 1105.92 MHz, 36 times 30.72 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                     # APB, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# APB and its interrupt, north edge, on pclk
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# frame strobe, north edge, on clk
[[timing.port]]
name = ["frame_strobe"]
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# grid streams (west edge), soft symbols (east edge) and every other port on clk
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: a slot of 36 users on every carrier clears before its deadline
[[goal]]
figure = "bench_slot_cycles"
max = 80000

# whitening round trip, partition to top and back, without contention
[[goal]]
figure = "bench_whiten_round_trip"
max = 280

# die outline at RTL freeze: four partitions at 56% utilization, the 10 um channel, the 50 um band
# and the 4 um ring give 422.44 x 463.05 um (195,610 um2)
[[goal]]
figure = "die_area_um2"
max = 195620
