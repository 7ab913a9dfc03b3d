PUCCH receiver release notes
============================

Release 1.1
-----------

Release 1.1 is the commit that the clean-checkout runs carrier-release-2 and top-release-2 were
built from, commit 3849b9e. Its sources, scripts and settings are those of the fifth full pass
(runs carrier-route-6 and top-route-11, record "Fifth full pass"), with the fourth pass's changes
before it (record "Fourth full pass"); the RTL is that of release 1.0. Both levels rebuilt from an
empty build folder to the same layouts as the fifth pass.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Layout and synthesis run at 8 threads and the sign-off command at 12 by default, the counts
  that the releases are built with.
- The routed ECO and the final stage time each layout with OpenSTA on OpenRCX's extraction, one
  corner a session, as sign-off does, and the ECO aims at zero slack.
- The partition's input links and control inputs carry minimum input delays of 30 ps and its scan
  inputs 25 ps, derived from the routed top and held by ``make input-budget``: 3,222 hold
  buffers against 3,594.
- The partition's unit wire values lie at the centre of four routed layouts, and the top's were
  fitted on the first top built under its final routing rules.
- The top's long north-south nets take double spacing on M7 at the kit's width and keep to M6 and
  M7; the band's streams keep to M3 to M7; the power grid keeps 2 um off the partitions; the top
  keeps no pin-access reserve on M7 and half of it on M6.
- The partition's registers are clustered up to 40 um under a leaf buffer of the clock tree.
- Both pictures are drawn without the power mesh.

Verdicts
~~~~~~~~

One ``make signoff`` on a fresh clone of the commit, with an empty build folder, built both levels
and ran the sign-off command with ``--release`` on each, then the project's own checks and the
hand-off, in 2 h 32 min (record "Release 1.1 from a clean checkout"):

=====================================  ==============================================================
run                                    verdict
=====================================  ==============================================================
carrier-release-2                      SIGNOFF PASS with ``--release``, 29 checks passed
top-release-2                          SIGNOFF PASS with ``--release``, 30 checks passed
the project's own checks               all 18 passed in the same ``make signoff``
hand-off                               16 files with their checksums in ``MANIFEST.tsv``
=====================================  ==============================================================

Main figures
~~~~~~~~~~~~

The README's table of targets holds every figure against the specification, each with its run.
In short: setup and hold at sign-off +1.4 and +8.1 ps in the partition and +6.3 and +10.1 ps at
the top; flat timing of the die +8.0 ps setup at SS and +8.0 ps hold at FF; a slot cleared 64,989
cycles after its last element against 80,000, and a whitening round trip of 257 cycles against
280; 323,275 placed cells (70,491 a partition, 41,311 the top's own) and 35 SRAMs; the partition
at 56.6% utilization and 202.18 x 202.50 um, the die 422.44 x 463.05 um; SLVT 4.9% and 10.5%;
the partition's clock at its registers 294.6 to 322.3 ps after its pin; IR drop of the two levels
added 2.08% on VDD and 2.26% on VSS (an estimate). Every signal layer's unit R and C lies within 5% of OpenRCX at both
levels. The timing figures rest on the SRAMs' typical-only views, and the top's on the
partition's views.

Open at release
~~~~~~~~~~~~~~~

These rows stand in ``signoff/pending`` with their figures. None of them is a check of the
sign-off command, and none kept either level from SIGNOFF PASS.

- ``rc_calibration``: the clock wire's values, not a signal layer's: the top's single clock value
  R -7.3%, and the clock priced by its layers C +14.8% (top) and +17.2% (partition).
- ``path_correlation``: 932 of the top's 1,000 worst paths within 10% of extraction (939 on
  top-route-10, the best of three attempts), 999 of the partition's.
- ``margin_table``: the top's rows of the fourth pass were missed by the fifth; its rows now come
  from top-route-11, which the release rebuilt, so no independent pass has judged them. The
  partition's rows of the fourth pass held on the fifth.

Release 1.0
-----------

Release 1.0 is the commit that the clean-checkout runs carrier-release-1 and top-release-1 were
built from, commit 730b060. Its sources, scripts and settings are those of the third full pass
(runs carrier-route-4 and top-route-7); the one change after that pass lets ``make signoff`` hand
the release flag to both sign-off runs and gather the hand-off views at its end. Both levels
rebuilt from an empty build folder to the same layouts as the third pass (equal DEF, netlists and
timing views).

