Ninth full pass
===============

The ninth pass rebuilt both levels on two mends of a disable that drops queued slots (commits
619086b and 829b336), with the partition's grid pins spread over its logic band (6075487) and a
delay ECO on the routed top (06e23df). Its partition is run carrier-route-18 and its top
run top-route-24, built at the default thread counts. Four earlier runs of the pass were not
signed off and are listed below. The "before" figures are the eighth pass, carrier-route-15 and
top-route-21 (record "Eighth full pass"). No ECO script or metal change was kept from the eighth
pass, so none is left behind; the top's delay ECO of this pass is a stage of the flow
(``flow/eco_inputs.tcl``).

Disabling a carrier with a slot queued
--------------------------------------

A disable emptied the partition's slot queue without telling ingest, so each queued slot's grid
pair stayed busy until ``rst_n``: the next slot of that parity took its first element and then
waited for the pair for good, with ``gridN_ready`` at 0. A slot end that came in the cycles after
the disable (its last element written as the disable arrived) was not queued either and held its
pair in the same way. The soft buffer kept every slot end until its ``stat_done`` and forgot them
only once a disabled carrier had shown ``stat_busy`` low, so a carrier enabled again while busy
kept the dropped slot ends, and each later slot with the same number had its records matched to
them and dropped, and its deadline-missed bit set.

Commit 619086b drops, while the carrier is disabled, every queued slot but one that pops in that
cycle, and any slot end that arrives. Each frees its pair in the next cycle and is reported on a
new partition output, ``stat_dropped``, with its slot number on ``stat_done_slot``; the soft
buffer then forgets the newest kept slot end with that number. Commit 829b336 reads the dropped
slot's number from ingest's pair registers instead of a register of its own (see Partition).

Tests. The carrier disable bench drives the receiver through its ports alone, and the carrier
drop bench the partition alone; both are new and run in ``make unit``. On the RTL of e6f8c11 the
receiver's bench fails every case::

    queued_pair:   slot 13: grid0_ready took the first element at cycle 62538 but not element 1
                   within 57 cycles (55 + 2 slack); grid0_ready still 0 at cycle 64595
    late_slot_end: offsets -4, -3 and -2 lost slot 14 (the same stall)
    quick_enable:  slot 1: grid1_ready took the first element at cycle 45449 but not element 1
                   within 21 cycles (19 + 2 slack); grid1_ready still 0 at cycle 47470

quick_enable cannot reach the soft buffer's fault on e6f8c11, since the resent slot never ends.
With the partition files of 619086b and the soft buffer and top of e6f8c11 it fails on it::

    slot 1 of carrier 1: 0 of 36 records streamed by cycle 85950, DEADLINE + 400 after its last
    element at cycle 45550; deadline-missed bit 1

The partition bench needs the new port and was not built on e6f8c11; it fails with the drop of a
slot end that arrives while disabled taken out of the RTL, and with the two mutants that it was
written for (below). The soft buffer's unit bench has two new cases, which fail with drop reports
ignored and with a drop report that takes the oldest entry, and its case of a carrier disabled
while owing slot 4 now sends the drop report in place of the ``stat_busy`` level. Every unit run
passes in Verilator and in the four-state simulator on 829b336.

Runs of the pass
----------------

=================  ========  ==============================================================
run                commit    what it found
=================  ========  ==============================================================
carrier-route-16   619086b   sign-off failed one goal: the die was 202.18 x 202.77 um,
                             40,995 um2 against 40,950; clock insertion 358.1 ps
top-route-22       619086b   on carrier-route-16's views: routed, setup +6.8 ps, hold
                             +5.7 ps; not signed off, since its partition was replaced
carrier-route-17   829b336   die 201.96 x 202.23 um; sign-off failed on mutants (25 of 30);
                             clock insertion 349.1 ps
top-route-23       829b336   52 router markers left after the ECO, all in the strip beside
                             partition 0's grid pins; hold -3.3 ps at FF; stopped
carrier-route-18   6075487   grid pins spread; insertion 336.1 ps; SIGNOFF PASS
top-route-24       06e23df   routed with no marker, delay ECO on two scan inputs; SIGNOFF
                             PASS
=================  ========  ==============================================================

Partition
---------

