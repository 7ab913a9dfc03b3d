Sixth full pass
===============

The sixth pass rebuilt both levels on the RTL with a clock gate in front of every SRAM (plan,
section Power) and judged the targets of release 1.2: the die's power at the workload at least 15%
below release 1.1's 264.4 mW, at most 1,611 hold buffers in the partition, and every target of
release 1.1 still met. Its partition is run carrier-route-8 and its top run top-route-15; the
runs before them in this record found what the flow needed. The "before" columns are release
1.1's layouts, carrier-route-6 and top-route-11, whose figures come from their records ("Fifth
full pass", "Power at release 1.1").

Runs of the pass
----------------

=================  ========  ==============================================================
run                commit    what it found
=================  ========  ==============================================================
carrier-route-7    f5d377f   the SRAM clock gates and repair of the hold misses alone, with
                             RVT buffers: 1,777 hold buffers, over the target of 1,611
carrier-route-8    e51775b   hold repair also takes the kit's hold cells: 1,088 hold
                             buffers; every partition target met; SIGNOFF PASS
top-route-12       f5d377f   the top on carrier-route-7's views (not judged further)
top-route-13       e51775b   the top on carrier-route-8's views with the sign-off
                             constraints: flat timing missed setup by 24.7 ps on the grid
                             streams, and the links and control inputs kept less than the
                             plan's 10 ps above their minimum input delays
top-route-14       6f278fc   the top laid out with the grid streams budgeted 35 ps earlier
                             and 10 ps more hold uncertainty at the partitions' clock pins:
                             flat timing met, the grid inputs kept 8.3 ps
top-route-15       523cd4d   the grid streams also taken 20 ps earlier for hold in the
                             layout: every check held; SIGNOFF PASS
=================  ========  ==============================================================

carrier-route-8 was also built once at six threads in a second work tree before it was built at
eight in the project's; both gave the same DEF, byte for byte, at the ECO stage.

Changes
-------

=======================================  ====================================================
change                                   reason
=======================================  ====================================================
each SRAM's clock gated by its chip      the SRAMs' clock pins drew 104.1 mW of the die's
enable, behind ICGx8DC, each gate        264.4 mW, 97.3 mW of it in idle cycles (record
lifted up the tree towards the flops'    "Power at release 1.1"); review rows R19 and R20
mean
register clusters of up to 30 um         with the gates, 40 um reached the last register
                                         365.5 ps after the clock pin (plan 340)
hold repair of the misses alone          the repair padded ends that met the margin, at every
                                         stage anew
hold repair also takes the kit's RVT     RVT buffers alone left 1,777 hold buffers on
hold cells HB1xp67 to HB4xp67            carrier-route-7, over the target
the partition's control and scan         release 1.1 kept 9.1 and 5.4 ps above them, under
inputs at 25 and 20 ps of minimum        the plan's margin of 10 ps
input delay (30 and 25)
the top laid out with the grid streams   the partition's views hold no derate inside the
35 ps earlier (setup) and 20 ps          partition, and the top's repair stopped at the
earlier (hold) than sign-off, and 10     partitions' own requirements (top-route-13 and
ps more hold uncertainty at the          top-route-14, below)
partitions' clock pins
=======================================  ====================================================

Partition
---------

Hold buffers
~~~~~~~~~~~~

Hold buffers at the final stage by endpoint (``make hold-buffers-pucch_carrier``):

=============================  ===============  ===============  ===============
endpoint                       carrier-route-6  carrier-route-7  carrier-route-8
=============================  ===============  ===============  ===============
SRAM inputs                    346              252              243
scan data inputs               935              376              294
flop to flop                   297              20               20
output ports                   0                0                0
from input ports               1,644            1,129            531
of which grid inputs           1,320            -                424
total                          3,222            1,777            1,088
=============================  ===============  ===============  ===============

Repair of the misses alone took the count from 3,222 to 1,777, and the hold cells to 1,088: 798
of them are HB1xp67 to HB4xp67, 195 RVT BUFx2 and BUFx4, and 95 LVT BUFx2 and BUFx4 that later
setup repair resized. Each input port bit took about three BUFx2 on carrier-route-7 and takes
one or two hold cells on carrier-route-8. The SRAM inputs gain their buffers after the clock
tree (6 at the clock-tree stage of carrier-route-8, 243 at the end), where the macros' extracted
clock arrives about 12.5 ps after their input registers' at FF (median skew of the class).

