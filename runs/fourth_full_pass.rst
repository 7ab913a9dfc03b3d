Fourth full pass
================

The fourth pass rebuilt both levels from synthesis to GDS on the frozen RTL, to close the open
correlation, margin and band-routing items of release 1.0 at their causes. The partition is run
carrier-route-5. The top was built three times: top-route-8 was the first top with the new
routing rules, and the top's unit wire values were fitted on it; top-route-9 was built with those
values and ran the sign-off command, which found six slew misses and the router's markers; and
top-route-10, which fixed both, is the pass. Both levels are built at 8 threads, which are now
the defaults.

Changes
-------

=======================================  ====================================================
change                                   reason
=======================================  ====================================================
layout and synthesis at 8 threads by     release 1.0 was built at 8, and the stages give the
default, sign-off at 12                  same layout again only at the same count
partition unit values at the centre of   M5's capacitance moved by 6% between layouts of the
three layouts                            same netlist, so one fit cannot hold it
ECO and final stage timed on OpenRCX in  the router's extraction read the partition 10 ps
one OpenSTA session a corner, the ECO    better to 14 ps worse than sign-off, and its timer
aiming at zero                           with several corners loaded counted the port budgets
                                         from another mean clock arrival
minimum input delays of 30 ps (links,    1,880 of 3,594 hold buffers sat on input ports
control) and 25 ps (scan)                with budgets of 0 ps
long top nets at double spacing and the  the router drew the double width at the kit's width,
kit's width, kept to M6 and M7           and OpenRCX prices width like the minimum; the global
                                         route took some down to M5 and M3
band's streams kept to M3 to M7          the detailed router moved them to M2
clock nets into the partitions' clock    the one gcell edge left over capacity was a clock
pins at the default spacing              net's double spacing beside a partition's clock pin
top's M5 and M6 straps 2 um off the      straps that ended 0.2 um above the mirrored
partitions                               partitions' pins left router markers there
top unit values fitted on top-route-8    the rules they were fitted under had changed
pictures without the power mesh          the M8 and M9 mesh covered the top
=======================================  ====================================================

Unit wire values of the partition
---------------------------------

``make rc-table-pucch_carrier`` measured every layer on the three routed partitions that the
project can rebuild from its history (rc-correlation-1 and rc-correlation-2 from commit bb8864e,
which gave their recorded DEFs again byte for byte, and carrier-route-4) and on carrier-route-5.
``make rc-spread`` lists the spread (R in ohm/um, C in fF/um):

=======  ====================  ====================  ====================  ====================
layer    rc-correlation-1      rc-correlation-2      carrier-route-4       carrier-route-5
=======  ====================  ====================  ====================  ====================
M2       29.72 / 0.1576        29.73 / 0.1564        29.73 / 0.1614        29.73 / 0.1589
M3       31.29 / 0.1493        31.29 / 0.1492        31.29 / 0.1474        31.29 / 0.1497
M4       18.01 / 0.1528        18.01 / 0.1531        18.02 / 0.1574        18.02 / 0.1564
M5       18.99 / 0.1623        18.99 / 0.1558        18.99 / 0.1530        18.99 / 0.1541
M6       11.88 / 0.1565        11.88 / 0.1542        11.88 / 0.1541        11.88 / 0.1524
signal   46.71 / 0.1545        46.86 / 0.1534        45.09 / 0.1533        45.00 / 0.1536
clock    48.98 / 0.1313        48.72 / 0.1315        49.33 / 0.1319        49.39 / 0.1324
=======  ====================  ====================  ====================  ====================

Resistance does not move. Capacitance spreads by 3.2% (M2), 1.5% (M3), 2.9% (M4), 6.0% (M5) and
2.7% (M6) of the mean. M5's value follows the share of M5 wire with no neighbour on either track
(50.6%, 54.0% and 54.6% on the first three layouts). A wire alone takes 0.100 to 0.104 fF/um, one
with one neighbour 0.18 to 0.20 and one with two 0.26 to 0.27, the same on every layout. Most of
the change lies over the SRAMs, where the SRAMs' input buses run on M5 and the router packs them
more or less closely from one layout to the next. Two of the four channels between SRAM pairs
hold dense M5 bundles (40% and 50% of their tracks), but these have the same length and density
in every layout. Nothing in the layout moves M5 that is worth fixing, so the flow now prices each
layer at the centre of the first three layouts (``make rc-spread-calibration``). Those values lie
within 3.0% of all four layouts on every layer.

Estimates by the extraction rules
---------------------------------

