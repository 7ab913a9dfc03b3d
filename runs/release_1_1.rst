Release 1.1 from a clean checkout
=================================

Runs carrier-release-2 and top-release-2 are one ``make signoff`` on a fresh clone of commit
3849b9e, with no build folder, run as one command at the Makefile's default thread counts (8 for
layout and synthesis, 12 for the sign-off command)::

    make signoff RUN_pucch_carrier=carrier-release-2 RUN_pucch_rx=top-release-2 \
        SIGNOFF_FLAGS=--release

It synthesized both levels, took the partition to GDS and its views and then the top, ran the
sign-off command on each level with ``--release``, ran the project's own checks and gathered the
hand-off views. It ended with status 0 after 2 h 31 min 45 s of wall time (05:03:47 to 07:35:32 UTC on
2026-12-21), on a machine with 15 cores.

Verdicts
--------

=====================================  ==============================================================
run                                    verdict
=====================================  ==============================================================
``signoff/pucch_carrier.toml``         SIGNOFF PASS with ``--release``, 29 checks passed
``signoff/pucch_rx.toml``              SIGNOFF PASS with ``--release``, 30 checks passed
the project's own checks               all 18 passed in the same ``make signoff``
hand-off                               16 files with their checksums in ``MANIFEST.tsv``
=====================================  ==============================================================

Both reports say ``"release": true`` and list nothing as not run. The locked limits were compared
(lock: 2 of 2 items at each level), and the record check found every recorded figure within its
bound (16 of 16 and 17 of 17 items): the figures of carrier-route-6 and top-route-11 that
``runs/signoff.csv`` holds.

Steps
-----

These are the log's step lines, which ``make signoff`` prints with the UTC time of each start, and
each step's verdict lines:

.. code-block:: text

    signoff: 05:03:52 building pucch_carrier and its views
    signoff: 05:14:55 building pucch_rx
    signoff: 05:28:03 sign-off of pucch_carrier
    SIGNOFF PASS pucch_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 06:12:06 sign-off of pucch_rx
    SIGNOFF PASS pucch_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 07:31:38 equiv-final-carrier
    equivalence: pucch_carrier PASS
    signoff: 07:32:16 margins-pucch_carrier
    margins: carrier-release-2 PASS: every checkpoint meets its row, every prediction within 25 ps
    signoff: 07:32:20 margins-pucch_rx
    margins: top-release-2 PASS: every checkpoint meets its row, every prediction within 25 ps
    signoff: 07:32:26 scan-shift-pucch_carrier
    scan: pucch_carrier PASS
    signoff: 07:32:31 scan-shift-pucch_rx
    scan: pucch_rx PASS
    signoff: 07:32:36 reset-x-rtl
    signoff: 07:32:38 reset-x-pucch_carrier
    signoff: 07:32:41 reset-x-pucch_rx
    signoff: 07:32:46 targets-pucch_carrier
    targets: pucch_carrier, 0 targets missed
    signoff: 07:32:48 targets-pucch_rx
    targets: pucch_rx, 0 targets missed
    signoff: 07:32:50 clock-tree-pucch_carrier
    clock tree: pucch_carrier own, 0 targets missed
    signoff: 07:32:56 clock-tree-pucch_rx
    clock tree: pucch_rx own, 0 targets missed
    clock tree: pucch_rx flat, 0 targets missed
    signoff: 07:33:16 check-floorplan-pucch_carrier
    check: 0 failed
    signoff: 07:33:19 check-floorplan-pucch_rx
    check: 0 failed
    signoff: 07:33:23 check-floorplan-bad-top
    check: 1 failed
    check: the bad input failed as expected
    signoff: 07:33:29 flat-timing
    signoff: 07:34:43 input-budget
    input budget: every group within its earliest arrival
    signoff: 07:35:22 ir-sum
    ir: 0 rails over 3%
    signoff: 07:35:25 hand-off views
    manifest: wrote build/handoff/MANIFEST.tsv with 16 files
    manifest: 16 files listed, 0 failures in build/handoff/MANIFEST.tsv
    signoff: 07:35:32 done with status 0

The partition took 11 minutes from RTL to its views and the top 13 minutes; the partition's
sign-off run took 44 minutes and the top's 80 minutes at ``-j 12``, most of it the top's timing
audit. The own checks took 4 minutes, and each of their 30 ``target:`` lines says PASS. The
mutation checks drew the survivors that the record "Mutation runs" names under release 1.1: 27 of
30 mutants caught in the partition (all 20 in control logic) and 29 of 30 at the top (16 of 20).

Equal to the fifth pass
-----------------------

The layouts are those of the fifth full pass (runs carrier-route-6 and top-route-11), rebuilt. The
synthesized netlists, every stage's DEF, the final DEF and netlist of each level and the
partition's LEF, Verilog view and Liberty at SS, TT and FF have the same bytes as that pass's
build, and the SPEF files differ only in their ``*DATE`` line. The GDS files were not compared.
The fifth pass had built the partition's stages before the clock tree in the fourth pass (run
carrier-route-5, at commit 0653dea) and the rest at 8 threads; this run built every stage at 8
from synthesis and placed the same cells in the same places.

What this run does not show
---------------------------

- The margin check passes here on the partition because carrier-route-6 met the rows of
  carrier-route-5, and on the top only because the layout is top-route-11, which the top's rows
  were built from. No independent pass has judged the top's rows, and ``margin_table`` stays in
  ``signoff/pending``.
- The ``rc_calibration`` and ``path_correlation`` rows stay open with the figures of the record
  "Fifth full pass", taken on the same layouts: every signal layer within 5% at both levels, the
  clock wire not; 999 and 932 of the 1,000 worst paths within 10%.
- The DRC check runs the deck on a sample of the die's windows, as the command draws them.
