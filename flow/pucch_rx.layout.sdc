# Top layout constraints: the sign-off constraints of the functional mode, with the grid streams
# budgeted 35 ps earlier than sign-off budgets them.
#
# The top's layout times each partition by its timing view, which holds no derate inside the
# partition: the 5% derates of the partition's clock path (about 320 ps) and of its path from the
# grid pins to the ingest registers (about 180 ps, hold cells included) count in flat timing and
# not in the view. On top-route-13 the grid streams met setup by +4.3 to +5.9 ps on the views and
# missed by -24.7 to -23.1 ps flat (make flat-timing), 29.0 ps apart on every one of these paths,
# so the layout keeps 35 ps more on them. Sign-off and the flat check use the constraints alone.
source constraints/pucch_rx.func.sdc
set_input_delay {*}$clk_edge -max [expr {360 + 35}] $grid_inputs

# The plan's minimum input delays of a partition leave 10 ps between the earliest arrival at its
# pins and its budget, but the partition's views ask only for the budget less the partition's own
# hold slack, and the top's hold repair stops there: on top-route-13 the links kept 7.9 ps and the
# control inputs 6.9 ps (make input-budget), and with 10 ps more hold uncertainty at the
# partitions' clock pins u_carrier1/user_valid still kept only 2.3 ps on top-route-17. Checks
# clocked at the partitions' clock pins therefore take 20 ps more hold uncertainty in the top's
# layout.
set_clock_uncertainty -hold [expr {10 + 20}] [get_pins {u_carrier*/clk}]

# The grid streams come from the die's ports, so the partitions' grid inputs keep a minimum delay
# of 0, and the plan asks the routed top for 10 ps above it. Their views ask for less, since the
# partition's own hold repair leaves its grid paths with slack over its budget: on top-route-14,
# with 10 ps more uncertainty at the clock pins, u_carrier2/grid_data[194] arrived 8.3 ps after its
# partition's mean early clock at FF with 17.4 ps of hold slack on the view. The hold delay that the
# top adds to the grid streams sits by the die's west edge, where the grid ports of partitions 0
# and 2 lie a few microns from the partitions' pins. With RVT buffers alone that strip cannot hold
# the 30 ps more than the views that the top asked of them on top-route-15: the grid streams took
# 1,390 hold buffers at the clock tree and the global route failed there (top-route-19). The top's
# layout therefore takes the grid streams 5 ps later than sign-off, 15 ps over the views in all.
set_input_delay {*}$clk_edge -min 5 $grid_inputs