The router prices estimated wires by ``set_wire_rc`` and ``set_layer_rc`` alone unless
``set_extraction_rules_file`` names a rules file. With the rules named, its estimates foretell
its own extraction from them, and a per-layer table holds nothing for the estimates unless it is
marked as fitted, in which case the table decides as before. The two ways were compared on the
same global routes against the same OpenRCX extraction:

==========================  ===========  ==================  ==============  ============
layout, estimate            within 10%   p1 to p99 (%)       median (%)      largest (%)
==========================  ===========  ==================  ==============  ============
carrier-route-4, table      999          -1.3 to +4.6        +0.9            +10.0
carrier-route-4, rules      1,000        -1.1 to +4.6        +1.1            +9.1
top-route-8, table          813          -5.3 to +23.4       +5.8            +36.8
top-route-8, rules          909          -12.3 to +17.3      +3.5            +27.8
==========================  ===========  ==================  ==============  ============

The rules' estimate foretells the router's own extraction, which reads M2 a quarter higher than
OpenRCX, and it cannot be held to per-layer values at all. On the partition the two agree within
0.2% at the median. The flow keeps the per-layer table, which can be held to OpenRCX layer by
layer. On top-route-8 most of the paths beyond 10% were changed by the ECO, which resized up to
four cells on each of them, or their long nets were global-routed on M5 and M3 and drawn on M7
(``scan_in[21]``: 219 um, 69% M5 at global route, 94% M7 routed). Both causes are addressed in
top-route-9 below.

The clock
---------

Until this pass the clock was held as one value per um for all its wire, which blends the layers
that the tree happens to take. The top's tree of top-route-7 ran 16% of its length on M2, 22% on
M3, 16% on M4, 11% on M5, 26% on M6 and 10% on M7, against 16%, 28%, 25%, 19% and 12% on M2 to
M6 in carrier-route-4. The global-route estimate prices clock wires by the layers of their
routes, like any other wire, so ``make rc-table`` now also prices each level's clock nets by the
held per-layer values and vias (row ``clk/lyr``). That row's resistance lies within 1.7% of
OpenRCX on every layout, so it holds from layout to layout. Its capacitance lies 13.0% to 21.0%
above OpenRCX on every layout at both levels: a clock wire has fewer neighbours than a signal
wire on the same layer, and the router takes one value per layer for both. The single clock value
now prices only the estimates before the global route.

Minimum input delays and hold buffers
-------------------------------------

The plan's section "Minimum input delays" derives the partition's minimum input delays from
the earliest arrival that the routed top gives at the partition's pins at FF, less 10 ps.
``make input-budget`` holds them to the flat top in both modes. The grid inputs keep a budget of
0, because the die's own grid ports have a minimum delay of 0. The sign-off port table of the
partition declares the new minimum of 30 ps.

``make hold-buffers-pucch_carrier`` classifies the hold buffers by the endpoints they serve:

=============================  ==================  ==================
hold buffers at the final      carrier-route-4     carrier-route-5
stage, by endpoint
=============================  ==================  ==================
SRAM inputs                    262                 242
scan data inputs               982                 1,158
flop to flop                   470                 296
output ports                   0                   2
from input ports               1,880               1,808
of which grid inputs           1,315               1,447
of which links                 504                 317
of which control               61                  44
total                          3,594               3,506
cells of the routed partition  71,224              71,319
routed utilization             58.9%               58.9%
=============================  ==================  ==================

The links lost 37% of their hold buffers, and the total fell by 88. A link still needs padding
at 30 ps, because the 5% derates on the two levels' unshared clock latency take about 30 ps of
the hold window, and its input buffer drives the flop directly.

Partition
---------

Stage figures of carrier-route-5 (setup / hold in ps at SS, hold at the final stage the least of
SS, TT and FF):

=====================================  ================  ================
checkpoint                             carrier-route-4   carrier-route-5
=====================================  ================  ================
detailed placement, ideal clock        +20.7 / -         +16.5 / -
clock tree and repair                  -24.3 / +5.4      -1.6 / +7.3
global route and repair                -15.2 / +5.2      -1.9 / +10.1
routed ECO                             -9.2 / +7.9       +2.7 / +3.9
final, extracted                       +4.8 / +7.5       +2.7 / +3.9
=====================================  ================  ================

