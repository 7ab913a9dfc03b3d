Eighth full pass
================

The eighth pass rebuilt both levels once, on three mends of the soft buffer (commits 8391d38 and
5ea5d09) and on detail placement that keeps the kit's don't-use list (commits c2a0fca and
36b2a4d). Its partition is run carrier-route-15 and its top run top-route-21, both built from
commit 5ea5d09 on an empty build folder, at the default thread counts. The "before" figures are
the seventh pass, carrier-route-14 and top-route-20 (record "Seventh full pass"). No ECO script or
metal change was made on the seventh pass's layouts, so none is kept for this one.

Soft buffer
-----------

A late slot end ended twice. The soft buffer dropped a late processing's records by a flag for
each carrier and slot number, cleared at any ``stat_done`` of that carrier for that slot, and
otherwise by the slot number that the parity streamed last, which moves on at the next stream. A
carrier that ended a late slot twice lost its flag at its first ``stat_done``, and once a later
slot of the parity had streamed, the second processing's records were neither taken nor dropped,
and the carrier stayed busy until ``rst_n``. A carrier that ended the open slot twice before its
first ``stat_done`` got no flag at all. Commit 8391d38 took the flags out: a record was written
while its slot was open on its parity, held while its slot was remembered there, and otherwise
taken and dropped.

A remembered slot behind a restarted slot. A remembered slot opened only when the stream ahead of
it ended, and the open slot's count restarts at each of its slot ends, so a carrier that ended
the open slot late kept the parity past the remembered slot's deadline, and the remembered slot
then opened with its count run out and closed with no stream. Commit 8391d38 gave each of the
four deadline timers an output that rises 512 cycles (``NEAR_LEAD``) before it expires; while a
slot is remembered and its timer is near, the open slot's count expires at once, so the open slot
streams with what has arrived and the remembered slot opens with its own count still running.

Records of a late processing taken by a later slot with the same number. 8391d38 classified a
record by its slot number alone, and counted a ``stat_done`` the same way, so the records and
done pulse of a processing that answered a late slot end, or of one still owed for a slot whose
stream had started, were taken by any later slot with the same number that opened or was
remembered before the processing ended. Commit 5ea5d09 keeps, for each carrier, its slot ends not
yet answered by ``stat_done``, oldest first, with what each was answered with (the open slot,
the remembered slot or nothing), and matches each record and done pulse to the oldest entry of its
slot number. A stream's start leaves its slot's entries with nothing, and a remembered slot's
entries follow it when it opens. A disabled carrier whose ``stat_busy`` has been low for two
cycles has its entries cleared, because disabling drops its queued slots; the top passes its
registered ``stat_busy`` to the soft buffer for this. A partition has at most four slot ends
outstanding, the size of each list.

The soft buffer's unit testbench has six new cases, three with each commit. With the bench of
5ea5d09, the RTL of 15d2160 and of 8391d38 fail as follows (Verilator; the ports that those
versions lack were added to them unconnected)::

    15d2160:
    FAIL carrier 1 slot 10 user 43 not taken
    FAIL carrier 1 slot 10 user 44 not taken
    FAIL carrier 1 slot 16 user 50 not taken
    FAIL streams of slots 2 and 4: got 1, expected 2
    FAIL records of slots 2 and 4: got 2, expected 3
    FAIL missed bits of slots 2 and 4: got 7, expected 6
    FAIL new slot 10 at its deadline: stream 12 cycles after the count started, expected 101 to 110
    FAIL records of the new slot 10: got 3, expected 1
    FAIL missed bits of the new slot 10: got 0, expected 2
    8391d38:
    FAIL new slot 10 at its deadline: stream 12 cycles after the count started, expected 101 to 110
    FAIL records of the new slot 10: got 3, expected 1
    FAIL missed bits of the new slot 10: got 0, expected 2
    FAIL records of slots 16 and 12: got 3, expected 2
    FAIL new slot 12 streamed 93 cycles after its slot end, expected 101 to 110

On 5ea5d09 every case passes in Verilator and in the four-state simulator. The case of a carrier
disabled while it owes a slot passes on the older RTL, which kept no list; with the clear of the
list taken out of 5ea5d09 it fails (``records of the new slot 4: got 0, expected 2``). Five earlier
cases sent slot ends for which the bench never sent a ``stat_done``, which a partition does not do
(interface, Slot sequencing); 5ea5d09 held those as owed and matched later done pulses of the same
slot number to them. Those cases now send the missing done pulses after their checks, their checks
are unchanged, and they pass on 15d2160 and 8391d38 as before.