Die area. The floorplan sizes the core from the synthesized cell area at 56% and rounds its
height up to whole rows. On 619086b it read 11,447.1 um2 of cells, one row more than the eighth
pass, and the die came to 40,995 um2, over the goal of 40,950 (``fail die_area_um2: 40995 (at most
40950)``). 829b336 takes out the ten registers that held the dropped slots' numbers, and the
floorplan then read 11,370.5 um2; most of the 76.6 um2 came from synthesis answering the smaller
netlist differently. The die is now 201.96 x 202.23 um, 40,843 um2.

Mutants. The sign-off run on carrier-route-17 caught 25 of 30, one under the bar. The two new
survivors, the select of a drop report's slot number and the reset value of ``stat_slot``, lie
where the receiver's bench cannot reach: none of its runs disables a carrier with a slot queued,
and the top reads ``stat_slot`` only with a slot end. The partition drop bench is now an extra
bench of the partition's sign-off and catches both. An extra bench does not count at a release,
so a release run of these sources would judge the partition's mutants on the receiver's bench
alone.

Grid pins. On top-route-23 the top's ECO left 52 router markers, all shorts among carrier 0's
grid nets on M3, M5 and M7 in the 4 um strip between the die's west edge and partition 0, at y
290 to 321 um. The top pads each grid bit there, and the strip beside partition 0 held 776 cells
(246 port buffers, 526 hold buffers). The partition's 273 grid pins were packed at the least pitch
over 26 um of its 60 um logic band, so the strip's cells spread past the pins and their wires ran
along the strip, densest at the top of the pins' span, where the markers were. Commit 6075487
places the grid pins on every fourth M4 track from the bottom of the band, over 52 um.

==============================  ===================  ===================  ===================
figure                          carrier-route-16     carrier-route-17     carrier-route-18
==============================  ===================  ===================  ===================
die, um                         202.18 x 202.77      201.96 x 202.23      201.96 x 202.23
setup / hold at the final, ps   +13.3 / +5.9         +9.0 / +3.3          +10.9 / +4.7
clock insertion at SS, ps       358.1                349.1                336.1
hold buffers                    1,571                1,543                1,312
==============================  ===================  ===================  ===================

The clock insertion of the first two runs missed the plan's 340 ps. On carrier-route-16 the tree
builder had padded nearly every branch to one latency, with chains of buffers of one load, and its
answer moved by 22 ps between runs whose netlists differ little; no setting of the tree was
changed on this pass.
``make clock-tree-pucch_carrier`` on carrier-route-18: flops 305.3 to 336.1 ps, SRAMs 313.1 to
321.0 ps, skew 30.8 ps, port registers within 11.4 ps of the flops' mean.
``make margins-pucch_carrier RUN_pucch_carrier=carrier-route-18``::

    margin: 6_detail_place PASS: setup 21.0 ps against 4, predicts 17.0 ps, off by +6.1 ps; hold - against -
    margin: 7_cts FAIL (setup, prediction): setup -24.3 ps against -10, predicts -14.3 ps, off by -25.2 ps; hold 5.3 ps against 0
    margin: 8_global_route FAIL (setup): setup -17.9 ps against -7, predicts -10.9 ps, off by -21.8 ps; hold 5.3 ps against 0
    margin: 10_eco PASS: setup 10.9 ps against 0, predicts 10.9 ps, off by +0.0 ps; hold 4.7 ps against 0
    margin: 11_finish PASS: setup 10.9 ps against 0, predicts 10.9 ps, off by +0.0 ps; hold 4.7 ps against 0
    margins: carrier-route-18 FAIL: 2 of 5 checkpoints failed, 1 predictions off by more than 25 ps

The partition's rows, built from carrier-route-8, held on the eighth pass and miss here at the
clock tree and the global route, as the top's have on every pass; ``margin_table`` stays in
``signoff/pending``.

Top
---

