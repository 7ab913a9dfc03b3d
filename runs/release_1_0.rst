Release 1.0 from a clean checkout
=================================

Runs carrier-release-1 and top-release-1 are one ``make signoff`` on a fresh clone of commit
730b060, with no build folder, run as one command::

    make signoff RUN_pucch_carrier=carrier-release-1 RUN_pucch_rx=top-release-1 \
        SIGNOFF_FLAGS=--release LAYOUT_THREADS=8 THREADS=8 SIGNOFF_CORES=12

It synthesized both levels, took the partition to GDS and its views and then the top, ran the
sign-off command on each level with ``--release``, ran the project's own checks and gathered the
hand-off views. It ended with status 0 after 2 h 22 min 35 s of wall time (14:26:40 to 16:49:15
UTC on 2026-12-20), on a machine with 15 cores, with the largest process at a peak of 10.2 GB
resident.

Verdicts
--------

=====================================  ==============================================================
run                                    verdict
=====================================  ==============================================================
``signoff/pucch_carrier.toml``         SIGNOFF PASS with ``--release``: 29 passed; not applicable:
                                       frozen, antenna, rebuilt, levels, faults
``signoff/pucch_rx.toml``              SIGNOFF PASS with ``--release``: 30 passed; not applicable:
                                       frozen, antenna, rebuilt, faults
the project's own checks               all 14 passed (list below)
hand-off                               16 files gathered with their checksums into
                                       ``build/handoff/MANIFEST.tsv``
=====================================  ==============================================================

Both reports say ``"release": true`` and list nothing as not run. The locked limits were compared
(lock: 2 of 2 items at each level), and the record check found every recorded figure within its
bound (16 of 16 and 17 of 17 items).

Steps
-----

This is the log's own step list, which ``make signoff`` prints with the UTC time of each start:

.. code-block:: text

    signoff: 14:26:43 building pucch_carrier and its views
    signoff: 14:32:12 building pucch_rx
    signoff: 14:38:02 sign-off of pucch_carrier
    SIGNOFF PASS pucch_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 15:22:49 sign-off of pucch_rx
    SIGNOFF PASS pucch_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 16:45:59 equiv-final-carrier
    equivalence: pucch_carrier PASS
    signoff: 16:46:36 margins-pucch_carrier
    margins: carrier-release-1 PASS: every checkpoint meets its row, every prediction within 25 ps
    signoff: 16:46:40 margins-pucch_rx
    margins: top-release-1 PASS: every checkpoint meets its row, every prediction within 25 ps
    signoff: 16:46:47 scan-shift-pucch_carrier
    scan: pucch_carrier PASS
    signoff: 16:46:51 scan-shift-pucch_rx
    scan: pucch_rx PASS
    signoff: 16:46:58 reset-x-rtl
    signoff: 16:47:00 reset-x-pucch_carrier
    signoff: 16:47:03 reset-x-pucch_rx
    signoff: 16:47:09 targets-pucch_carrier
    signoff: 16:47:12 targets-pucch_rx
    signoff: 16:47:14 clock-tree-pucch_carrier
    signoff: 16:47:20 clock-tree-pucch_rx
    signoff: 16:47:45 flat-timing
    signoff: 16:49:01 ir-sum
    ir: 0 rails over 3%
    signoff: 16:49:06 hand-off views
    manifest: wrote build/handoff/MANIFEST.tsv with 16 files
    signoff: 16:49:15 done with status 0

The partition took 5.5 minutes from RTL to its views and the top 5.8 minutes; the partition's
sign-off run took 45 minutes and the top's 83 minutes at ``-j 12``, most of it the top's timing
audit. The own checks took 3 minutes, and each of their 30 ``target:`` lines says PASS.

Figures
-------

Each figure is the run's own. The clock-tree, flat-timing and IR-sum lines come from the own
checks of the same ``make signoff``.

=========================================  =================================  =================
figure                                     measured                           run
=========================================  =================================  =================
setup and hold slack, worst over both      +2.6 ps (func, SS) and +7.4 ps     carrier-release-1
modes and every corner                     (FF)
                                           +11.3 ps (func, SS) and +12.1 ps   top-release-1
placed cells                               71,224 and 40,613; 325,509 in      both
                                           all
utilization                                56.5% at the floorplan, 58.9%      carrier-release-1
                                           routed
SLVT share                                 2.6% and 27.8%                     both
partition clock insertion and skew         303.3 to 327.6 ps, 24.4 ps         carrier-release-1
top registers and partition pins           511.6 to 548.9 ps, 226.0 to        top-release-1
                                           233.9 ps
power at TT, workload                      60.5 mW a partition, 264.6 mW      both
                                           the top with its partitions
static IR drop, two levels added           2.15% VDD, 2.37% VSS (an           both
                                           estimate: the top draws each
                                           partition's current at one node)
flat timing                                func +10.1 ps setup at SS, +7.5    top-release-1
                                           ps hold at FF; shift +159.7 ps
                                           and +7.5 ps
bench                                      ``FIGURE slot_cycles 64989``,      top-release-1
                                           round trip 257 cycles
=========================================  =================================  =================

Equal to the third pass
-----------------------

The layouts are those of the third full pass (runs carrier-route-4 and top-route-7), rebuilt. The
synthesized netlists, every stage's DEF, the final DEF and netlist of each level and the
partition's LEF and Liberty at SS, TT and FF have the same SHA-256 as that pass's build. The GDS
and SPEF files differ only in their dates: compared record by record with the GDS library and
structure dates left out, and line by line without the SPEF's ``*DATE`` line, they are equal. Every
figure that ``runs/signoff.csv`` records (14 of the partition, 15 of the top) equals the third
pass's to its rounding. The
third pass had built the partition's placement stages at 4 threads and every other stage at 8;
this run built every stage at 8 and placed the same cells in the same places.

What this run does not show
---------------------------

- The margin check passes here because the layouts are those that the table's rows were built
  from (carrier-route-4 and top-route-7): every prediction is within 0.7 ps of the result. It is
  not a second pass that judges the rows, and the ``margin_table`` row stays in
  ``signoff/pending``.
- The ``rc_calibration`` and ``path_correlation`` rows stay open with the figures of the
  records "Unit wire values against extraction" and "Path delay before and after routing", which
  their scripts gave again on this run's layouts.
- The top's global route still ends with one gcell edge one track over capacity in the band
  (review finding R6); detailed routing and the routing and DRC checks are clean.