The kit's configuration bars every xp cell, the hold cells too. The technology set-up keeps them
barred for synthesis and every other repair and frees them for hold repair alone. The sign-off
command's DRC on carrier-route-8 passed on the 89 windows that it drew, with no class of marker
beyond those that stock blocks break, and its LVS passed.

Clock tree
~~~~~~~~~~

``make clock-tree-pucch_carrier`` at SS:

====================================  ===============  ===============
figure                                carrier-route-6  carrier-route-8
====================================  ===============  ===============
flops, ps                             294.6 to 322.3   308.7 to 327.4
SRAMs, ps                             305.2 to 311.9   305.3 to 319.1
insertion (plan at most 340 ps)       322.3            327.4
skew over flops and SRAMs (40 ps)     27.7             22.1
slowest SRAM clock slew (60 ps)       -                25.2
port registers from the mean (30)     13.8             8.9
====================================  ===============  ===============

At the clock-tree stage the builder hung the eight gates where their macros landed -8.8 to
+4.7 ps from the flops' mean, so the flow lifted none of them.

Stage figures
~~~~~~~~~~~~~

Setup / hold in ps at SS, hold at the final stage the least of SS, TT and FF:

=====================================  ================  ================  ================
checkpoint                             carrier-route-6   carrier-route-7   carrier-route-8
=====================================  ================  ================  ================
detailed placement, ideal clock        +16.5 / -         +17.2 / -         +17.2 / -
clock tree and repair                  -0.9 / +7.4       +3.2 / +5.3       +3.2 / +5.3
global route and repair                +1.6 / +10.7      +6.8 / +5.2       +6.6 / +5.3
routed ECO                             +1.4 / +8.1       +15.1 / +4.9      +14.1 / +6.0
final, extracted                       +1.4 / +8.1       +15.1 / +4.9      +14.1 / +6.0
=====================================  ================  ================  ================

carrier-route-8's final stage reads setup +14.1, +73.2 and +96.2 ps and hold +9.5, +13.9 and
+6.0 ps at SS, TT and FF. Its global route ended with no edge short of tracks and 6 edges into the
share that the layer adjustments keep for pin access. ``make targets-pucch_carrier`` counts
68,983 routed standard cells (70,491 on carrier-route-6) with 5.5% SLVT, 58.3% routed
utilization (58.8%) and the floorplan's 56.6%. The estimate store's clock gates meet the setup of
their enable by 96.5 ps at SS and the ingest's by 177.8 ps (review row R22), and the macros'
``ce_in`` by 251.1 ps.

Unit wire values and paths of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The values held since the fourth pass, against OpenRCX on carrier-route-8
(``make rc-table-pucch_carrier``):

=======  ==========  ==========
layer    R           C
=======  ==========  ==========
M2       -0.0%       +2.2%
M3       +0.0%       -3.4%
M4       -0.0%       -1.8%
M5       +0.0%       +2.8%
M6       -0.0%       -0.0%
signal   +2.9%       -0.3%
clock    -0.3%       -0.3%
=======  ==========  ==========