One weakness is left and stands in the interface: where the done pulse of an empty list overtakes
that of the slot before it and both carry the same slot number (the same slot ended twice, with
its list emptied by a table write in between), the done pulse is matched to the older slot end. No
test covers it.

Detail placement and the kit's don't-use list
----------------------------------------------

``flow/detail_place.tcl`` bars every SLVT cell for its first setup repair and frees them where
the worst slack is still negative. Freeing them also lifted the kit's bar on its SLVT xp and x1p
cells, and nothing set it again in that stage. Commit c2a0fca sets the generated don't-use list
again right after the SLVT cells are freed.

How the netlists were checked: the target check counts every cell of a level whose master matches
a pattern of the generated don't-use list (``DONT_USE_CELLS`` of ``build/tech/tech.mk``), except
the RVT SDFH and ICG cells that the scan swap and clock gating place by name (commit 36b2a4d), and
fails on any. It is seen to fail on a layout whose ten inverters were moved onto INVxp67 and
INVxp33_SL (``tests/targets/bad_layout.tcl``). On this pass it read ``barred_cells 0`` at the
scan swap and at the final stage of both levels (``make targets-pucch_carrier`` and ``make
targets-pucch_rx``, with the final netlists of carrier-route-15 and top-route-21). Detail
placement met setup before freeing SLVT cells at both levels (``detail place: worst slack 19.4 ps
without new SLVT`` in the partition, 24.1 ps at the top), so the mended branch did not run on this
pass; the unrecorded top trial on 36b2a4d (below) did run it, and was not checked for barred
cells.

Runs of the pass
----------------

=================  ========  ==============================================================
run                commit    what it found
=================  ========  ==============================================================
carrier-route-15   5ea5d09   the same layout as carrier-route-14 (the partition's sources
                             did not change): 69,489 cells, 1,546 hold buffers; SIGNOFF
                             PASS
top-route-21       5ea5d09   the top on carrier-route-15's views; SIGNOFF PASS
=================  ========  ==============================================================

carrier-route-15 was built while the working tree still held the sources of 809a20c, whose
partition files equal those of 5ea5d09 (the two commits after it change the top's soft buffer,
its unit bench and the interface). An unrecorded top trial on 36b2a4d's sources, at four
threads and stopped before extraction, is not counted.

Partition
---------

The partition's flow reads the same inputs as on carrier-route-14 and gave the same layout:
setup +10.4 ps at SS, hold +5.2 ps at FF at the final stage; 69,489 cells; 1,546 hold buffers
(``make hold-buffers-pucch_carrier``); 5.1% SLVT; 58.4% utilization routed.
``make margins-pucch_carrier RUN_pucch_carrier=carrier-route-15``::

    margin: 6_detail_place PASS: setup 17.2 ps against 4, predicts 13.2 ps, off by +2.8 ps; hold - against -
    margin: 7_cts PASS: setup 2.7 ps against -10, predicts 12.7 ps, off by +2.3 ps; hold 5.3 ps against 0
    margin: 8_global_route PASS: setup 7.3 ps against -7, predicts 14.3 ps, off by +3.9 ps; hold 5.4 ps against 0
    margin: 10_eco PASS: setup 10.4 ps against 0, predicts 10.4 ps, off by +0.0 ps; hold 5.2 ps against 0
    margin: 11_finish PASS: setup 10.4 ps against 0, predicts 10.4 ps, off by +0.0 ps; hold 5.2 ps against 0
    margins: carrier-route-15 PASS: every checkpoint meets its row, every prediction within 25 ps

Top
---

The top's synthesis read 34,252 cells (the sign-off run's count) against 33,598 on top-route-20;
the soft buffer's lists of owed slot ends are part of the difference, which was not broken down
by unit. Detail placement met
setup without new SLVT cells (+24.1 ps); the clock tree read -58.6 ps and the global route
-21.8 ps, and the routed ECO's two rounds ended at setup +16.7 ps at SS and hold +5.1 ps at FF,
with no router marker. ``make margins-pucch_rx RUN_pucch_rx=top-route-21``::

    margin: 6_detail_place PASS: setup 29.7 ps against 14, predicts 15.7 ps, off by -1.0 ps; hold - against -
    margin: 7_cts FAIL (setup, prediction): setup -58.6 ps against -36, predicts -22.6 ps, off by -39.3 ps; hold 5.4 ps against -1
    margin: 8_global_route FAIL (prediction): setup -21.8 ps against -148, predicts 126.2 ps, off by +109.5 ps; hold 5.7 ps against -1
    margin: 10_eco PASS: setup 16.7 ps against 0, predicts 16.7 ps, off by +0.0 ps; hold 5.1 ps against 0
    margin: 11_finish PASS: setup 16.7 ps against 0, predicts 16.7 ps, off by +0.0 ps; hold 5.1 ps against 0
    margins: top-route-21 FAIL: 2 of 5 checkpoints failed, 2 predictions off by more than 25 ps

