Mutation runs
=============

mutants-1 ran the sign-off mutation check on both levels at commit d5ff92e, once every bench run
passed.

A race in the flattened accumulator
-----------------------------------

Before any mutant was drawn, the check's own reference run failed: with no mutant on, the workload run
gave wrong records for the RTL as the mutation front end reads it::

    slot 6 record 1: got 04601fff7fff7fff, expected 046012f50ae10a8b

The cause was found by replacing one module at a time with the front end's flattened version in the
compiled-simulator build of the testbench. Only ``covariance_accum`` failed, and in its unit testbench
the PRB exponent came out as 0 where 28 was expected, although the value presented to the register
(``leading_one``) was the same in both builds. The same flattened module passes the unit testbench in
the four-state simulator. The accumulator's gated registers load from one another on the same edge,
and the compiled simulator evaluates two of the derived clocks in the wrong order once the module is
flat, so one register misses its load.

The accumulator is therefore simulated as written during the mutation check (``[[mutants.keep]]`` in
both configurations), so no mutant is drawn inside it. Note that the netlist simulation of the sign-off
run uses the same compiled simulator on a flat netlist, where the same race can appear; it has not
been run yet.

Result
------

==================  ===================  ==============  =========
level               all modules          control logic   bars
==================  ===================  ==============  =========
``pucch_carrier``   24 of 30 (80%)       20 of 20        85%, 70%
``pucch_rx``        25 of 30 (83.3%)     16 of 20        85%, 70%
==================  ===================  ==============  =========

Each run took about 4 minutes. The survivors are listed in the pending list and are answered by better
tests in the testbench, never by changes to the design.

Second mutation run (mutants-2, commit e9f83fb)
-----------------------------------------------

The survivors were answered by new runs of the testbench: a wide-window run (a lane read that meets a
whitening write now returns a different estimate), a held-results run (window 0, a disabled carrier
whose table holds users, results held at the port, back-to-back APB accesses read back), the
crowded-PRB run, and deadlines on both slot parities. None of them reaches inside the design.

==================  ===================  ==============  =========
level               all modules          control logic   bars
==================  ===================  ==============  =========
``pucch_carrier``   27 of 30 (90.0%)     20 of 20        85%, 70%
``pucch_rx``        29 of 30 (96.7%)     15 of 20        85%, 70%
==================  ===================  ==============  =========

The remaining survivors change nothing that a port can show, by the reasoning below, and stay listed:

- ``shift_transform.sv:681`` (``pipe_empty`` inverted in the logic of ``used``): it moves the clear of
  one bit to earlier cycles of the cover-3 set, which never reads it.
- ``shift_transform.sv:201`` (bit 5 of a part-select index): the compiled simulator drops that bit of
  the index, so the mutant computes the design's value; a four-state simulator would give X.