Verdicts
~~~~~~~~

One ``make signoff`` on a fresh clone of the commit, with an empty build folder, built both levels
and ran the sign-off command with ``--release`` on each, then the project's own checks and the
hand-off, in 2 h 23 min (record "Release 1.0 from a clean checkout"):

=====================================  ==============================================================
run                                    verdict
=====================================  ==============================================================
carrier-release-1                      SIGNOFF PASS with ``--release``, 29 checks passed, both modes
                                       at every corner
top-release-1                          SIGNOFF PASS with ``--release``, 30 checks passed, both modes
                                       at every corner
the project's own checks               all 14 passed
hand-off                               16 files gathered with their checksums
=====================================  ==============================================================

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==============================================================
item                                   where
=====================================  ==============================================================
RTL of the top and the partition       ``rtl/``, one module a file: 32 modules, the partition
                                       ``pucch_carrier`` and the top ``pucch_rx`` among them
bit-accurate reference model           ``model/``
top-level testbench and its cases      ``tb/``, ``tests/cases`` with their generator
                                       ``tests/gen_cases.py``
unit testbenches                       ``tests/unit``: ingest, transform, covariance, combine,
                                       partition, Cholesky engine, soft buffer
constraints                            ``constraints/``: both levels in the modes ``func`` and
                                       ``shift``
layout scripts and settings            ``flow/``: technology set-up with the calibrated unit wire
                                       values, floorplan, power grid, scan, placement, clock tree,
                                       routing, ECO, extraction, GDS and views
margin table                           ``flow/margins.tsv``, checked by ``make margins-LEVEL``
project checks                         ``scripts/``, each with a bad input under ``tests/``
correlation data                       records "Unit wire values against extraction" and "Path
                                       delay before and after routing" in ``runs/``, with their
                                       scripts
sign-off configuration                 ``signoff/``: configurations, locked limits, pending list
hand-off                               ``make handoff``: netlist, DEF, GDS, SPEF and constraints of
                                       both levels, and the partition's LEF and Liberty at SS, TT
                                       and FF, with a checksummed manifest
documents                              ``doc/``: the plan, the interface, the design review, the
                                       integration notes and these notes
run records                            ``runs/``: the table of runs, each pass's record and
                                       ``runs/signoff.csv``
tool layer                             ``tools/``, with the versions of the tools it calls
=====================================  ==============================================================

No database, netlist, GDS, SPEF or log is committed: ``make signoff`` or ``make handoff`` builds
them from the commit.

Main figures
~~~~~~~~~~~~

The README's table of targets holds every figure against the specification, each with its run.
In short: setup and hold at sign-off +2.6 and +7.4 ps in the partition and +11.3 and +12.1 ps at
the top; flat timing of the die +10.1 ps setup at SS and +7.5 ps hold at FF; a slot cleared 64,989
cycles after its last element against 80,000, and a whitening round trip of 257 cycles against
280; 325,509 placed cells (71,224 a partition, 40,613 the top's own) and 35 SRAMs; the partition
at 56.5% utilization and 202.18 x 202.50 um, the die 422.44 x 463.05 um; SLVT 2.6% and 27.8%;
IR drop of the two levels added 2.15% and 2.37% (an estimate). The timing figures rest on the
SRAMs' typical-only views, and the top's on the partition's views.

Open at release
~~~~~~~~~~~~~~~

These rows stand in ``signoff/pending`` with their figures. None of them is a check of the
sign-off command, and none kept either level from SIGNOFF PASS.

- ``margin_table``: no pass after the third has judged the table's rows; the release rebuilt the
  third pass's layouts.
- ``rc_calibration``: four unit values beyond 5% of OpenRCX (partition M5 C +6.1%; top M3 C
  +8.2%, M7 C +21.3%, clock R -7.7%).
- ``path_correlation``: 966 of the top's 1,000 worst paths within 10% of extraction (999 of the
  partition's).
- ``global_route_band``: the top's global route ends one track over on one gcell edge, against
  review finding R6's none in the band. This row was added after the release runs.

The top's floorplan check failed on the release's top when it was run after the release, on a
pin table that predates the clock and scan port moves; the check was mended afterwards and passes
on the same layout. Its fix, the ``global_route_band`` row and these documents came after commit
730b060 and change no built file.
