Seventh full pass
=================

The seventh pass carries two fixes of the soft buffer and a hold repair that keeps the kit's
don't-use list, and rebuilt both levels on them. Its partition is run carrier-route-14 and its top
run top-route-20. The "before" columns are the sixth pass, carrier-route-8 and top-route-15
(record "Sixth full pass").

Soft buffer
-----------

Records of a slot that the parity no longer took were dropped only when their slot number matched
the slot that the parity streamed last, which moved on at every stream end. A carrier whose slot
end came late while the parity was busy with another slot, whose records of a slot that streamed at
its deadline arrived after a later slot had streamed, or that ended the open slot again after its
``stat_done``, offered records that were neither taken nor dropped, and stayed busy until
``rst_n``. The soft buffer now keeps a flag for each carrier and slot number, set when the slot
starts to stream without that carrier's ``stat_done``, when its slot end is late and when it ends
the open slot again after finishing it, and cleared by its ``stat_done`` for the slot.

A remembered slot started its deadline count only when the stream before it ended, so with four
carriers sending three slots back to back slot 18 left 80,218 cycles after its last element. Each
parity now has two timers, one for the open slot and one for the remembered slot or the late
window, and they change roles when a remembered slot opens.

The soft buffer's unit testbench has five new cases. On the previous RTL they fail:

::

    FAIL carrier 0 slot 4 user 17 not taken
    FAIL carrier 1 slot 10 user 22 not taken
    FAIL carrier 0 slot 16 user 28 not taken
    FAIL remembered slot's deadline from its slot end: stream 163 cycles after the count started, expected 101 to 110
    FAIL missed bits of slots 6 and 8: got 2, expected 3
    FAIL records after slot 8's deadline: got 2, expected 1

On the new RTL every case passes in both simulators, and the top's bench, coverage and mutation
checks of the sign-off command pass (``make signoff-design-top``: bench 16 of 16, mutants 3 of 3
items).

Runs of the pass
----------------

=================  ========  ==============================================================
run                commit    what it found
=================  ========  ==============================================================
carrier-route-9    [1]       the kit's don't-use list kept, RVT buffers alone: 1,777 hold
                             buffers, as carrier-route-7, over the target of 1,611
carrier-route-10   [1]       not judged: two runs wrote one folder, one of them with a chain
                             trace that stopped at the first inverter of a link
carrier-route-11   [1]       chains regrouped by leaf, and each store macro's clock gate
                             lifted until the macro led its earliest input register by
                             15 ps on the estimate: 1,886, 575 of them on SRAM inputs
carrier-route-12   [1]       the same with lifts bounded to 30 ps ahead of the flops' mean:
                             1,588, 286 on SRAM inputs
carrier-route-13   a768476   chains regrouped and the grid inputs budgeted at 15 ps: 1,282
top-route-16       a768476   the top on carrier-route-13's views: 1,831 hold buffers at the
                             clock tree, global route failed on 1,116 gcells by the die's
                             west edge
carrier-route-14   471065f   chains regrouped, grid budget 0: 1,546; every partition
                             target met; SIGNOFF PASS
top-route-17       [2]       the top on carrier-route-14's views (see Top)
top-route-18       [3]       the same with other layout constraints (see Top)
top-route-19       15afb27   the same (see Top)
top-route-20       be1ee7d   the same; SIGNOFF PASS
=================  ========  ==============================================================

[1] The flow of c3177ab with the hold list of a768476 (the RVT BUFx2 to BUFx4 alone). The
chains of carrier-route-11 and -12 are regrouped as in a768476.
[2] The flow of 471065f on a netlist synthesized against carrier-route-13's views (see Top).
[3] The flow of 15afb27 with the layout constraints given under Top.

The trials ran in work trees of their own; carrier-route-14 was built in one and its build copied
into the project's, where ``make`` found every stage up to date.

Partition
---------

Hold buffers
~~~~~~~~~~~~

Hold buffers at the final stage by endpoint (``make hold-buffers-pucch_carrier``):

==================  ================  ================  ================  ================  ================  ================
endpoint            carrier-route-8   carrier-route-9   carrier-route-11  carrier-route-12  carrier-route-13  carrier-route-14
==================  ================  ================  ================  ================  ================  ================
SRAM inputs         243               252               575               286               278               114
scan data inputs    294               376               216               193               221               276
flop to flop        20                20                16                22                16                25
input ports         531               1,129             1,079             1,087             767               1,131
of which grid_data  424               854                                                   516               856
total               1,088             1,777             1,886             1,588             1,282             1,546
==================  ================  ================  ================  ================  ================  ================