- ``twiddle_mac.sv:55`` and ``twiddle_mac.sv:161`` (the multiply-accumulate's freeze and pick load):
  the transform's pipeline never freezes in any run, because a refused store request lasts at most two
  cycles and estimate results come at most every four.
- ``combine_lane.sv:93`` (row 7's data register loads on every data row): rows are written in order
  and read only after row 7, so the extra loads are overwritten first. This rests on reasoning, not on
  a trace of the row order.
- ``cholesky_engine.sv:149``, ``combine_ctrl.sv:504`` and ``shift_transform.sv:531``: the other terms of
  the mutated condition are always 0 in those states, or the register is cleared on entry to the only
  state that reads it.

The twelve runs took 34.5 s together in the compiled simulator once the user table was loaded with a
faster pclk outside the workload run (41 s before).

Survivors in release 1.1
------------------------

The list above names its lines as the RTL of commit e9f83fb had them; the RTL has since gained the
status registers and the engine's entries, which moved some lines. These are the survivors as the
release's own runs report them (carrier-release-2 and top-release-2 at commit 3849b9e, record
"Release 1.1 from a clean checkout"), with the lines of that commit:

==================  ===================  ==============  =========
level               all modules          control logic   bars
==================  ===================  ==============  =========
``pucch_carrier``   27 of 30 (90.0%)     20 of 20        85%, 70%
``pucch_rx``        29 of 30 (96.7%)     16 of 20        85%, 70%
==================  ===================  ==============  =========

=========  ======================================  ===============================================
level      survivor as the run names it            reasoning above
=========  ======================================  ===============================================
partition  1: ``shift_transform.sv:538``,          ``shift_transform.sv:531`` of e9f83fb
           ``user_subcarrier[0]`` stuck at 1 in
           the reset branch
partition  16: ``shift_transform.sv:688``,         ``shift_transform.sv:681`` of e9f83fb
           ``pipe_empty`` inverted in the logic
           of ``used``
partition  21: ``shift_transform.sv:203``, bit 5   ``shift_transform.sv:201`` of e9f83fb
           of the index constant of
           ``ncs[4 * symbol +: 4]``
top        3: ``twiddle_mac.sv:55``, ``freeze``    ``twiddle_mac.sv:55``
           stuck at 0 in the logic of
           ``swap_in``
top        90: ``cholesky_engine.sv:149``,          ``cholesky_engine.sv:149``
           ``finishing`` stuck at 0 in the logic
           of ``release_now``
top        92: ``combine_lane.sv:93``, row 7's     ``combine_lane.sv:93``
           data load stuck at 1
top        108: ``twiddle_mac.sv:161``,            ``twiddle_mac.sv:161``
           ``pick_load`` stuck at 1
top        109: ``shift_transform.sv:155``,        none: this draw is new. It freezes the
           ``result_valid`` stuck at 1 in          pipeline during any refused store request in
           ``estimate_mode && result_valid``, in   estimate mode, with or without a result
           the logic of ``freeze``                 waiting. Why no run shows it was not traced;
                                                   it stays listed
=========  ======================================  ===============================================

The mutant that the e9f83fb list names at ``combine_ctrl.sv:504`` was not drawn in these runs. The
draw is not the same from run to run: the partition's ``--record`` run of carrier-route-6 set
mutants 1 and 27 aside by the command's rule and drew others in their place, and caught 28 of 30.

How close the partition stands to its bar
-----------------------------------------

The partition's count of 30 depends on the command's own analyses, not only on the bench. Five of
its drawn mutants change nothing that a run can show: 16 and 21 by the reasoning above, and 1
(``shift_transform.sv:538``), 17 (a data bit of the ``used`` memory's write) and 27
(``shift_transform.sv:490``, ``list_request`` in the logic of ``wdata_load``), which the command
either proves equivalent, sets aside by its rule for RAM pins, or, when that analysis does not end in
time, counts as survivors. Runs of the mutation check on the partition with the RTL and bench of
release 1.1, all with the same draw:

=====================================  ===========================================  ==========
run                                    mutants 1, 17 and 27                         caught
=====================================  ===========================================  ==========
carrier-route-6 (``--record``)         1 and 27 set aside, 17 not a survivor        28 of 30
carrier-release-2 (``--release``)      1 survived; 17 and 27 not survivors          27 of 30
``make ci`` on clean clones (five)     1 and 27 set aside, 17 not a survivor        28 of 30
``make ci`` in three streams (busier)  1 survived, 27 set aside, 17 not a survivor   27 of 30
``--only mutants`` with 14 busy cores  1 and 27 set aside, 17 not a survivor        28 of 30
``--only mutants`` on two cores        1 and 17 proved, 27 set aside                28 of 30
=====================================  ===========================================  ==========

Both runs that counted mutant 1 as a survivor ran beside other heavy work (the release's whole
sign-off and a busier CI).

What bounds these analyses
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``patience`` key of the sign-off configuration was tried on the partition to give these
analyses more time. It does not reach them. Each analysis is one run of ABC's ``pdr`` under a limit
of CPU time (``prlimit --cpu=18`` here, from the size of the model), and each mutated bench run
under a CPU limit of its own (``ulimit -S -t``, ten seconds plus five times the run's time without
a mutant, 17 to 40 s). ``patience`` multiplies only the wall-clock time-outs around them, which
never bind in this check. A run of ``--only mutants`` with ``patience = 3`` on a machine loaded
with two layout runs and a simulation (load average 17, 15 cores) wrote the same limits into
every command line (the ``.cmd`` files in ``mutants/proofs`` and ``mutants/bench0``). The
partition's configuration therefore sets no ``patience``.

The logs of the analyses give the CPU time that each took against its limit of 18 s:

=====================================  ==============================  ===============================
mutant                                 carrier-route-6 (``--record``)  ``--only mutants``, load 17
=====================================  ==============================  ===============================
1 (``shift_transform.sv:538``)         proved in 14.6 s, set aside     proved in 15.3 s, set aside
17 (``used`` memory's write data)      proved in 0.02 s, equivalent    proved in 0.02 s, equivalent
27 (``shift_transform.sv:490``)        proved in 0.5 s, set aside      proved in 0.4 s, set aside
=====================================  ==============================  ===============================

Only mutant 1 stands near its limit, at 81% to 85% of it, and only its verdict has moved between
runs. Mutants 17 and 27 end in under 3 s, including the strict second query that decides between
equivalent and set aside. The partition's count therefore rests on mutant 1 alone: 28 of 30 when
its analysis ends and 27 when it does not, both over the bar of 26. The earlier reading, that all
three could fail together and give 25, does not hold on these logs.

The loaded run also shows what happens to a mutant that stalls the bench. Its run is ended either
by the bench's watchdog (200,000 cycles, about 17 s of CPU in ``full_prb``) or by the run's CPU
limit (19 s for ``full_prb``), and the check counts both as caught. Under load the CPU limit came
first in nine mutants (verdict ``hung``). The check took 5 minutes, as before, so CI keeps its
time.

Release 1.2: the SRAM clock gates and sign-off 1.6d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.2 puts a clock gate in front of each SRAM, and the machine's sign-off command
is now version 1.6d. Two runs of ``--only mutants`` on the partition, on a machine that was also
routing the partition with eight threads (load average 6 to 9, 15 cores), both drew the same 30
mutants, set 27 others aside by the command's rule for RAM pins, unused reads and scan mode, and
caught 27 of 30, over the bar of 26:

=====================================  =============================  ==============================
analysis (``mutants/proofs``)          ``patience = 3`` (a copy of    the partition's configuration
                                       the configuration outside the  (no ``patience``)
                                       repository)
=====================================  =============================  ==============================
1 (``shift_transform.sv:538``)         cut at 18 s of CPU, empty log  cut at 18 s of CPU, empty log
16 (``shift_transform.sv:688``)        cut at 18 s of CPU in ``pdr``  cut at 18 s of CPU in ``pdr``
17 (``used`` memory's write data)      proved in 0.01 s, equivalent   proved in 0.02 s, equivalent
21 (``shift_transform.sv:203``)        cut at 18 s of CPU in ``pdr``  cut at 18 s of CPU in ``pdr``
27 (``shift_transform.sv:490``)        proved in 0.70 s, set aside    proved in 0.64 s, set aside
survivors                              1, 16 and 21                   1, 16 and 21
time of the check                      293 s                          364 s
=====================================  =============================  ==============================

Version 1.6d also runs its analysis on mutants 16 and 21, which earlier versions left to the
reasoning above, and none of the three ends within its limit. ``patience`` still does not reach
that limit: with ``patience = 3`` every command line holds the same ``prlimit --cpu=18`` (the seven
analyses of ``spread*``) and ``--cpu=20`` (the 52 proofs of ``proof*``) as without it, and the
bench runs keep their own CPU limits of 16 to 26 s. So the partition's proofs cannot be given more
time through the configuration, and its configuration sets no ``patience``: the three undecided
analyses are counted as survivors, and the count of 27 of 30 does not depend on them ending. The
three changes are the ones the reasoning above finds invisible at every port. Mutants whose bench
run stalls were ended by the CPU limit or the watchdog and counted as caught (verdict ``hung``: 10
and 11 of the 30).

The partition's ``--record`` run on carrier-route-8 (record "Sixth full pass", beside the top's
layout runs) and the sources' stream of ``make ci`` on a clean clone of the pass drew the same
mutants and caught 27 of 30 with the same three survivors; in the ``--record`` run the logs of
mutants 1 and 16 are empty and that of mutant 21 stops at 13.5 s of ``pdr``'s own clock, each cut
at the CPU limit. The top's ``--record`` run on top-route-15 caught 29 of 30 over all modules,
with the survivors of release 1.1 (3, 90, 92, 108 and 109). The ``--record`` runs of the eighth
pass (carrier-route-15 and top-route-21, on the soft buffer of commit 5ea5d09) caught 27 of 30
(survivors 1, 16 and 21) and 29 of 30 over all modules with 16 of 20 in the control logic (the
survivors of release 1.1). The release run of 1.2, whose count the release is judged on, has not been made.

The ninth pass added the slot drops of a disable (commits 619086b and 829b336), which no run of the
receiver's bench reaches, since none disables a carrier with a slot queued. The partition's
sign-off run on carrier-route-17 drew two new mutants there and caught 25 of 30, under the bar:
survivor 4, the select of a drop report's slot number (``carrier_ctrl.sv:269``), and survivor 11,
the reset value of ``stat_slot`` (``carrier_link.sv:424``), which the top reads only with a slot
end. The partition drop bench (``tests/unit/carrier_drop_tb.sv``), an extra bench of the
partition's configuration, catches both, and the top's configuration takes the carrier disable
bench (``tests/unit/carrier_disable_tb.sv``) as its extra bench for the top's new survivor 25, the
registered ``stat_dropped`` of carrier 1 stuck at 0. The ``--record`` runs of the ninth pass
(carrier-route-18 and top-route-24) caught 27 of 30 in the partition (survivors 1, 16 and 21, as
before) and 29 of 30 over all modules in the top, with 16 of 20 in the control logic (survivor 3,
and 90, 92, 108 and 109 in the control logic, those of release 1.1). An extra bench does not count
at a release: on the receiver's bench alone the partition reads 25 of 30 (83.3%), under its bar,
and the top 28 of 30 (93.3%) and 16 of 20 (80.0%).