Every signal layer lies within 3.4%. The clock priced by its layers reads R -1.5% and C +16.8%
(+17.2% on carrier-route-6). ``make path-correlation-pucch_carrier`` finds 998 of the 1,000 worst
paths within 10% of their extracted delay (p1 -2.4%, p50 +0.9%, p99 +4.9%); the two beyond are
grid inputs into the ingest, ``grid_data[245]`` (+22.9%) and ``grid_data[194]`` (+18.8%), whose
wires the detailed router moved off the layers of their global route (``grid_data[245]``: M3 57%
and M5 34% globally, M5 77% routed, 8.65 fF of wire estimated against 5.45 fF extracted).
carrier-route-6 had 999.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pucch_carrier.toml -j 10 --record`` on carrier-route-8 (both modes, every
corner, 51 minutes, beside the top's layout runs) ended::

    SIGNOFF PASS pucch_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Its figures in ``runs/signoff.csv``: setup +14.1 ps and hold +6.0 ps, 38.7 mW at the workload,
12,144 um2 of cells and 546,868 um of wire (carrier-route-6: +1.4 ps, +8.1 ps, 60.5 mW,
12,302 um2, 539,695 um). The mutation check caught 27 of 30 (mutation record, section on release
1.2).

Margins of the partition
~~~~~~~~~~~~~~~~~~~~~~~~

carrier-route-8 was judged against the rows of carrier-route-5 before any row changed
(``make margins-pucch_carrier``)::

    margin: 6_detail_place PASS: setup 17.2 ps against 14, predicts 3.2 ps, off by -10.9 ps
    margin: 7_cts PASS: setup 3.2 ps against -4, predicts 7.2 ps, off by -6.9 ps; hold 5.3 ps against 4
    margin: 8_global_route FAIL (hold): setup 6.6 ps against -4, predicts 10.6 ps, off by -3.5 ps; hold 5.3 ps against 7
    margin: 10_eco PASS: setup 14.1 ps against 0, predicts 14.1 ps, off by +0.0 ps; hold 6.0 ps against 0
    margin: 11_finish PASS: setup 14.1 ps against 0, predicts 14.1 ps, off by +0.0 ps; hold 6.0 ps against 0

The global route's hold moved: its repair now stops at the hold margin of 5 ps, where the repair
of carrier-route-5 padded ends that already met it and left at least 7 ps. The routed hold is
unaffected, since the ECO repairs on extracted wires. carrier-route-7 missed the same row the
same way (5.2 ps). Every setup prediction lay within 11 ps of the routed WNS.

Top
---

What the top needed
~~~~~~~~~~~~~~~~~~~

top-route-13, laid out with the sign-off constraints on carrier-route-8's views, met setup by
+4.7 ps on those views, but ``make flat-timing`` missed setup at SS by -24.7 ps (52 endpoints,
-420.5 ps in all), every one on a grid stream into a partition's ingest register::

    timing:      -24.7 ps  grid1_data[158] -> u_carrier1/u_ingest.in_data[158]$_DFF_P_/D
    timing:      -23.9 ps  grid3_data[191] -> u_carrier3/u_ingest.in_data[191]$_DFF_P_/D

The same paths met by +4.3 and +5.1 ps on the views, 29.0 ps apart on every one of them. A
partition's timing view holds no derate inside the partition. Flat timing derates the
partition's clock path to the ingest registers (about 320 ps, early at the capture) and the
path from the grid pin to the register (about 180 ps at SS: the port buffer, an HB3xp67 and an
HB2xp67 on ``grid_data[158]``), and the hold cells made that path the longest on the grid
streams. The top's repair, which works on the views, stopped at +4.7 ps. ``make input-budget``
found the links 7.9 ps and the control inputs 6.9 ps above their minimum input delays, under the
plan's margin of 10 ps: the views ask only for what the partition's own repair left, and that
lay below the budgets.

The top is therefore laid out with constraints of its own (``flow/pucch_rx.layout.sdc``), the
sign-off constraints with the grid streams 35 ps earlier for setup and 10 ps more hold
uncertainty at the partitions' clock pins (top-route-14). That met flat timing (+7.5 ps at SS)
and kept the links and control inputs 32.8 and 20.9 ps above their budgets, but the grid inputs,
now faster, kept 8.3 ps: ``u_carrier2/grid_data[194]`` arrived 8.3 ps after its partition's mean
early clock at FF with 17.4 ps of hold slack on the view. With the grid streams also 20 ps earlier
for hold (top-route-15), every check held:

=====================================  ==============  ==============  ==============  ==============
figure                                 top-route-11    top-route-13    top-route-14    top-route-15
=====================================  ==============  ==============  ==============  ==============
flat setup, func at SS, ps             +8.0            -24.7           +7.5            +11.3
flat hold, func at FF, ps              +8.0            +6.0            +5.2            +6.0
flat setup, shift at SS, ps            +188.5          +169.0          +240.0          +144.8
flat hold, shift at FF, ps             +8.0            +6.0            +5.2            +6.0
earliest grid input (budget 0), ps     15.2            12.7            8.3             28.1
earliest link (budget 30), ps          43.8            37.9            62.8            54.5
earliest control input (25), ps        39.1            31.9            45.9            45.1
earliest scan input (20), ps           30.4            34.1            36.7            34.4
top's hold buffers                     1,188           715             583             795
=====================================  ==============  ==============  ==============  ==============

top-route-11's budgets were 30 ps for the control inputs and 25 ps for scan. The flow's stage
figures of top-route-14 and -15 are those of the layout constraints, so their setup reads up to
35 ps below sign-off's on the grid streams.

Stage figures
~~~~~~~~~~~~~

Setup / hold in ps at SS, hold at the final stage the least of SS, TT and FF (top-route-15 on its
layout constraints):

=====================================  ==============  ==============  ==============
checkpoint                             top-route-11    top-route-13    top-route-15
=====================================  ==============  ==============  ==============
detailed placement, ideal clock        +25.3 / -       +25.5 / -       +25.5 / -
clock tree and repair                  -25.1 / +8.7    -9.9 / +5.2     -24.4 / +5.7
global route and repair                -21.2 / +11.2   -37.0 / +5.4    -136.4 / +5.6
routed ECO                             +6.3 / +10.1    +4.7 / +6.1     +11.8 / +7.1
final, extracted                       +6.3 / +10.1    +4.7 / +6.1     +11.8 / +7.1
=====================================  ==============  ==============  ==============

top-route-15's final stage reads setup +11.8, +153.9 and +215.4 ps and hold +26.6, +17.4 and
+7.1 ps at SS, TT and FF. At the global route the repair padded the grid streams for hold under
an estimate that prices those long band wires slow (below), and its setup figure read -136.4 ps
on ``grid1_data[216]``; on extracted wires the ECO brought setup to +11.8 ps in three rounds. The
global route ended with no edge short of tracks and one edge into the pin-access reserve. ``make
targets-pucch_rx`` counts 41,270 routed standard cells (41,311 on top-route-11) with 12.9% SLVT
(10.5%), channels of 9.984 um and a band of 49.944 um.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

``make clock-tree-pucch_rx`` on top-route-15 at SS: the top's own registers 522.0 to 549.6 ps
after the clock port (27.7 ps of skew), its three SRAMs 538.7 to 546.6 ps, the partitions' clock
pins 228.6 to 232.5 ps; flat, every register of the die 517.6 to 549.6 ps (32.0 ps of skew), the
partitions' flops 1.3 ps from the top's own on average, the 435 registers on the partitions' pin
paths within 11.3 ps of the mean, and the slowest SRAM clock slew 30.1 ps. top-route-11's own
registers lay at 484.9 to 517.6 ps, 9.7 ps from the partitions' on average, with 52.6 ps of skew
flat.

Unit wire values and paths of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's values fitted on top-route-10, against OpenRCX on top-route-15 (``make
rc-table-pucch_rx``):