top-route-24 routed on carrier-route-18's views with 20 gcell edges into the adjusted capacity
after the global route (all with free tracks) and no router marker. Its ECO ended at setup
+40.1 ps at SS and hold +6.6 ps at FF in two rounds. ``make input-budget`` then read the scan
inputs 8.8 ps over their budget in shift mode, under the plan's margin of 10 ps
(``u_carrier1/scan_in[6]`` and ``scan_in[9]`` at 28.8 ps against 20 ps), since the layout's
repair times the functional constraints alone. The scripted stage ``10_1_eco_inputs`` puts one
RVT hold buffer in front of each of the two pins, 1.5 um outside the partition, and routes the
split nets again; it left no marker, and the final stage's setup and hold did not move.
``make input-budget`` after it, the same in both modes::

    input budget: grid     earliest   16.6 ps at u_carrier0/grid_data[91], budget 0 ps, 16.6 ps left, PASS
    input budget: link     earliest   40.7 ps at u_carrier1/user_valid, budget 30 ps, 10.7 ps left, PASS
    input budget: control  earliest   38.6 ps at u_carrier1/rst_n, budget 25 ps, 13.6 ps left, PASS
    input budget: scan     earliest   31.7 ps at u_carrier1/scan_in[1], budget 20 ps, 11.7 ps left, PASS
    input budget: every group keeps the margin of 10 ps

``make clock-tree-pucch_rx``: the partitions' flops are clocked 482.0 to 512.9 ps flat (skew
30.8 ps in each), the top's own flops on average 489.3 ps against the partitions' 488.3 ps.
``make flat-timing``: func setup +8.2 ps at SS and hold +5.2 ps at FF, shift setup +245.0 ps at
SS and hold +5.2 ps at FF; no flat figure is negative. ``make hold-buffers-pucch_rx``: 956 hold
buffers. ``make margins-pucch_rx RUN_pucch_rx=top-route-24`` fails at placement, the clock tree
and the global route, as on the earlier passes.

Sign-off
--------

Both levels ran the sign-off command's whole run with ``--record``, the partition first, each
alone (the partition's run beside the top's layout, the top's beside a run of ``.ci/run`` on a
clean clone of 06e23df), and both passed::

    figures: ... power_mw=38.184 period_ns=0.9042 setup_slack_ns=0.010932 hold_slack_ns=0.004691 timed_endpoints=76868 ...
    SIGNOFF PASS pucch_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=166.58 period_ns=0.9042 setup_slack_ns=0.040122 hold_slack_ns=0.008676 timed_endpoints=28174 ...
    SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's earlier runs on this pass failed: carrier-route-16 on the die area goal, and
carrier-route-17 on mutants (above). Both wrote their figures to ``runs/signoff.csv``, which the
runs of carrier-route-18 and top-route-24 then wrote again. The top's bench passed 16 of 16 items.
Mutants: the partition caught 27 of 30 (survivors 1, 16 and 21, as before), the top 29 of 30 over
all modules and 16 of 20 in its control logic (the survivors of release 1.1), each with its extra
bench (record "Mutation runs").

===============================  ===================  ===================
figure                           eighth pass          ninth pass
===============================  ===================  ===================
partition setup / hold, ps       +10.4 / +5.2         +10.9 / +4.7
top setup / hold, ps             +16.7 / +5.5         +40.1 / +8.7
partition power, mW              38.65                38.18
die power at the workload, mW    168.49               166.58
partition hold buffers           1,546                1,312
top hold buffers                 1,364                956
partition cells                  69,489               67,753
top cells                        43,603               42,119
top synthesis cells              34,252               33,420
partition die, um                202.18 x 202.50      201.96 x 202.23
clock insertion, partition, ps   330.4                336.1
IR drop, two levels, VDD / VSS   1.358% / 1.428%      1.413% / 1.511%
===============================  ===================  ===================

Own checks
----------

The 18 checks of ``make signoff`` ran one at a time on the project's build, not in one ``make
signoff``, with ``RUN_pucch_carrier=carrier-route-18 RUN_pucch_rx=top-route-24``; those of the top
that read its final stage ran again after the delay ECO. 16 passed. ``margins-pucch_carrier`` and
``margins-pucch_rx`` failed, as above, and stand in ``signoff/pending``. ``input-budget`` failed
before the ECO and passed after it. ``ir-sum``, after both sign-off runs::

    target: ir_drop_VDD_pct 1.413 3 PASS
    target: ir_drop_VSS_pct 1.511 3 PASS
    ir: 0 rails over 3%

``signoff lock`` passed, and ``.ci/run`` on a clean clone of 06e23df with an empty HOME passed all
15 steps in about 41 minutes.

Left unchecked on this pass: the unit wire values, the path correlation and the power by unit
and class were not measured again, and the clean-checkout run of release 1.2 has not been made.
The partition's and the top's mutation checks pass with their extra benches, which a release run
does not count; on the receiver's bench alone the partition reads 25 of 30, under its bar.
