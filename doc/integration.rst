PUCCH receiver integration
==========================

``pucch_rx`` is an eight-antenna LTE PUCCH receiver for four 20 MHz carriers in the ASAP7 PDK.
It is delivered as one hard block. Inside it, four placements of the hardened partition
``pucch_carrier`` stand in two rows around a band of shared logic, and the block holds 35 SRAM
macros. The datapath runs on ``clk`` at 1105.92 MHz (904.2 ps) and the APB slave on ``pclk`` at
100 MHz, asynchronous to ``clk``. The ports, registers and protocols are given in the PUCCH
receiver interface, and the sizes and budgets are derived in the PUCCH receiver plan.

Both levels passed the sign-off command's release runs (``--release``), in both modes at every
corner, built by one ``make signoff`` from a clean checkout of release 1.1 (runs carrier-release-2
and top-release-2). Every measured figure stands in one table (Figures), and the project's own
targets that are still missed are listed under Open items.

Release 1.2 is in preparation and has not been released. Its RTL gates each SRAM's clock by the
macro's chip enable and holds the soft buffer's mends since release 1.1, and its eighth full pass
(runs carrier-route-15 and top-route-21, record "Eighth full pass") passed both levels' sign-off
runs with ``--record``. The figures below stay those of release 1.1 until the clean-checkout run of
release 1.2 is made; the pass's own figures stand in its record and in the README.

Hand-off
--------

You receive both levels, each in a folder of its own, with a manifest of every file. The command::

    make handoff

builds the partition and its views, then the top, and copies the files into ``build/handoff/``.
It writes ``build/handoff/MANIFEST.tsv`` with the size, the SHA-256 and the make target of each
file, and the commit that it was built from. To check a copy that you have received, run this
from the repository::

    python3 scripts/manifest.py check PATH/MANIFEST.tsv

It fails if a listed file is missing, empty or changed, or if a file beside them is not listed.
``make handoff-bad`` shows it failing on a spoilt copy.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - file
     - content
     - made by
   * - ``LEVEL.v``
     - final netlist, without fill and tap cells
     - ``make route-LEVEL``
   * - ``LEVEL.def``
     - final layout, with fill
     - ``make route-LEVEL``
   * - ``LEVEL.gds``
     - layout merged with the kit's cell layouts, the top's with the partition's
     - ``make route-LEVEL``
   * - ``LEVEL.spef``
     - parasitics extracted from the final layout by OpenRCX; the kit has one set of
       extraction rules, so the one file serves SS, TT and FF, as it does at sign-off
     - ``make route-LEVEL``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes, as committed
     - committed
   * - ``pucch_carrier.lef``
     - abstract of the routed partition, with every used layer blocked over its area
     - ``make views-pucch_carrier``
   * - ``pucch_carrier_ss.lib``, ``_tt``, ``_ff``
     - timing model of the routed partition at each corner
     - ``make views-pucch_carrier``

The timing models are written from the routed partition with its clock tree built, on its
extracted wires and the functional constraints without their driving cells. LEVEL is
``pucch_rx`` or ``pucch_carrier``.

Note these points before you use the files:

- The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_256x32``) have no layout in
  the kit, so they are empty cells in both GDS files. You must merge real macro layouts before
  DRC, LVS or tape-out.
- The SRAMs have a typical timing view only. Every SS and FF figure that passes through them is
  an estimate, and they carry a 10% derate for it.
- The top's netlist instantiates ``pucch_carrier`` four times as a cell. Read
  ``pucch_carrier.v`` with it for a flat netlist.
- The constraints source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``. You need that
  file to read them, or you give each budget against the clock's mean arrival at the block's
  registers yourself.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - corner
     - conditions
     - use
   * - SS
     - 0.63 V, 100 C
     - setup in both modes, port budgets, clock insertion
   * - TT
     - 0.70 V, 25 C
     - power and IR drop at the workload's activity, clock-pin slew, and the SRAMs' only view
   * - FF
     - 0.77 V, 0 C
     - hold, which is tightest here

Every mode is timed at every corner.

Modes and constraints
---------------------

The block has two modes. In ``func`` (``scan_en`` held at 0) ``clk`` runs at 904.2 ps and
``pclk`` at 10 ns. In ``shift`` (``scan_en`` held at 1) both clocks run at 10 ns, the scan rate of
100 MHz. Both modes share these settings:

=====================================  ==================================================
setting                                value
=====================================  ==================================================
clock uncertainty                      30 ps setup, 10 ps hold, on both clocks
derates                                5% early and late, on cells and nets
SRAM derate                            10% early and late on their cells
input driver                           ``BUFx4_ASAP7_75t_R``
output load                            5 fF
=====================================  ==================================================

Port budgets are the delay that the outside of the block may take. They count from the mean clock
arrival at the block's own registers, so the block's insertion delay cancels only if the registers
that you connect to its ports are clocked at that same arrival. In ``shift`` every port has
4,000 ps in and out on its clock.

.. list-table:: Ports of pucch_rx in func
   :header-rows: 1
   :widths: 40 10 10 40

   * - ports
     - edge
     - clock
     - budget (ps)
   * - ``grid0_*`` to ``grid3_*`` (``valid``, ``data[255:0]``, ``tag[14:0]``)
     - west
     - ``clk``
     - input 360
   * - ``grid0_ready`` to ``grid3_ready``
     - west
     - ``clk``
     - output 450
   * - ``soft_valid``, ``soft_last``, ``soft_data[63:0]``
     - east
     - ``clk``
     - output 450
   * - ``frame_strobe``
     - north
     - ``clk``
     - input 400
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``, ``pstrb[3:0]``
     - north
     - ``pclk``
     - input 4,500
   * - ``prdata[31:0]``, ``pready``, ``pslverr``, ``irq``
     - north
     - ``pclk``
     - output 4,500
   * - ``scan_in[79:0]``, ``scan_out[79:0]``
     - north
     - ``clk``
     - input 360, output 450
   * - ``scan_in[90:80]``, ``scan_out[90:80]``
     - east
     - ``clk``
     - input 360, output 450
   * - ``scan_in[91]``, ``scan_out[91]``
     - east
     - ``pclk``
     - input 360, output 450
   * - ``rst_n``, ``presetn``
     - north
     - asynchronous
     - input 360, bounded as below
   * - ``scan_en``
     - north
     -
     -
   * - ``clk``, ``pclk``
     - west
     -
     -

``rst_n`` and ``presetn`` are asynchronous and each enters a two-flop synchronizer of its own
domain. Their paths are bounded to one ``clk`` period (904.2 ps) with clock latency ignored, and
have no hold check. The APB bridge's request, acknowledge, held words and the interrupt level cross
between ``clk`` and ``pclk`` through synchronizers, with the same 904.2 ps bound and no hold
check. No other path crosses between the clocks. In ``shift`` the reset bound is one shift period
(10,000 ps).

The partition's budgets matter only if you time the top with the partition's netlist or views:

.. list-table:: Ports of pucch_carrier in func
   :header-rows: 1
   :widths: 60 40

   * - ports
     - budget (ps)
   * - ``grid_valid``, ``grid_data``, ``grid_tag``
     - input 560
   * - ``grid_ready``
     - output 650
   * - links to the band (``user_*``, ``cov_*``, ``whiten_*``, ``result_*``), ``cfg_*``,
       ``stat_*``, ``rst_n``
     - input 450, output 450
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - input 650, output 700

Clocks
------

``clk`` and ``pclk`` enter on the west edge at the band's middle, 2 um apart, and their trunk runs
east along the band's rows, where it is buffered, to the partitions. Each partition's clock pin is
at the centre of its band edge.
The top's tree is balanced so that a partition's registers are reached at the same time as the
top's own. The plan sets these targets:

=============================================  ==============================================
target                                         value
=============================================  ==============================================
partition insertion, clock pin to registers    at most 340 ps at SS
partition skew                                 at most 40 ps
top insertion to its own registers             partition pin arrival plus partition
                                               insertion, within 30 ps
registers on port paths                        within 30 ps of the level's mean arrival
clock-pin slew                                 at most 60 ps at TT
=============================================  ==============================================

The measured insertion and skew of each level, and of the whole die timed flat, are in the
Figures table.

Scan
----

Scan is full, with muxed scan flops, and every chain stays in one clock domain, so no chain needs
a lockup latch. Chains shift while ``scan_en`` is 1, at 100 MHz on both clocks. The clock gates'
test enable is tied to ``scan_en``. The scan flops have only an inverting output, so each chain
inverts at every flop.

================  ==========  ==========================  =========================
chains            clock       ports of pucch_rx           owner
================  ==========  ==========================  =========================
0 to 79           ``clk``     ``scan_in[79:0]``,          partition p on bits 20p
                              ``scan_out[79:0]``          to 20p+19, 20 a partition