carrier-route-8 used the kit's hold cells, which its configuration bars; every later run uses the
RVT BUFx2 to BUFx4 alone. Regrouping the chains by leaf left 54 of 17,836 links under one clock
gate with a hold buffer and 159 of the 493 links between gates (carrier-route-14), against 130 of
17,860 and 172 of 498 before (carrier-route-9).

The lift of the store macros' clock gates put them 15 to 72 ps ahead of their earliest input
register on the estimate after the tree, but on the extracted layout at FF they were clocked as
late as before, 174.1 against 175.8 ps on ``u_store.g_pair[0].u_high``, and the longer branch
added 5 ps of derate. The flow keeps each gate where it brings its macro nearest the flops' mean.

Raising the grid inputs' minimum input delay to 15 ps, the plan's rule on top-route-15's earliest
arrival of 28.1 ps, took 340 buffers off ``grid_data``, but the top then has to supply that delay
between its west ports and partitions 0 and 2, a strip a few microns wide, and its global route
failed there (top-route-16). The budget stays 0.

The SRAM inputs took 114 buffers on carrier-route-14 and 278 on carrier-route-13, whose netlist
and tree differ from it only through the grid budget, so carrier-route-14's 65 below the target
is thin.

Stage slacks
~~~~~~~~~~~~

Setup / hold in ps at SS, hold at the final stage the least of SS, TT and FF:

==============  ===============  ===============
stage           carrier-route-8  carrier-route-14
==============  ===============  ===============
clock tree      3.2 / 5.3        2.7 / 5.3
global route    6.6 / 5.3        7.3 / 5.4
final           14.1 / 6.0       10.4 / 5.2
==============  ===============  ===============

Clock tree
~~~~~~~~~~

``make clock-tree-pucch_carrier`` at SS on carrier-route-14: flops 304.4 to 330.4 ps, SRAMs 303.8 to
327.5 ps, insertion 330.4 ps (limit 340) and skew 26.6 ps over both (limit 40), against 308.7 to
327.4 ps and 22.1 ps on carrier-route-8. The slowest SRAM clock slew is 25.1 ps, and the port
registers lie within 10.1 ps of the flops' mean.

Margins
~~~~~~~

carrier-route-14 judged against the rows as they stand, built from carrier-route-8
(``make margins-pucch_carrier RUN_pucch_carrier=carrier-route-14``)::

    margin: 6_detail_place PASS: setup 17.2 ps against 4, predicts 13.2 ps, off by +2.8 ps; hold - against -
    margin: 7_cts PASS: setup 2.7 ps against -10, predicts 12.7 ps, off by +2.3 ps; hold 5.3 ps against 0
    margin: 8_global_route PASS: setup 7.3 ps against -7, predicts 14.3 ps, off by +3.9 ps; hold 5.4 ps against 0
    margin: 10_eco PASS: setup 10.4 ps against 0, predicts 10.4 ps, off by +0.0 ps; hold 5.2 ps against 0
    margin: 11_finish PASS: setup 10.4 ps against 0, predicts 10.4 ps, off by +0.0 ps; hold 5.2 ps against 0

Top
---

The top took five runs to route on the partition's views without the kit's hold cells, which
had padded each grid bit with one cell on top-route-15. Its hold repair pads the grid streams
next to the die's west ports, and the ports of partitions 0 and 2 lie a few microns from those
partitions' pins, so that strip takes nearly all of the grid streams' hold delay.

===============  ==================================  ============================================
run              layout constraints over sign-off    result
===============  ==================================  ============================================
top-route-16     grid 20 ps earlier, +10 ps hold     on carrier-route-13 (grid budget 15 ps):
                 uncertainty at the partitions'      1,831 hold buffers at the clock tree, global
                 clock pins                          route failed on 1,116 gcells by the west edge
top-route-17     the same                            routed; its ECO ended 7.2 ps short on
                                                     u_carrier2's grid paths, and the links kept
                                                     2.3 ps over their budget; netlist synthesized
                                                     against carrier-route-13's views
top-route-18     grid 5 ps earlier, +20 ps           1,780 hold buffers at the clock tree, global
                                                     route failed on 564 gcells by the west edge
top-route-19     grid 20 ps earlier, +10 ps          1,926 at the clock tree, 1,390 of them on
                                                     grid_data and 1,696 within 20 um of the west
                                                     edge; global route failed on 1,475 gcells
top-route-20     grid 5 ps later, +20 ps             1,335 at the clock tree, routed with two
                                                     gcell edges over their free tracks, ECO
                                                     setup +19.7 and hold +5.1 ps on the layout
                                                     constraints
===============  ==================================  ============================================

A make call that also rebuilt the partition's views hashed the old ones and kept top-route-17's
netlist, synthesized against carrier-route-13's views, so a clean build does not give that run
again; 15afb27 builds the views first.

