Third full pass
===============

The third pass took both levels from synthesis to GDS again and ran the sign-off command on each
(runs carrier-route-4 and top-route-7). It carries one RTL change after the freeze, with the
second pass's sign-off report as its reason: the top registers the partitions' status outputs
before the soft buffer (commit a53063c). The Cholesky engine keeps each slot and pivot entry in a
register of its own (commit 0fdf649), which an equivalence proof showed to be the same logic. The
partition's RTL is unchanged. Two trial builds came first (carrier-route-3 and top-route-4), and
two tops were built and judged on the way (top-route-5 and top-route-6).

Runs
----

==================  ==========================================================================
run                 what it was
==================  ==========================================================================
carrier-route-3     trial: scan chains grouped by clock gate and the scan outputs loaded with
                    40 fF, on the kit's wire values and the router's own extraction
top-route-4         trial: the new pin places and clock entry, on the previous partition views
                    and the frozen RTL
carrier-route-4     the pass: calibrated wire values, OpenRCX at the final stage, chain ends on
                    ungated flops, an ECO target of 10 ps
top-route-5         the top on carrier-route-4's views with the status register, on the
                    partition's wire values
top-route-6         as top-route-5, with the top's own wire values and double-width long nets
                    on M4 to M7
top-route-7         the pass: as top-route-6, with the long nets on M7 alone and the north
                    pins kept off the centre channel
==================  ==========================================================================

Stage figures
-------------

Slack is at SS on each stage's own wires: estimated up to the global route, the router's own
extraction at the ECO, and OpenRCX at the final stage, where hold is the least over SS, TT and FF.

=====================================  ================  ================  ================
checkpoint (setup / hold, ps)          carrier-route-4   top-route-5       top-route-7
=====================================  ================  ================  ================
detailed placement, ideal clock        +20.7 / -         not timed         +39.4 / -
clock tree and repair                  -24.3 / +5.4      -94.9 / +1.2      -59.6 / +5.1
global route and repair                -15.2 / +5.2      +1.8 / +12.5      -42.4 / +12.1
routed ECO                             -9.2 / +7.9       +2.2 / +13.1      +8.7 / +12.6
final, extracted                       +4.8 / +7.5       -6.4 / +13.0      +10.1 / +12.1
=====================================  ================  ================  ================

Wire values and extraction
--------------------------

With the kit's unit values every signal layer of the routed partition missed OpenRCX by more than
5%, and the final stage extracted with the router's own engine, which read M2 25% higher than
OpenRCX and dense M6 and M7 bundles 7.5% lower. The flow now prices wires before routing with
values fitted to OpenRCX (record "Unit wire values against extraction"), and the final stage has
OpenROAD extract the routed DEF with the kit's rules and via resistances, as sign-off does. On
the routed top the partition's values missed by up to 29% (M6's capacitance, where the grid
streams run in dense bundles), so the top has values of its own, fitted on top-route-6. Judged on
top-route-7, which was built with them, they hold within 5% on every layer (``make
rc-table-pucch_rx``).

The ECO repairs on the router's extraction. On the partition it read setup about 10 ps better than
OpenRCX did in one build and 14 ps worse in the next, because the final stage reads the
constraints again after the SPEF and so counts the port budgets from the mean arrival of the
extracted tree. The partition's ECO aims 10 ps above zero and the top's 8 ps.

Hold buffers
------------

``make hold-buffers-pucch_carrier`` walks each hold buffer to the endpoints it serves. In
carrier-route-2's layout 10,581 of the 12,430 hold buffers sat on scan data inputs, and 81% of
the chain links between two gated branches needed one, against 2% of those under one gate. The
tree itself was balanced (0.6 ps of mean skew on those links), but the 5% derates on the clock
network cost about 30 ps there, of which clock reconvergence gave back only 10 ps between two gates'
branches. Each chain now keeps the flops of one clock gate together.

=============================  ==================  ==================
hold buffers at the final      carrier-route-2     carrier-route-4
stage, by endpoint
=============================  ==================  ==================
SRAM inputs                    221                 262
scan data inputs               10,581              982
flop to flop                   168                 470
from input ports               1,460               1,880
total                          12,430              3,594
cells of the routed partition  80,852              71,224
routed utilization             60.9%               58.9%
=============================  ==================  ==================

The ports' hold buffers come from the minimum input delay of 0 from the mean clock arrival, an
interface budget that this pass leaves as it is.

Scan chain ends and the top's pins
----------------------------------

In carrier-route-4's first build a chain ended on a gated flop whose clock came 54 ps after the
mean arrival that the port budgets count from, and ``scan_out[12]`` missed by 2.0 ps. Chains now
start and end on the flops nearest their pins among those clocked straight from the port. The
top's own chains (80 to 91) start and end on the east edge of the band, beside their logic, so no
functional path from a chain's last flop crosses a partition (``scan_out[90]`` missed by 3.4 ps in
top-route-2). The partitions' scan ports on the north edge stand over their own column.

The clocks enter on the west edge at the band's middle, and the trunk runs along the band's rows.
The partition pins are reached in 226 to 234 ps (265 to 267 in top-route-2), and the top's
registers in 512 to 549 ps (585 to 610), which gives back 4 to 6 ps of OCV on the paths between the
top and a partition.

Long wires over the partitions
------------------------------