80 to 90          ``clk``     ``scan_in[90:80]``,         top
                              ``scan_out[90:80]``
91                ``pclk``    ``scan_in[91]``,            top
                              ``scan_out[91]``
================  ==========  ==========================  =========================

That makes 4 x 20 + 12 = 92 chains. No chain is longer than 1,000 flops: a partition's 18,543
scan flops lie in chains of 927 or 928, the top's 5,724 ``clk`` flops in chains 80 to 90 of 520
or 521, and its 93 ``pclk`` flops in chain 91 (``scan_chains.txt`` of each level's placement
folder, runs carrier-release-2 and top-release-2). At 100 MHz the longest chain shifts in
9.28 us. The chains are stitched
after placement by location, with the flops of one clock gate kept together, and each starts and
ends at the flop nearest its pins among those clocked straight from the clock port. After the clock
tree each chain is stitched again with the flops of one leaf buffer together, its first and last
flops in place, so ``scan_chains.txt`` gives each chain's flops and the routed netlist their order. The partitions'
scan ports are on the north edge over their own column (chains 0 to 19 and 40 to 59 over the west
column, 20 to 39 and 60 to 79 over the east one). The top's own chains 80 to 91 start and end on
the east edge, level with the band. No test patterns are delivered. The shift through every chain
of the routed netlists is checked by simulation (``make scan-shift-pucch_carrier
scan-shift-pucch_rx``).

Floorplan
---------

The partition's core holds its eight 256x128 SRAMs in a row along the edge away from the band and
is about square at 56% utilization. At the RTL freeze its 11,430 um2 of cells with scan and
11,236 um2 of macros need (11,430 + 11,236) / 0.56 = 40,475 um2 of core. With the rows and sites
snapped and a core margin of 0.54 um on each side, the partition measured 202.18 x 202.50 um; sized
from the synthesized area since the fourth full pass, it measures 202.18 x 202.23 um.

.. image:: images/pucch_carrier_routed.png
   :width: 300

The picture shows the routed partition of the eighth full pass (run carrier-route-15, on the
RTL of release 1.2, which has not been released yet), drawn without its power grid, with its eight SRAM macros in a row along the edge away from the band.

The partitions stand in two rows and two columns. P0 (carrier 0) and P1 form the north row in R0,
and P2 and P3 the south row, mirrored about the x axis, so that each partition's link edge faces the
band. The band is 50 um high, for its upright macros of 42 um with their 2 um halos and a few
rows beside them. The centre channel between the columns is at most 10 um wide, and the 4 um ring
around the die holds rows for the port buffers. Each term is snapped to sites or rows, so the sums
below differ from the plain arithmetic by up to 0.01 um.

======================  ==========================================  ===============
quantity                arithmetic                                  result
======================  ==========================================  ===============
ring                    4 um, snapped up                            4.05 um
centre channel          at most 10 um, snapped down                 9.99 um
band                    50 um, snapped down                         49.95 um
die width               4.05 + 202.18 + 9.99 + 202.18 + 4.05        422.44 um
die height              4.05 + 202.23 + 49.95 + 202.23 + 4.05       462.51 um
die area                422.44 x 462.51                             195,384 um2
======================  ==========================================  ===============

The centre channel holds no rows above or below the band and carries the streams of carriers 1
and 3. The pins lie on three edges, and the south edge has none.

=======  ===========================================================  ================
edge     ports                                                        layers
=======  ===========================================================  ================
west     ``grid0_*`` and ``grid2_*`` on the 60 um of their            M4, M6
         partition's edge nearest the band, ``grid1_*`` and
         ``grid3_*`` in the band's upper and lower half, ``clk`` and
         ``pclk`` at the band's middle
east     ``soft_*``, the top's scan chains 80 to 91, both level with  M4, M6
         the band
north    APB, ``irq``, ``frame_strobe``, ``scan_en``, resets, the     M5, M7
         partitions' scan chains 0 to 79
=======  ===========================================================  ================

The top routes signals on M2 to M7, and a partition on M2 to M6. Clocks route from M4 up. The north
signals reach the band on M7 over the north partitions, where no repeater can stand, so the top
routes each net whose pins lie over 150 um apart north to south with double width and spacing on
M7, and the partitions size their scan output drivers for 40 fF. The top's supply mesh is on M8 and
M9, with straps of 1.6 um every 12.5 um for each rail, and its M9 straps are the block's supply
pins. The analysis feeds each rail at M9 points on a 50 um grid, which stand for your connections,
so you must feed the block at least that densely.