The routed ECO now judges on the final stage's extraction, so its row equals the final row. On
carrier-route-5 the detailed route already met setup and hold on OpenRCX (+2.7 ps and +3.9 ps)
and left no router marker, so the ECO repaired nothing. The global route ended with no gcell edge
over its tracks (carrier-route-4: three edges). ``make rc-table-pucch_carrier`` holds every layer
within 2.3% of OpenRCX, and ``make path-correlation-pucch_carrier`` finds all 1,000 paths within
10% of their extracted delay (p1 -1.3% to p99 +3.9%, largest +6.3%).

The partition's clock tree reaches its registers in 315 to 345 ps at SS, with 29.4 ps of skew,
against the plan's insertion budget of 340 ps (``make clock-tree-pucch_carrier`` fails). The
latest clock gate is reached at 262 ps, against 234 ps in carrier-route-4, and the last register
17 ps later than in the third pass. The partition was not built again for it, and the check
stays failed.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole run of ``signoff/pucch_carrier.toml`` on carrier-route-5 failed one check, since
the partition's port table still declared a minimum input delay of 0:

::

    FAIL  sdc          18 of 20 items passed
            fail input_delay/func: cfg_carrier[0], cfg_carrier[1], cfg_cell_id[0] and 123 more:
            [0.03, 0.45] ns against the mean clock arrival at SS (min at most 0, max at least 0.45)

The table now declares the 30 ps that the plan derives. The second run, with ``--record``, on the
same layout (both modes, every corner, 57 minutes at ``-j 8``), ended:

::

    SIGNOFF PASS pucch_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Its figures: setup +2.7 ps and hold +3.9 ps, 60.8 mW, 62,023 synthesized cells and 541,613 um
of wire (``runs/signoff.csv``). The partition was built again from commit 0653dea into an empty
folder, synthesis included, and gave the same ``final.def`` byte for byte.
The partition's routed utilization is 58.9% at 71,319 cells, with 2.0% SLVT.

Top
---

top-route-8 was the first top with the new routing: the long north-south nets at double spacing
on M7 (the router now drew 57 um of their wire at the default rule, against 29,760 um in
top-route-7), the band's streams kept to M4 to M7, and the clock nets into the partitions' clock
pins at the default spacing. Its global route ended with no gcell edge over its tracks. The
detailed route left 17 markers, all at the band edge of the mirrored partitions P2 and P3 (M4
end-of-line and minimum-area markers, and M5 spacing to the top's M5 straps beside partition
pins). The ECO reached -10.9 ps at SS on OpenRCX after three rounds and left 9 markers. The
top's unit values were fitted on it (``make rc-calibration-pucch_rx``).

top-route-9 was built with those values. A first build kept the long nets to M6 and M7 at double
spacing and the streams to M4 to M7. Its detailed route stalled (1,543, 755 and 582 markers in
its fifth to seventh iterations, shorts on M7 and M5 in the centre channel, where the streams
turn north and south and had lost M3), and it was stopped. The build that counts lets the streams
use M3 and routes the long nets at the default rule, kept to M6 and M7 by their span.