top-route-20 holds 1,405 hold buffers (795 on top-route-15) and 43,111 cells. ``make
input-budget`` on it (FF, the sign-off constraints)::

    input budget: grid     earliest   35.8 ps at u_carrier2/grid_data[134], budget 0 ps, 35.8 ps left, PASS
    input budget: link     earliest   25.5 ps at u_carrier1/user_valid, budget 30 ps, -4.5 ps left, FAIL
    input budget: control  earliest   31.5 ps at u_carrier3/rst_n, budget 25 ps, 6.5 ps left, FAIL, under the margin
    input budget: scan     earliest   47.8 ps at u_carrier1/scan_in[0], budget 20 ps, 27.8 ps left, PASS

The links and control inputs miss the plan's margin, and ``u_carrier1/user_valid`` arrives before
its budget. The top's hold repair pads only what the partition's views ask, which lies below the
budget where the partition keeps slack inside, and 20 ps more uncertainty at the partitions'
clock pins did not raise these arrivals (2.3 ps over the links' budget on top-route-17, 4.5 ps
under it on top-route-20). Flat timing, which holds the top and the partitions together on the
extracted layouts, passes (``make flat-timing``)::

    timing: flat func ss setup worst 10.1 ps, total 0.0 ps, 0 endpoints failing
    timing: flat func ff hold worst 5.1 ps, total 0.0 ps, 0 endpoints failing
    timing: flat shift ss setup worst 300.3 ps, total 0.0 ps, 0 endpoints failing
    timing: flat shift ff hold worst 5.1 ps, total 0.0 ps, 0 endpoints failing

The same check's session on the partition's views reads -6.2 ps of setup at SS on
``u_carrier1/grid_ready`` to ``grid1_ready``; the sign-off command's slack check, which also times
the views, passes, and the flat figure passes. The input budget stays open in ``signoff/pending``.

Margins of top-route-20 against the rows as they stand, built from top-route-15::

    margin: 6_detail_place PASS: setup 16.8 ps against 14, predicts 2.8 ps, off by -16.9 ps; hold - against -
    margin: 7_cts FAIL (setup, prediction): setup -44.2 ps against -36, predicts -8.2 ps, off by -27.9 ps; hold 5.6 ps against -1
    margin: 8_global_route FAIL (prediction): setup 6.7 ps against -148, predicts 154.7 ps, off by +135.0 ps; hold 5.4 ps against -1
    margin: 10_eco PASS: setup 19.7 ps against 0, predicts 19.7 ps, off by +0.0 ps; hold 5.1 ps against 0
    margin: 11_finish PASS: setup 19.7 ps against 0, predicts 19.7 ps, off by +0.0 ps; hold 5.1 ps against 0

``make clock-tree-pucch_rx``: the top's own tree reaches its registers in 466.9 to 515.9 ps at SS,
the slowest SRAM clock slew is 27.4 ps, the port registers lie within 8.4 ps of the mean, and in
flat timing the partitions' flops are clocked on average 21.8 ps from the top's own (limit 30).

Sign-off
--------

Both levels ran the sign-off command's whole run with ``--record``, the partition first, and both
passed::

    figures: ... power_mw=38.649 period_ns=0.9042 setup_slack_ns=0.010416 hold_slack_ns=0.005173 timed_endpoints=76802 ...
    SIGNOFF PASS pucch_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=168.33 period_ns=0.9042 setup_slack_ns=0.019698 hold_slack_ns=0.006692 timed_endpoints=27950 ...
    SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutation count stays 27 of 30 (survivors 1, 16 and 21, as before). Their figures
are in ``runs/signoff.csv``.

===============================  ===================  ===================
figure                           sixth pass           seventh pass
===============================  ===================  ===================
partition setup / hold, ps       +14.1 / +6.0         +10.4 / +5.2
top setup / hold, ps             +11.8 / +7.1         +19.7 / +6.7
partition power, mW              38.66                38.65
die power at the workload, mW    167.95               168.33
partition hold buffers           1,088 (hold cells)   1,546 (RVT buffers)
top hold buffers                 795                  1,405
partition cells                  68,983               69,489
top cells                        41,270               43,111
IR drop, two levels, VDD / VSS   1.355% / 1.430%      1.358% / 1.428%
===============================  ===================  ===================

The project's own checks of ``make signoff`` ran one at a time on the project's build, not in
one ``make signoff``: 16 of the 18 passed. ``margins-pucch_rx`` and ``input-budget`` failed, as
above, and stand in ``signoff/pending``. The unit wire values, the path correlation and the
power by unit and class were not measured again on this pass, and the clean-checkout run of
release 1.2 has not been made.