Power and IR drop
-----------------

The limit is a static drop of 3% per rail, judged at TT (0.70 V) with the activity of the
testbench's workload run. A cell in a partition sees its own grid's drop on top of the drop that
the top's grid gives at the partition's supply pins, so the partition has a share of 1.0% and the
top 2.0%. The top's analysis draws each partition's power, from the partition's own run, at one
node in the partition's centre, so the top's drop and the sum are estimates. The power and the drop
of each level are in the Figures table.

Checks
------

The sign-off command judges each level (``signoff run signoff/pucch_carrier.toml`` and
``signoff/pucch_rx.toml``, both run by ``make signoff``). Its checks fall into these groups:

==========  =========================================================================
group       what it checks
==========  =========================================================================
function    the testbench on the RTL, its coverage and mutants, and the bench on the
            synthesized and final netlists
logic       cell count, equivalence of final and synthesized netlists, the final netlist
            against the RTL, structure, and the clock-domain crossings
layout      placement, macros, the supply grid, routing, power and static IR drop
decks       DRC of the GDS and LVS against the database
timing      corners, parasitics, slack in every mode at every corner, clocks, slew and
            capacitance, the constraints against the specification, and the exceptions
project     locked limits, the partition's own run under the top, goals and the record
            of figures
==========  =========================================================================

The project's own checks cover what the command does not measure. ``make signoff`` runs them after
the command, and each one fails on a bad input of its own.

==========================================  =================================================
make target                                 what it checks
==========================================  =================================================
``equiv-final-carrier``                     the partition's final netlist equal to the RTL
``margins-LEVEL``                           each layout stage against the flow's margin table
``scan-shift-LEVEL``                        shift through every chain of the routed netlist
``reset-x-rtl``, ``reset-x-LEVEL``          control outputs known after reset
``targets-LEVEL``                           utilization, outline, channels and SLVT share
``clock-tree-LEVEL``                        insertion and skew at each level and flat
``check-floorplan-LEVEL``                   macros, partitions, band, channel, ring and pin
                                            edges of the placed level (in ``make signoff``
                                            after release 1.0)
``flat-timing``                             the top timed flat against the top with the
                                            partition's views
``ir-sum``                                  the two levels' IR drop added per rail
==========================================  =================================================

Tools
-----

Synthesis, placement and routing, simulation and equivalence use the tools that the tool layer's
README names, with the version of each. ``make tool-versions`` prints the installed versions. The
other tools are open:

===================  ===========  ==================================================
tool                 version      used for
===================  ===========  ==================================================
sign-off command     1.6d         the sign-off of each level, with OpenROAD, Yosys
                                  and Verilator, which it calls itself
KLayout              0.30.12      merging the GDS, as a Python module
OpenROAD             26Q2         extraction of the routed layouts (OpenRCX), their
                                  timing in the ECO and the final stage (OpenSTA),
                                  pictures of the routed levels
Python               3.11.7       the project's scripts
===================  ===========  ==================================================

Figures
-------

The figures come from release 1.1's clean-checkout runs, one ``make signoff`` on a fresh clone of
commit 3849b9e with an empty build folder (record "Release 1.1 from a clean checkout"). The
sign-off command's runs of both levels, with ``--release``, in both modes at every corner, ended
SIGNOFF PASS. They rebuilt the layouts of the fifth full pass (runs carrier-route-6 and
top-route-11) to the same netlists, DEF and partition views, and gave the same figures. A later
pass replaces the rows of this section and nothing else; release 1.0's figures stand in the
release notes.

===================  =============  ========  ======================================================
run                  level          commit    note
===================  =============  ========  ======================================================
carrier-release-2    pucch_carrier  3849b9e   whole sign-off run with ``--release``, the partition's
                                              RTL of the freeze (b79e328), layout equal to
                                              carrier-route-6
top-release-2        pucch_rx       3849b9e   whole sign-off run with ``--release`` on the views of
                                              carrier-release-2, with the testbench's workload run,
                                              coverage and mutants; layout equal to top-route-11
===================  =============  ========  ======================================================

The top's RTL of top-release-2 registers the partitions' status outputs before the soft buffer
(a53063c) and keeps each slot and pivot entry of the Cholesky engine in a register of its own
(0fdf649). An equivalence proof showed the engine's change to be the same logic.