Stage figures of the top (setup / hold in ps at SS, hold at the final stage the least of SS, TT
and FF; the ECO row of top-route-7 is on the router's own extraction):

=====================================  ==============  ==============  ==============  ==============
checkpoint                             top-route-7     top-route-8     top-route-9     top-route-10
=====================================  ==============  ==============  ==============  ==============
detailed placement, ideal clock        +39.4 / -       not timed       +35.8 / -       +49.9 / -
clock tree and repair                  -59.6 / +5.1    -64.3 / +6.6    -75.4 / +6.1    -54.9 / +1.6
global route and repair                -42.4 / +12.1   -62.7 / +10.6   -24.1 / +10.8   -20.0 / +6.9
routed ECO                             +8.7 / +12.6    -10.9 / +12.1   +1.3 / +11.7    +9.6 / +10.5
final, extracted                       +10.1 / +12.1   -10.9 / +12.1   +1.3 / +11.7    +9.6 / +10.5
=====================================  ==============  ==============  ==============  ==============

top-route-10 gives the long nets double spacing on M7 again, keeps them to M6 and M7 and the
streams to M3 to M7, and gives the partitions' grid in the top's power plan a 2 um halo, so that
the top's M5 and M6 straps stop 2.4 um above the mirrored partitions' edge (2.1 um in
top-route-7).
Its detailed route ended with no marker (its third iteration), and on OpenRCX it met setup at
+9.6 ps and hold at +10.5 ps with no slew or capacitance limit broken, so the ECO repaired
nothing. Its global route ends with two gcell edges one track over, both over P0 at x = 90.6 um,
where a long net kept to M6 and M7 steps sideways and no horizontal track is free above the
partition; detailed routing found its way. 46 tracks of the reserve are used on 46 edges.
top-route-10 was built in a folder of its own after top-route-9's sign-off had shown its misses.
No whole sign-off run was made on it in this pass. A run of the three checks that top-route-9
failed or that its changes touch ended:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PARTIAL pucch_rx (not signed off): 3 passed

with setup +9.6 ps and hold +10.5 ps, as the final stage judged them. A second run of the
``drc`` and ``lvs`` checks passed lvs (7 of 7 items); its drc check had not ended after 36
minutes and was stopped, so the top's DRC on top-route-10 is not judged. The project's own checks on
top-route-10 and carrier-route-5 pass: the top's floorplan check, the scan shift through all 92
chains, no unknown control output after reset, and flat timing across the hierarchy, whose worst
figures are setup +3.5 ps at SS and hold +4.1 ps at FF (``make flat-timing``, 0 of 8 negative),
and the partition's final netlist is proved equal to its RTL.

On top-route-9 the detailed route left -24.3 ps on OpenRCX, at the grid streams of carriers 1
and 3. One round of the router's repair brought it to +1.3 ps, and two more rounds, run for the
markers, changed nothing. The top's own registers are clocked 519 to 548 ps after the clock
port, the partitions' clock pins 219 to 220 ps, and the two levels' registers lie 2.6 ps apart
on average (``make clock-tree-pucch_rx``). ``make input-budget`` finds the earliest arrivals at
the partitions' pins 11.2 ps (grid), 33.6 ps (links), 37.8 ps (control) and 41.8 ps (scan) after
the early clock at their registers, all at or above their budgets; the links keep 3.6 ps, less
than the plan's margin. On top-route-10 the same check finds 10.7, 43.6, 35.8 and 35.2 ps in
both modes, every group at or above its budget.

Global route of the band
~~~~~~~~~~~~~~~~~~~~~~~~

In top-route-7 the last gcell edge over its tracks lay beside the clock pin of a partition,
where a clock net of the tree's upper levels, at double spacing, took three of the two free
vertical tracks. With those nets at the default spacing, the global routes of top-route-8 and
top-route-9 end with no gcell edge over its tracks, both after the first routes and after the
repair's incremental route. The layer adjustments keep a share of each layer's tracks free for
pin access, and top-route-9 uses 182 tracks of that reserve on 173 gcell edges, 158 of them
over and beside the user table's SRAM (x = 230 to 240 um), where the macro blocks M1 to M4 and
the band's east-west wires pass it on M6 alone. top-route-7 used 6 tracks of the reserve.
top-route-10, whose straps stop 2 um off the partitions, uses 46, but ends with two gcell edges
one track over its tracks above P0 (see above), so the band is clear and the die is not.

On the 1,000 worst paths of top-route-9, 1,279 of 2,700 nets of 20 um or more keep the main
layer of their global route, and 60.0% of their routed wire lies on the layers of its global
route (59.5% in top-route-10, 54.3% in top-route-7, 71.5% in the partition).

Markers of the detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed routes of top-route-8 and top-route-9 ended with 17 and 16 markers, and the ECO
left 9 and 11. All lie along the band edge of the mirrored partitions P2 and P3, at y = 206.35
to 206.49 um: M4 end-of-line and minimum-area markers where two partition pins next to each
other are reached by short M4 jogs on the first track above the edge, and M5 spacing to the
top's M5 straps, which end 0.2 um above the edge beside partition pins. top-route-7 had none.
Its partition was 202.50 um tall and the new one is 202.23 um, because the floorplan sizes it from
the synthesized area, so the mirrored partitions' edge now lies exactly on a row boundary of the
band (206.28 um). The top's M5 straps, which stop where the band's rows do, now reach down to
0.21 um above that edge (2.12 um in top-route-7), beside partition pins that sit under a strap in
both passes. top-route-10 kept the straps 2 um off the partitions with a halo in the power plan,
and its detailed route ended with no marker, which confirms the cause.

Wire values and paths of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top-route-9 was built with the values fitted on top-route-8, whose long nets ran at double
spacing. Held to top-route-9 (``make rc-table-pucch_rx``), M2 and M4 lie within 1.9% but M3
(-6.9%), M5 (+6.3%), M6 (-5.3%) and M7 (-19.7%) miss. M7 carries the long nets, which top-route-9
routes at the default spacing: its capacitance rose from 0.117 to 0.146 fF/um. The fit did not
hold on the next top because its rules changed after the fit. top-route-10 has the rules of
top-route-8 again, and still M3 (-13.0%), M5 (+5.8%), M6 (-6.0%) and M7 (+9.1%) miss, with M2,
M4 and the signal and clock values within 2.4%. The top's per-layer capacitance moves between
layouts more than the partition's did, so its values need the partition's treatment: the centre
of several routed tops, held on the next.

``make path-correlation-pucch_rx`` finds 898 of the 1,000 worst paths of top-route-9 within 10%
of their extracted delay (p1 -27.7% to p99 +15.6%, median +2.3%), and 939 of top-route-10 (p1
-7.3% to p99 +15.9%, median +2.1%, largest +20.4%). Most of top-route-10's misses are grid
streams of carriers 1 and 3, estimated 15% to 20% slower than extracted. The record of the third pass gave 966 for top-route-7, but that
figure was taken with the partition's values, not the top's own: with the values that
top-route-7 was built with, the same comparison gives 852. The correlation target now times the
top with its own values.

Sign-off of top-route-9
~~~~~~~~~~~~~~~~~~~~~~~

The whole run of ``signoff/pucch_rx.toml`` on top-route-9 (with ``--record``, on the partition's
sign-off run) was stopped after 27 minutes, in its DRC and timing-audit checks, once two checks
had failed. The other 20 checks that had ended by then passed (among them slack, 36 of 36, lvs,
ir, power, gatesim, bench and equiv), and the run recorded no figures:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst rebuffer8672/A 0.3664 ns (at most 0.32),
            rebuffer8495/A 0.3662 ns (at most 0.32)
    FAIL  routing      5 of 8 items passed
            fail rules/Lef58EolKeepOut/M4: 3 ... _09082_ and _09083_ at 254.895 206.352 um, ...
            fail rules/Metal_Spacing/M5: 6 ... VDD and _05987_ at 384.510 206.464 um, ...
            fail rules/Min_Area/M4: 3 ... _09082_ at 254.847 206.364 um, ...

The six slew misses are at the far ends of the long north-south nets (``net9162``, 209 um on M7,
from ``load_slew9792`` to ``rebuffer8672``), which top-route-9 routed at the default spacing.
top-route-8, whose long nets had double spacing, broke no slew limit. The routing misses are the
router's markers at the mirrored partitions' band edge. There the top's M5 straps now end 0.21 um
above the edge, where in top-route-7 they ended 2.12 um above it, beside partition pins that sit
under a strap in both passes. The partitions' grid in the top's power plan had no halo.

Margin table
------------

``make margins-pucch_carrier`` and ``make margins-pucch_rx`` judged the fourth pass against the
rows built from carrier-route-4 and top-route-7, before any row changed:

================  ===============  ===============  ==============================================
level             checkpoints      predictions      notes
================  ===============  ===============  ==============================================
carrier-route-5   5 of 5 met       all within       placement foretold +0.5 ps, the tree +27.4 ps,
                                   24.7 ps          the global route +18.1 ps and the ECO +16.7 ps
                                                    of the +2.7 ps reached
top-route-9       3 of 5 met       one off by       the tree missed its row (-75.4 against -69
                                   26.6 ps          ps), and the global route foretold +27.9 ps
                                                    of the +1.3 ps reached
top-route-10      5 of 5 met       all within       placement foretold +19.9 ps, the tree +14.1
                                   22.4 ps          ps and the global route +32.0 ps of the +9.6
                                                    ps reached
================  ===============  ===============  ==============================================

The top's placement now foretells within 4.5 ps (30.3 ps high on the third pass). The tree's
slack fell 15.8 ps below top-route-7's, with the same tree latency (258 to 602 ps against 261 to
598 ps in the tree builder's own estimate), and that cause was not found. The global route
foretold too much because the ECO now stops at the first round that meets zero on OpenRCX: it
gained 25 ps over the global route here, where top-route-7's, aiming 8 ps above zero on the
router's own wires, gained 52 ps. The pass's own top, top-route-10, met every row with each
prediction within 25 ps, as did the partition, so the third pass's table holds on a pass that did
not build it. The rows in ``flow/margins.tsv`` are now built from carrier-route-5 and
top-route-10, for the next pass to judge (``tests/margins/recorded`` holds the fourth pass's
checkpoint figures).

Not done in this pass
---------------------

- A whole sign-off run of top-route-10, and one ``make signoff`` over both levels.
- Top unit values that hold from one top to the next: fitted on top-route-8, they miss on
  top-route-9 and top-route-10.
- The two gcell edges over their tracks above P0 in top-route-10's global route.
- The partition's clock insertion, 4.6 ps over the plan's 340 ps.
- Release 1.1.