=======  ==========================  ==========================
layer    top-route-11 (R / C)        top-route-15 (R / C)
=======  ==========================  ==========================
M2       -0.0% / +2.1%               -0.0% / -5.1%
M3       -0.0% / +4.8%               -0.0% / +2.8%
M4       -0.0% / +0.2%               -0.0% / +1.3%
M5       -0.0% / +1.8%               +0.0% / -3.5%
M6       +0.0% / +1.8%               -0.0% / +7.5%
M7       +0.0% / -0.7%               -0.0% / +0.1%
signal   -0.2% / +1.3%               -1.7% / +1.6%
clock    -7.3% / +2.4%               -7.1% / +3.8%
=======  ==========================  ==========================

Two signal layers of the top now miss 5%, M2 and M6; why this layout moves them was not traced,
and the values were not fitted again. The clock priced
by its layers reads R -1.7% and C +16.8%. ``make path-correlation-pucch_rx`` finds 750 of the
1,000 worst paths within 10% of their extracted delay (p1 -0.8%, p50 +4.0%, p99 +32.3%, largest
+43.8%); top-route-11 had 932. The worst paths of this top are the grid streams of carriers 1 and
3, which the layout budgets tightest, and the estimate is slow on each of them: on
``grid1_data[221]``'s net, 53.6 um mostly on M4, it estimates 14.3 fF of wire where OpenRCX
extracts 9.7 fF.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pucch_rx.toml -j 12 --record`` on top-route-15, after the partition's run
had passed (both modes, every corner, 116 minutes beside the continuous-integration run of the
pass, most of it the timing audit at SS), ended::

    SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures in ``runs/signoff.csv``: setup +11.8 ps and hold +7.1 ps on the sign-off constraints,
167.95 mW for the die with each partition at its own run's 38.66 mW, 5,846 um2 of the top's own
cells, 592,053 um of wire and a die of 422.44 x 463.05 um (195,612 um2, at most 195,620). The drc
check passed on 405 of the die's 2,021 windows, as the deck draws them; the goals check passed
the power goal of at most 224.7 mW.

Margins of the top
~~~~~~~~~~~~~~~~~~

top-route-15 was judged against the rows of top-route-11 before any row changed (``python3
scripts/check_margins.py --level pucch_rx --build build/pucch_rx --run top-route-15`` with the
table of commit 523cd4d)::

    margin: 6_detail_place PASS: setup 25.5 ps against 19, predicts 6.5 ps, off by -5.3 ps
    margin: 7_cts PASS: setup -24.4 ps against -31, predicts 6.6 ps, off by -5.2 ps; hold 5.7 ps against -1
    margin: 8_global_route FAIL (setup, prediction): setup -136.4 ps against -27, predicts -109.4 ps, off by -121.2 ps; hold 5.6 ps against 2
    margin: 10_eco PASS: setup 11.8 ps against 0, predicts 11.8 ps, off by +0.0 ps; hold 7.1 ps against 0
    margin: 11_finish PASS: setup 11.8 ps against 0, predicts 11.8 ps, off by +0.0 ps; hold 7.1 ps against 0