An estimate rests on the SRAMs' typical-only views (S) or on the partition's views or its power
counted at one node (P). An open item names its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 26 16 12 6 10

   * - figure
     - value
     - target
     - run
     - estimate
     - open item
   * - partition sign-off verdict
     - SIGNOFF PASS with ``--release``, 29 checks passed, both modes at every corner
     - PASS
     - carrier-release-2
     -
     -
   * - top sign-off verdict
     - SIGNOFF PASS with ``--release``, 30 checks passed, both modes at every corner
     - PASS
     - top-release-2
     -
     -
   * - partition slack, final stage
     - setup +1.4 ps at SS (TNS 0), hold +8.1 ps at FF, the least over the corners
     - 0 or more
     - carrier-release-2
     - S
     -
   * - partition slack, sign-off slack check
     - setup +1.4 ps, hold +8.1 ps
     - 0 or more
     - carrier-release-2
     - S
     -
   * - top slack, final stage
     - setup +6.3 ps at SS (TNS 0), hold +10.1 ps
     - 0 or more
     - top-release-2
     - S, P
     -
   * - top slack, sign-off slack check
     - setup +6.3 ps, hold +10.1 ps
     - 0 or more
     - top-release-2
     - S, P
     -
   * - flat slack of the die in ``func``
     - setup +8.0 ps at SS, hold +8.0 ps at FF
     - 0 or more
     - both
     - S
     -
   * - flat slack of the die in ``shift``
     - setup +188.5 ps at SS, hold +8.0 ps
     - 0 or more
     - both
     - S
     -
   * - slew and capacitance, sign-off electrical check
     - passed at both levels, no slew violation at the top
     - slew at most 320 ps
     - both
     -
     -
   * - layout stages against the margin rows in force before this pass
     - partition met every row with every prediction within 4.2 ps; top short of two rows, its
       clock-tree stage's prediction 32.6 ps off
     - every row met, predictions within 25 ps
     - carrier-route-6, top-route-11
     -
     - ``margin_table``
   * - partition ``clk`` insertion at SS, skew
     - 294.6 to 322.3 ps, 27.7 ps
     - at most 340 ps and 40 ps
     - carrier-release-2
     -
     -
   * - partition registers on port paths
     - 581 registers, within 13.8 ps of the mean
     - within 30 ps
     - carrier-release-2
     -
     -
   * - top ``clk`` tree to the partition clock pins
     - 187.0 to 201.8 ps
     -
     - top-release-2
     -
     -
   * - top ``clk`` insertion to its own registers, skew
     - 484.9 to 517.6 ps, 32.7 ps
     - pin arrival plus partition insertion, within 30 ps
     - top-release-2
     -
     -
   * - top ``pclk`` insertion
     - 342.7 to 347.1 ps
     -
     - top-release-2
     -
     -
   * - flat ``clk`` insertion to every register of the die
     - 465.1 to 517.6 ps
     -
     - both
     -
     -
   * - top registers on paths to and from the partition pins
     - within 10.8 ps of the mean
     - within 30 ps
     - top-release-2
     -
     -
   * - die outline
     - 422.44 x 462.51 um (195,384 um2)
     - at most 195,620 um2
     - top-release-2
     -
     -
   * - partition outline
     - 202.18 x 202.23 um (40,886 um2)
     - at most 40,950 um2
     - carrier-release-2
     -
     -
   * - centre channel and band, measured
     - 9.984 um, 49.992 um
     - channel at most 10 um
     - top-release-2
     -
     -
   * - partition utilization
     - 56.6% at the floorplan, 58.8% routed
     - 56% at the floorplan, within 1 point
     - carrier-release-2
     -
     -
   * - cells, fill and taps left out
     - 70,491 a partition, 41,311 at the top, 4 x 70,491 + 41,311 = 323,275 in all
     - first estimate about 126,000 in all
     - both
     -
     -
   * - SLVT share
     - 4.9% partition, 10.5% top
     - at most 28% at each level
     - both
     -
     -
   * - routing
     - no violation after detailed routing, and no gcell edge over its tracks after the global route
       at either level (26 edges of the top use the pin-access reserve)
     -
     - both
     -
     -
   * - unit R and C against OpenRCX
     - every signal layer within 5%: partition within 3.3%, top within 4.8%; the clock wire misses
       (top's single value R -7.3%, the clock priced by its layers C +14.8% top and +17.2%
       partition)
     - within 5%
     - both
     -
     - ``rc_calibration``
   * - 1,000 worst paths, global-route estimate within 10% of the extraction
     - 999 partition, 932 top
     - all 1,000
     - both
     -
     - ``path_correlation``
   * - scan chains shifted in the routed netlists
     - 20 of 20 partition, 92 of 92 top
     - every chain
     - both
     -
     -
   * - scan chain length
     - partition 927 or 928 flops, top 520 or 521 on ``clk`` and 93 on ``pclk``
     - at most 1,000
     - both
     -
     -
   * - control outputs after reset
     - known on the RTL and on both routed netlists
     - known
     - both
     -
     -
   * - partition final netlist against the RTL
     - equal
     - equal
     - carrier-release-2
     -
     -
   * - partition power at the workload (mW)
     - 60.5, of which the eight SRAMs 44.9
     -
     - carrier-release-2
     -
     -
   * - partition IR drop
     - 0.48% on VDD, 0.51% on VSS
     - 1.0% a rail
     - carrier-release-2
     -
     -
   * - top power at the workload (mW)
     - 264.4 for the whole die, each partition at the 60.5 of its own run
     -
     - top-release-2
     - P
     -
   * - top IR drop
     - 1.60% on VDD, 1.75% on VSS
     - 2.0% a rail
     - top-release-2
     - P
     -
   * - two levels' IR drop added
     - 2.08% on VDD, 2.26% on VSS (``make ir-sum``)
     - 3% a rail
     - both
     - P
     -
   * - slot cleared after its last element
     - 64,989 cycles
     - at most 80,000 cycles
     - top-release-2
     -
     -
   * - whitening round trip
     - 257 cycles
     - at most 280 cycles
     - top-release-2
     -
     -
   * - RTL coverage
     - lines 98.4%, branches 96.3%
     - 90% each
     - top-release-2
     -
     -
   * - mutants caught at the top
     - 96.7% over all modules, 80% in control logic
     - 85%, 70%
     - top-release-2
     -
     -

