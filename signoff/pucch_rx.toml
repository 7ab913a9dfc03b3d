# Receiver top with its four carrier partitions
include = "signoff/pucch_rx.limits.toml"
design = "design.json"

# The timing audit of the top, with the partitions' views and two unrelated clocks, ran past the
# default time-out of 60 minutes in its first whole run.
patience = 3

# Release 1.2: the die's power at the workload at least 15% below release 1.1's 264.4 mW
# (top-release-2), each partition counted by its own run
[[goal]]
figure = "power_mw"
max = 224.7

[files]
synth = "build/pucch_rx/synth/synth.v"
def = "build/pucch_rx/final/final.def"
gds = "build/pucch_rx/final/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "pucch_carrier"
lef = "build/pucch_carrier/views/pucch_carrier.lef"
gds = "build/pucch_carrier/final/final.gds"
lib = { slow = "build/pucch_carrier/views/pucch_carrier_ss.lib", typical = "build/pucch_carrier/views/pucch_carrier_tt.lib", fast = "build/pucch_carrier/views/pucch_carrier_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pucch_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_rx.shift.sdc"]

# the reset inputs and the APB bridge
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronised in its own domain"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "the registers are words, so the byte address is not decoded; the bridge starts an access at psel and raises pready from a register one cycle later at the earliest, always in the access phase, so penable carries nothing it needs"

# the APB bridge's handshake and the interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_regs.irq_level"]
reason = "the bridge's request and acknowledge levels and the interrupt level, each into a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_strobe", "u_apb_bridge.held_write", "u_apb_bridge.held_wdata"]
reason = "held by the pclk side from the request until the acknowledge returns; the clk side loads them only once the synchronised request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_error", "u_apb_bridge.answer_rdata"]
reason = "held by the clk side from the acknowledge until the request falls; the pclk side loads them only once the synchronised acknowledge has risen"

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

# The receiver through a disable with slots queued, which no run of the receiver's bench makes:
# the drop reports and the pairs that they free.
[[extra_bench]]
top = "carrier_disable_tb"
files = ["tests/unit/carrier_disable_tb.sv"]
plusargs = ["+case=queued_pair", "+case=late_slot_end", "+case=quick_enable"]
timescale = "1ns/1ps"