top-route-5 failed the 320 ps slew limit at seven pins on OpenRCX's wires, up to 373 ps, each at
the far end of a wire from the north ring to the band, about 208 um long. BUFx6f to BUFx10
drivers did not help, because the wire's resistance at the kit's minimum width dominates. Nets
whose pins lie more than 150 um apart north to south now take a rule of double width and spacing
(205 in top-route-6, 213 in top-route-7). On M4 to M7 (top-route-6) that left five pins over, at 377 ps, all on wires that the
router had taken down the centre channel on M3, at 31 ohm/um. top-route-7 keeps every north pin
group off the channel and gives the rule on M7 alone. It routed with no slew, capacitance or
fanout violation. The partitions' scan outputs, which drive such a wire from inside the partition,
are sized for a load of 40 fF in the partition's constraints.

Status register and setup at the top
------------------------------------

The status outputs now enter a register at the top, and the soft buffer compares the registered
copies. ``slot_cycles`` rose by one cycle, to 64,989, and ``whiten_round_trip`` stayed 257. Coverage
and mutant scores held (lines 98.4%, branches 96.3%, mutants 29 of 30 and 15 of 20). No
``stat_*`` path is among the top's worst any more. In top-route-7 the worst setup paths are the
grid streams of carriers 1 and 3, which cross the band from its west end (+10.1 ps at SS).

Own checks
----------

======================================  ======================  ======================
check                                   carrier-route-4         top-route-7
======================================  ======================  ======================
cells (fill and taps left out)          71,224                  40,613
utilization at the floorplan            56.5% (target 56 +-1)   -
routed utilization                      58.9%                   -
SLVT share                              2.6%                    27.8% (at most 28%)
channels and band                       -                       9.984 um, 49.944 um
clock insertion at SS                   303 to 328 ps (340)     512 to 549 ps
clock skew                              24.4 ps                 37.4 ps
registers on port paths from the mean   11.1 ps                 11.5 ps
scan shift, routed netlist              20 of 20 chains         92 of 92 chains
control outputs after reset             known                   known
equivalence of the final netlist        PASS                    -
======================================  ======================  ======================

Flat timing (``make flat-timing``) found no failing path: setup +10.1 ps at SS and hold +7.5 ps at
FF in the functional mode, +159.7 ps and +7.5 ps in shift.

Margin table
------------

Judged on this pass, the rows built from carrier-route-1 and top-route-2 missed. The partition
fell short of four rows (placement +20.7 ps against 35, the tree -24.3 against -5, global route
-15.2 against -3, the ECO -9.2 against 0), with every prediction within 24.1 ps of the +4.8 ps
reached. The top met three rows and missed two: its placement foretold +40.4 ps, 30.3 ps above the
+10.1 ps reached, and its global route fell 8.4 ps short of its row. The flow's estimates changed
with the calibrated wire values and the final stage's extraction, so ``flow/margins.tsv`` now holds
rows built from carrier-route-4 and top-route-7, which the next pass judges.

Partition sign-off
------------------

A first whole run of ``signoff/pucch_carrier.toml`` was stopped after 45 minutes, because it had
read the pending list at its start, with rows for ``rtl`` and ``record`` that nothing failed under
any more (``--only rtl`` of the same layout passed), and would have ended FAIL on them. The whole
run with ``--record`` that followed, on the same layout (both modes, every corner, 68 minutes at
``-j 6``), ended:

::

    PASS  lock, placement, size, structure, grid, design, lvs, equiv, parasitics, electrical,
          slack (36 of 36), corners, crossings, macros, coverage, routing, exceptions,
          constrained, clocks, sdc, bench (15 of 15), power, ir, gatesim (24 of 24), rtl, drc,
          mutants, goals
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pucch_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
          faults, record

Its figures: setup slack +2.6 ps at SS and hold slack +7.4 ps at FF, clock latency 314.5 ps with
24.3 ps of skew and 35.3 ps of slew, registers on port paths within 11.1 ps, 60.5 mW (44.9 mW in
the SRAMs), IR drop 0.56% on VDD and 0.61% on VSS against the partition's 1.0%, 71,224 placed
cells and 58.9% utilization. ``runs/signoff.csv`` holds the recorded figures.

Top sign-off
------------

The whole run of ``signoff/pucch_rx.toml`` with ``--record`` (both modes, every corner, 91
minutes at ``-j 8``) was started once the partition's run had ended SIGNOFF PASS, so that each
partition counts with the 60.5 mW of its own run and the levels check finds that run. It ended:

::

    PASS  lock, placement, size, structure, grid, design, crossings (6 of 6), equiv, coverage,
          bench (16 of 16), parasitics, electrical, slack (36 of 36), corners, macros (15 of 15),
          routing, power, gatesim (24 of 24), ir, lvs, rtl, mutants, exceptions, clocks (16 of
          16), constrained, sdc, drc, levels, goals
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup slack +11.3 ps at SS and hold slack +12.1 ps at FF, clock latency 524.8 ps with 37.3 ps of skew and 41.7 ps of slew, registers on port paths within
8.0 ps of the mean, 264.6 mW for the whole die, and IR drop
1.59% on VDD and 1.75% on VSS against the top's 2.0%. With the partition's 0.56% and 0.61%, the
two levels add up to 2.15% and 2.37% (``make ir-sum``), within 3% per rail. The denser M8 and M9
mesh, first tried in top-route-3, is what brought the top within its share.

The timing audit behind the clocks, sdc, constrained and exceptions checks took 86
minutes for each mode at SS, within the 180 minutes that ``patience = 3`` allows. It times every
port group of the top twice, before and after its own changes to the constraints, and each of those
searches takes about two seconds on the top with the partitions' views and the unrelated ``clk``
and ``pclk``. The top has 1,429 ports against the partition's 598, which is why its audit took
about four times as long as the partition's. No setting of the project's shortens it, and it was
not listed as a fault of the command, since it finished.
