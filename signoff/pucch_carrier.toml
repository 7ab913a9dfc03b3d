# Carrier partition, hardened once and placed four times
include = "signoff/pucch_carrier.limits.toml"
design = "designs/pucch_carrier.json"

[files]
synth = "build/pucch_carrier/synth/synth.v"
def = "build/pucch_carrier/final/final.def"
gds = "build/pucch_carrier/final/final.gds"

[[macro]]
name = "fakeram_256x128"

# the top's memories, for the testbench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/pucch_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_carrier.shift.sdc"]

# grid stream: 360 ps outside plus 200 ps of top wiring
[[timing.port]]
name = ["grid_valid", "grid_data*", "grid_tag*"]
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# grid ready back to the west edge: 450 ps outside plus 200 ps of top wiring
[[timing.port]]
name = ["grid_ready"]
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# links to the top's registers in the band; no input arrives before 30 ps after the mean clock
# arrival, less than the earliest that the routed top gives (the plan's minimum input delays).
# The SDC budgets the control and scan inputs earlier still, at 25 and 20 ps.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz, with the functional mode's minimum input delays
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Synthesis simplifies these registers' next states with what holds from reset on, which the
# register-by-register proof from arbitrary matching states cannot follow (372 of them differed
# there in the first full pass). The flow's equivalence step, which does not pair registers one
# to one, proves the final netlist equal to the RTL (make equiv-final-carrier).
[[retimed]]
registers = ["u_transform.x_value*", "u_transform.used*", "u_transform.bin_valid", "u_transform.bin_last",
             "u_link.u_result_data.q*", "result_data*", "u_combine.lane_void*", "u_combine.send_void*"]
reason = "simplified from reset on by synthesis; the flow's equivalence step proves the final netlist equal to the RTL"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# The accumulator's gated registers load from one another on the same edge. Read flat by the
# mutation front end, the compiled simulator then orders two of those gated clocks the wrong way
# round and a register misses its load; the four-state simulator runs the same netlist correctly.
[[mutants.keep]]
module = "covariance_accum"
reason = "the flattened accumulator races between gated clocks in the compiled simulator only"

# The partition alone, for what the receiver's bench cannot reach from the die's ports: the
# reset values of the status outputs and the slots that a disable drops.
[[extra_bench]]
top = "carrier_drop_tb"
files = ["tests/unit/carrier_drop_tb.sv"]
plusargs = ["+run=drops"]
timescale = "1ns/1ps"
