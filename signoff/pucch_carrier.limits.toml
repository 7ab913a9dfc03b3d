# One carrier partition of the PUCCH receiver, hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 54000                        # twice the 27,000 planned, as a ceiling

[limits]
ir_drop_pct = 1.0                    # this level's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042                   # 1105.92 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# partition outline at RTL freeze: the synthesized cells with scan at 56% utilization, about square,
# give 202.18 x 202.50 um (40,941 um2)
[[goal]]
figure = "die_area_um2"
max = 40950