Each routed level holds these cells, counted by kind on the final netlists:

=======================================  ===============  ===============
cells of the routed level                partition        top's own
=======================================  ===============  ===============
flops                                    18,543           5,817
inverters behind QN flops                7,022            2,690
clock gates                              107              36
logic                                    36,818           23,738
timing repair buffers                    3,437            6,809
port buffers                             591              755
clock tree                               751              278
hold buffers                             3,222            1,188
total                                    70,491           41,311
=======================================  ===============  ===============

The partition's hold buffers fell from 12,430 in run carrier-route-2 (flow 836a319) to 3,594 in
release 1.0, because each scan chain keeps the flops of one clock gate together, and to 3,222 in
release 1.1, because its input links carry minimum input delays derived from the routed top; its
routed utilization fell from 60.9% to 58.8% with them (``scripts/cell_breakdown.py`` on the final
netlists).

Open items
----------

Every item stands in ``signoff/pending``, and those with a figure also have a row above. None of
them is a check of the sign-off command, and none kept either level from SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - cause and next step
   * - ``rc_calibration``
     - Every signal layer lies within 5% at both levels; the clock wire does not. The top's single
       clock value was fitted on a larger tree than the release's and reads R -7.3%. The
       global-route estimate prices clock wires by their layers, and those read C +14.8% at the top
       and +17.2% in the partition, because a clock wire has fewer neighbours than the signal wires
       that set each layer's value, and the router takes one value per layer for both. ``make
       rc-table-pucch_carrier`` and ``make rc-table-pucch_rx`` give the table.
   * - ``path_correlation``
     - The top's 68 paths beyond 10% are estimated slow: the partitions' scan inputs and the
       streams of carriers 1 and 3, long wires along the band whose extracted capacitance per um
       lies 20% to 40% below their layer's mean, and wires that the detailed router moved off the
       layers of their global route. The partition's one path beyond, at +10.3%, is a grid input
       wire moved from M5 to M3. ``make path-correlation-pucch_carrier`` and ``make
       path-correlation-pucch_rx`` give the figures.
   * - ``margin_table``
     - The top's placement and clock-tree checkpoints do not foretell its routed WNS, which the
       repairs at the global route and the ECO bring to their targets; the fifth pass missed two
       of the fourth pass's top rows. The top's rows now come from top-route-11, which the release
       rebuilt unchanged, so no independent pass has judged them. The partition's rows held.