The global route's estimate moved, for the reason given above: the layout constraints budget the
grid streams tighter, and the global route's hold repair pads them under an estimate that
prices their wires slow. top-route-13, on the sign-off constraints, had missed the same row by
less (setup -37.0 ps against -27, off by -14.7 ps): its repair at the global route reached
+18.0 ps and was taken back because it cost hold slack. The placement and clock-tree rows held on
both. Since both levels missed a row of their earlier pass, ``margin_table`` stays in
``signoff/pending``. The rows of both levels now come from this pass, carrier-route-8 and
top-route-15, which the release rebuilds, so no independent pass has judged them; the bad route
of ``make margins-bad`` still fails every checkpoint.

Power
-----

``make power-breakdown`` on the two ``--record`` runs, with the workload's activity of ``make
power-activity`` on the RTL of the pass, which printed the bench's figures (slot 64,989 cycles,
round trip 257) and the same SRAM access duties as release 1.1. The sums check against both
reports. Before is release 1.1 (record "Power at release 1.1"), after is the sixth pass.

Die power by level, mW:

============================  ===================  ===================
level                         release 1.1          sixth pass
============================  ===================  ===================
pucch_rx, own cells           18.586               9.499
pucch_rx, fixed macro figure  3.800                3.800
pucch_carrier, 4 copies       242.011              154.653
die                           264.397              167.952
one partition                 60.503               38.663
============================  ===================  ===================

The die draws 96.4 mW less, 36.5% below release 1.1, against the target of at least 15%.

Die by class, mW:

===========================  ====================  ====================
class                        release 1.1 (cells)   sixth pass (cells)
===========================  ====================  ====================
SRAM clock pins              104.148 (35)          6.891 (35)
SRAM other pins and outputs  0.125                 0.112
SRAM leakage                 4.511                 4.511
SRAM fixed figure            83.800                83.800
clock tree                   20.074 (3,282)        21.015 (5,637)
clock gates                  0.204 (464)           0.242 (499)
registers                    41.721 (79,989)       41.774 (79,989)
hold buffers                 0.204 (14,076)        0.036 (5,147)
other logic                  9.611 (225,464)       9.571 (225,930)
===========================  ====================  ====================

The SRAMs' clock pins fall from 104.1 to 6.9 mW, as the plan expected, since each macro's clock
now toggles only in the cycles that sample its chip enable high (duty 0.1316 at the ingest's
macros, 0.0113 to 0.0122 at the store's, 0.0034 and 0.0152 at the top's). Everything else moves
by less than 1 mW: the clock tree gains 0.9 mW with 2,355 more buffers (the partition's 30 um
clusters), and the hold buffers lose 0.17 mW. The fixed figures of the locked limits, 83.8 mW, are
now half of the die.

By unit, the partition's ingest falls from 24.3 mW to 14.0 mW and its store from 23.1 to 11.4 mW
(each including its 10 mW of fixed figure), the top's soft buffers from 10.6 to 4.5 mW and its
user table from 4.1 to 1.2 mW. The clock trees move by +0.27 mW (partition) and -0.15 mW (top),
and every other unit lies within 0.1 mW of release 1.1. Every SRAM
figure except the fixed one rests on the macros' typical-only abstract model and is an estimate.

Own checks
----------

Run on carrier-route-8 and top-route-15, each passed: the partition's final netlist proved equal
to its RTL (``make equiv-final-carrier``), the scan shift through the partition's 20 chains and the
top's 92, control outputs after reset (RTL and both netlists), the floorplan and SLVT targets of
both levels with the partition's hold buffers (1,088 against 1,611), both floorplan checks and the
top's bad floorplan failing as expected, the clock trees of both levels (above), flat timing and
the input budgets (above), the IR drop of the two levels added (``make ir-sum``: VDD 1.355% and
VSS 1.430%, the partition 0.339% and 0.312%, the top 1.016% and 1.119%, against 3% a rail; 2.08%
and 2.26% in release 1.1), and the margin checks once the rows came from this pass. ``make ci`` on
a clean clone of commit 1eb8e71 passed every step in 65 minutes, beside the top's sign-off run.