The top's rows still come from top-route-15, and ``margin_table`` stays in ``signoff/pending``.

``make input-budget`` on top-route-21, the same in both modes::

    input budget: grid     earliest   29.2 ps at u_carrier2/grid_data[168], budget 0 ps, 29.2 ps left, PASS
    input budget: link     earliest   42.1 ps at u_carrier3/user_valid, budget 30 ps, 12.1 ps left, PASS
    input budget: control  earliest   37.3 ps at u_carrier3/rst_n, budget 25 ps, 12.3 ps left, PASS
    input budget: scan     earliest   44.4 ps at u_carrier0/scan_in[1], budget 20 ps, 24.4 ps left, PASS
    input budget: every group keeps the margin of 10 ps

On top-route-20 the links had kept -4.5 ps and the control inputs 6.5 ps. The layout constraints
did not change between the two; the causes of the change were not traced. ``input_budget`` leaves
``signoff/pending``.

``make clock-tree-pucch_rx``: the partitions' flops are clocked 501.0 to 528.0 ps flat (skew
26.0 ps in each), the top's own flops on average 515.3 ps against the partitions' 514.2 ps, and the
slowest SRAM clock slew is 28.2 ps. ``make flat-timing``: func setup +10.1 ps at SS and hold
+5.2 ps at FF, shift setup +250.1 ps at SS and hold +5.2 ps at FF; no flat figure is negative.
``make hold-buffers-pucch_rx``: 1,364 hold buffers, 3.1% of the logic cells.

Sign-off
--------

Both levels ran the sign-off command's whole run with ``--record``, the partition first, each
alone (the partition's run beside the top's layout), and both passed::

    figures: ... power_mw=38.649 period_ns=0.9042 setup_slack_ns=0.010416 hold_slack_ns=0.005173 timed_endpoints=76802 ...
    SIGNOFF PASS pucch_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=168.49 period_ns=0.9042 setup_slack_ns=0.01671 hold_slack_ns=0.005488 timed_endpoints=28174 ...
    SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's bench passed 16 of 16 items on the new soft buffer. Mutants: the partition caught 27 of
30 (survivors 1, 16 and 21, as before), the top 29 of 30 over all modules and 16 of 20 in its
control logic (survivors 3, 90, 92, 108 and 109, those of release 1.1; none lies in the soft
buffer). Their figures are in ``runs/signoff.csv``.

===============================  ===================  ===================
figure                           seventh pass         eighth pass
===============================  ===================  ===================
partition setup / hold, ps       +10.4 / +5.2         +10.4 / +5.2
top setup / hold, ps             +19.7 / +6.7         +16.7 / +5.5
partition power, mW              38.65                38.65
die power at the workload, mW    168.33               168.49
partition hold buffers           1,546                1,546
top hold buffers                 1,405                1,364
partition cells                  69,489               69,489
top cells                        43,111               43,603
top synthesis cells              33,598               34,252
IR drop, two levels, VDD / VSS   1.358% / 1.428%      1.358% / 1.428%
===============================  ===================  ===================

Own checks
----------

The 18 checks of ``make signoff`` ran one at a time on the project's build, not in one ``make
signoff``, with ``RUN_pucch_carrier=carrier-route-15 RUN_pucch_rx=top-route-21``.
16 passed at the first try. ``margins-pucch_rx`` failed, as above, and stands in
``signoff/pending``. ``ir-sum`` ran while the partition's sign-off run was still going, before
either level's report existed, and failed for that reason (``can't read
build/signoff/pucch_carrier/report.json``); run again after both sign-off runs, it passed::

    target: ir_drop_VDD_pct 1.358 3 PASS
    target: ir_drop_VSS_pct 1.428 3 PASS
    ir: 0 rails over 3%

The unit wire values, the path correlation and the power by unit and class were not measured again
on this pass, and the clean-checkout run of release 1.2 has not been made.
