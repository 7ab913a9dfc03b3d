PUCCH receiver plan
===================

The receiver demodulates LTE PUCCH formats 1, 1a and 1b with the normal cyclic
prefix for four 20 MHz carriers and eight receive antennas, and rejects
interference by whitening each PRB with its own noise covariance. It runs on
one core clock of 1105.92 MHz (36 times the 30.72 MHz sample rate) in the
ASAP7 PDK. The top level, ``pucch_rx``, holds four placements of one hardened
partition, ``pucch_carrier``, one for each carrier, and the logic that the
carriers share.

Every figure in this plan is derived by arithmetic from the planned sizes,
from the kit's LEF and Liberty, and from the specification's limits, unless
the paragraph names the run that gave it. Figures of the clock trees, routing
and sign-off come from the second full pass (runs carrier-route-2 and
top-route-2), on the RTL of the freeze below.

RTL freeze
----------

The RTL is frozen at commit b79e328. Every later commit holds the same files in
``rtl/``, the same model and the same design files, and changes only the
testbench, the constraints, the flow and the documents. You may change the RTL
again only for a reason that a sign-off report, a review finding or a failing
test gives, and the commit that changes it names that reason. The freeze is
declared by the commit that adds this section.

Changes since the freeze:

============================================ ===================================================
change                                       reason
============================================ ===================================================
partitions' status outputs registered at     setup misses of run top-route-2 (review row R18)
the top
each SRAM's clock gated by its chip enable   the sign-off power reports of runs carrier-route-6
(release 1.2)                                and top-route-11, broken down in the record "Power
                                             at release 1.1": the clock pins of idle SRAMs draw
                                             97.3 mW of the die's 264.4 mW. Reviewed in rows
                                             R19 to R23.
============================================ ===================================================

Processing of a slot
--------------------

A slot carries up to three PUCCH PRBs and up to 36 users on each carrier. You
can follow one slot through a partition as follows.

#. Grid ingest takes one resource element a cycle from the west edge. It
   removes the base sequence of the slot's sequence group and writes the
   element into the grid pair of the slot's parity. It derives the sequence
   group and the cell-specific cyclic shift of each symbol from the cell
   identity and the slot number (3GPP TS 36.211, sections 5.4 and 5.5), and
   latches the shifts beside the pair for the transform.
#. Once the slot's last element is written and the previous slot has left
   the estimate store, the carrier controller fetches the carrier's user
   list from the top and starts the transform on the pair. The other pair
   keeps taking the next slot. A table entry serves both slots of a
   subframe, so software may rewrite it only after the odd slot's fetch.
#. The transform takes the 12-point DFT across subcarriers after removing each
   symbol's cell-specific shift, and despreads the reference symbols with the
   length-3 cover and the data symbols with the length-4 Walsh cover. The
   standard rotates the data symbols, and not the reference symbols, by
   S(ns) = j when the user's resource index n'(ns) is odd (3GPP TS 36.211,
   section 5.4.1), so the transform turns that user's despread data back by
   -j, as the user's entry directs. It
   writes a channel estimate per subcarrier and the despread data of each user
   to the estimate store, and sends every unused bin to the covariance
   accumulator.
#. The covariance accumulator sums the outer products of each PRB's unused
   bins into an 8x8 Hermitian matrix, scales it to a shared exponent and sends
   it to the top.
#. The top's Cholesky engine factors the matrix, inverts the triangular
   factor and returns the whitening matrix, which the partition stores.
#. The combining lanes take one PRB at a time, as soon as the transform has
   written that PRB's users and its whitening matrix is stored. They whiten
   each user's estimates and data and reduce them to one soft symbol and one
   quality figure, sent to the top as a 64-bit record.
#. The top writes each record into the soft buffer of the slot's parity and,
   once every enabled carrier has finished the slot (or at the deadline),
   streams the buffer out on the east edge.

The formats, the fixed-point steps and the ordering rules are given in the
PUCCH receiver interface.

Units and sizes
---------------

``LANES`` (accepted 1 to 4) sets the number of combining lanes. It lives in
``pucch_pkg``, and the top never overrides it. The plan first sized it to bring
the placed total nearest 126,000 cells, which at the synthesized sizes gives one
lane. The 80,000-cycle deadline is a requirement and overrides that rule, so
``LANES`` is the fewest lanes that meet the deadline for every placement of
users in the list. That is 2 (finding R13 of the PUCCH receiver design
review, and Slot below).

========= ======================== ==================================== =========
level     unit                     memories                             cells
========= ======================== ==================================== =========
partition ``grid_ingest``          grid store, 4 x 256x128              2,500
partition ``shift_transform``      estimate store, 4 x 256x128          8,000
partition ``covariance_accum``                                          5,000
partition ``combine_lane``,                                             7,500
          ``combine_ctrl``
partition ``carrier_ctrl``,                                             4,000
          ``carrier_link``,
          wrappers
top       ``cholesky_engine``                                           10,000
top       ``link_arbiter``,        user table, 1 x 256x32               2,500
          ``user_sched``
top       ``soft_buffer``          soft buffers, 2 x 256x64             2,000
top       ``apb_regs``                                                  2,500
top       ``frame_timing``,                                             1,000
          ``reset_sync``
========= ======================== ==================================== =========

The partition sums to 27,000 cells and the top's own logic to 18,000, so the
unique logic is 45,000 cells and the placed total is 4 x 27,000 + 18,000 =
126,000 cells. The design holds 4 x 8 + 3 = 35 SRAM macros. The sign-off
ceiling is twice the plan at each level (54,000 and 36,000 cells).

The design is much larger than this table. These figures come from the
report-only synthesis that keeps each module, at two lanes and commit 0b767c1,
for runs carrier-place-4 and top-place-4 (run record Sizing and the number of
lanes). Cells include each unit's own registers.

======================================= ============== =====================
unit                                    plan (cells)   synthesis (cells,
                                                       flops)
======================================= ============== =====================
covariance accumulator                  5,000          13,427 / 3,788
lanes and lane control                  7,500          21,456 / 6,087
transform                               8,000          15,104 / 5,923
ingest and grid store                   2,500          7,600 / 1,326
store, link and control                 4,000          2,983 / 1,381
logic between units                                    1,172 / 1
partition                               27,000         61,742 / 18,506
Cholesky engine                         10,000         22,358 / 4,002
soft buffer                             2,000          6,167 / 862
APB registers and bridge                2,500          1,515 / 448
link arbiter and user scheduler         2,500          1,181 / 353
frame timing and reset                  1,000          405 / 84
top's own logic                         18,000         31,999 / 5,749
======================================= ============== =====================

The top's units sum to 31,626 cells, so 373 cells of the top lie between its
units. The partition is above its 54,000-cell ceiling, and the top is within
its own.

The flops explain most of the difference. Every register is a QN flop with
an inverter behind it, because the kit's only flop with a Q output has no scan
twin, so each register bit costs two cells before any logic. Apart from the
bin set (3,456 flops), the covariance accumulator (3,788) and the lanes'
whitening matrix (1,152), about 10,100 of the partition's flops are port
registers, control, the second lane's operands and the pipelining that the
904.2 ps period needs, which the plan did not count. The engine needs two
18-bit complex multiply-subtract lanes to meet the round trip, where the plan
held one.

The 126,000 cells of the table above were the first estimate. The routed
design of runs carrier-route-4 and top-route-7 holds 4 x 71,224 + 40,613 =
325,509 cells, and these measured figures replace the estimate. The next table
counts each routed level's cells by kind (``scripts/cell_breakdown.py`` on the
final netlists). Synthesis folds most of the inverters behind the QN flops into
the logic that follows, so only those left standing are counted apart.

=========================================== =============== ===============
cells of the routed level                   partition       top's own
=========================================== =============== ===============
flops (SDFHx1, QN only)                     18,543          5,817
inverters behind QN flops                   7,041           2,927
clock gates                                 107             36
logic                                       36,759          23,038
timing repair buffers                       3,576           6,192
port buffers                                583             754
clock tree                                  1,021           294
hold buffers                                3,594           1,555
routed                                      71,224          40,613
synthesized and scan-inserted, at the       62,082          31,904
floorplan
=========================================== =============== ===============

Of the partition's 18,543 flops, the bin set, the covariance accumulators and
the whitening matrix hold 8,400. The rest are port registers, control, the
second lane's operands and the pipelining that the 904.2 ps period needs. Hold
buffers were 12,430 of the partition's 80,852 cells in run carrier-route-2,
10,581 of them on scan data inputs between flops of different clock gates. With
each chain grouped by clock gate they are 3,594 (982 on scan data inputs), and
the routed utilization fell from 60.9% to 58.9%.

The flops that a partition may hold are one set of bins, the covariance
accumulators (about 2,000) and one whitening matrix for the lanes (64 values
of 18 bits, 1,152 flops). Everything that a slot keeps per user lives in the
SRAMs. The first synthesis reports flops and cells per unit, and you compare
them with this table.

Hold buffers are not in the unit figures. Each SRAM input needs 50 ps of hold
(the macro's Liberty), and a flop's clock-to-output at the fast corner is about
40 ps (SDFHx1, fast-corner Liberty), so with 10 ps of hold uncertainty each of
the 8 x 138 = 1,104 macro inputs of a partition is about 20 ps short. The hold
buffers are RVT BUFx2 to BUFx4, at about 17 ps each at the fast corner, so
expect one or two a pin, up to 2,200 extra cells in each partition after the
clock tree, and count them in the placed total.

Clocks, resets and modes
------------------------

========= ================================== ==================================================
clock     frequency                          domain
========= ================================== ==================================================
``clk``   1105.92 MHz (period 904.2 ps)      datapath, user table, soft buffers, register file
``pclk``  100 MHz, asynchronous to ``clk``   APB slave and its side of the bridge, top only
========= ================================== ==================================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
and ``scan_en`` is 1. Scan is full, with muxed scan flops (SDFH), and every
chain stays in one clock domain, so no lockup latch is needed. No chain is
longer than 1,000 flops. A partition has 20 chains, so it can hold 20,000
flops, which covers its 18,506 flops with 8% to spare (chains of 925 or 926
flops in run carrier-place-4). The top has eleven ``clk`` chains and one
``pclk`` chain of its own (chains of 514 or 515 flops on ``clk`` and 93 on
``pclk`` in run top-place-4) and passes the partitions' chains through, which
gives 4 x 20 + 12 = 92 scan inputs and outputs. The partition's chains start
and end at its band edge, and the top's at the north edge. Clock gates are
the kit's ICG cells behind ``clock_gate``, with the test enable tied to
``scan_en``.

The don't-use list keeps SDF* and ICG* cells away from synthesis and repair.
This does not ban scan flops or clock gates, because the scan step swaps flops
to SDFH by name and ``clock_gate`` instantiates the ICG by name.

``rst_n`` and ``presetn`` are asynchronous and active low. Each is
synchronized in its own domain at the top by a two-flop synchronizer, whose
output is the synchronous reset of that domain, because the kit's scan flops
have no asynchronous reset. One more register stage at the top drives each
partition's ``rst_n``, and the partition registers it again at its pin like
every other input, so that its reset tree has a whole cycle. The ``pclk`` side
also synchronizes the raw ``rst_n``, so it sees the ``clk`` reset even when
``clk`` is stopped.

This chain fixes the reset entry latency of ``grid*_ready``. The first rising
edge of ``clk`` after ``rst_n`` falls loads the synchronizer's first stage, the
second loads its output, the third loads the top's copy register, the fourth
loads the partition's pin register, and the fifth clears the partition's
ready flop. ``grid*_ready`` is therefore 0 from the fifth rising edge on. The exact rule, including an assertion that lands
inside a flop's setup window, is in the PUCCH receiver interface, section
Entry latency.

The crossings are the APB bridge (synchronized request and acknowledge, with
address and data held), ``rst_n`` into ``pclk``, the status bits behind
``irq`` into ``pclk``, and the two reset inputs. Each is bounded by one ``clk``
period (904.2 ps) with its clock latency ignored, and has no hold check. No
other path crosses between the clocks, and every partition link is on
``clk``.

The bridge's request synchronizer on the ``clk`` side is the one ``clk``
register that ``rst_n`` does not reset. It keeps following the request
through a ``clk`` reset, so that a request raised before a reset too short
for the ``pclk`` side to see is still found high afterwards and answered with
an error, instead of being performed as if it were new.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition's eight 256x128 macros stand upright in one row along the edge
away from the band, as four mirrored pairs whose pins face a shared channel.
From west to east they are grid pair 0, grid pair 1, estimate pair 0 and
estimate pair 1. In each pair the west macro is mirrored (MY) so that its pins
face east. The core is square, with the area that 56% utilization gives, but
never narrower than the macro row and never lower than the macros plus a
60 um logic band. The four pairs share the width evenly, each centred in its
share. Widths snap to the 0.054 um site and heights to the 0.27 um row.

================================= ========================================= ===============
quantity                          arithmetic                                result
================================= ========================================= ===============
macro area                        8 x 16.72 x 84                            11,236 um2
standard-cell area (plan)         27,000 cells at 0.13 um2                  3,500 um2
core area at 56%                  (11,236 + 3,500) / 0.56                   26,314 um2
square side                       sqrt(26,314)                              162.2 um
east macro offset in a pair       16.72 + 10, snapped up                    26.73 um
pair span                         26.73 + 16.72, snapped up                 43.47 um
macro row                         4 x 43.47                                 173.88 um
core width                        larger of 162.2 and 173.88                173.88 um
core height                       26,314 / 173.88 = 151.33, snapped up to   151.47 um
                                  561 rows
die                               core + 2 x 0.54 margin                    174.96 x 152.55 um
utilization                       14,736 / (173.88 x 151.47)                56.0%
logic band                        151.47 - 84 - 2 (halo)                    65.5 um
================================= ========================================= ===============

At the planned area the macro row sets the width, so the outline is a little
wider than high. The logic band runs along the link edge, with the units in
data-flow order from west to east: ingest, transform, covariance, lanes. The
scan swap makes every flop 0.27 um wider (SDFHx1 against DFFHQNx1), so add
0.0729 um2 a flop to the synthesized area before you derive the outline.

The cell area is the weakest number in this table. The flops that the plan
allows (about 7,000) take about 2,500 um2 as SDFHx1 cells of 0.3645 um2, which
would leave an average of 0.05 um2, an inverter's area, for the other 20,000
cells. Derive the outline again from every synthesis. With the synthesized
area of the partition the square is wider than the macro row, so the pairs
are spread over the width with wider gaps between them, while each pair
keeps its 10 um channel. Run carrier-place-4 gives a die of
201.96 x 202.23 um for the 61,742 synthesized cells, at 56.0% utilization at
the floorplan and 56.8% once placed.

Die outline
~~~~~~~~~~~

The partitions stand in two rows and two columns around a horizontal band of
top logic. P0 (carrier 0) and P1 form the north row in R0, and P2 and P3 the
south row, mirrored about the x axis (MX), so that every partition's link edge
faces the band. The core stands 0.54 um inside the die, so that the router
can reach the pins on the die's edge past the straps, and the 4 um ring holds
rows for the port buffers. The centre channel holds no rows above or below the
band: cells placed there fill its mouth with wires, and it must keep its
tracks for the streams of carriers 1 and 3.

======================= ============================================= ==============
quantity                arithmetic                                    result
======================= ============================================= ==============
band height             42 (upright top macros) + 2 x 2 (halos),      49.95 um
                        planned 50, snapped down to rows
centre channel          at most 10, snapped down to sites             9.99 um
die width               4.05 + 174.96 + 9.99 + 174.96 + 4             368.0 um
die height              4.05 + 152.55 + 49.95 + 152.55 + 4            363.1 um
die area                368.0 x 363.1                                 133,600 um2
band area               (368.0 - 8) x 49.95                           17,980 um2
top macro area          2 x 16.72 x 42 + 8.36 x 42                    1,756 um2
top cell area (plan)    18,000 cells at 0.13 um2                      2,340 um2
band utilization        (1,756 + 2,340) / 17,980                      23%
======================= ============================================= ==============

At the frozen RTL the partition synthesizes to 62,051 cells with 18,543 flops
(11,430 um2 of cells with scan, run carrier-route-2). At 56.0% utilization its
outline is 202.18 x 202.50 um, and the top's floorplan then gives this die:

======================= ============================================= ==============
quantity                arithmetic                                    result
======================= ============================================= ==============
die width               4.05 + 202.18 + 9.99 + 202.18 + 4.05          422.44 um
die height              4.05 + 202.50 + 49.95 + 202.50 + 4.05         463.05 um
die area                422.44 x 463.05                               195,610 um2
======================= ============================================= ==============

This is the outline from which the specification's die-area goal can be set.
It is 47% over the 133,600 um2 of the planned sizes, because the partition's
cell area is 3.3 times the planned 3,500 um2 (see Partition outline).

At the planned area the die is 5 um higher than the 358 um first estimated,
because the partition outline carries its core margin and its height is
rounded up to whole rows. At the synthesized area run top-place-4 gives a die
of 4.05 + 201.96 + 9.99 + 201.96 + 4.05 = 422.01 um by
4.05 + 202.23 + 49.95 + 202.23 + 4.05 = 462.51 um, with a 9.99 um channel and
a 49.95 um band.

The band is set by the height of its macros, not by its area, so its low
utilization leaves room for the stream repeaters, the hold buffers and the
link registers. The macros are centred in the band height, which leaves about
2 um of rows between each halo and the partition edge.

Inside the band, the Cholesky engine and the link arbiter sit at the centre,
with the user table 20 um east of it and the APB logic beside it. The two soft
buffers form a mirrored pair near the east end, with their pins facing a
shared channel, and leave the last 24 um for the output registers. The
repeaters of the carrier 1 and 3 streams sit at the west end. The west half of
the band holds no macro, so that the two streams can run east on M1 to M4 as
well as above.

Channels
~~~~~~~~

The centre channel is 9.99 um wide, within the specification's 10 um, and
each macro pair channel is 10.01 um. The table counts the wires that must
cross each channel against its tracks.

============================= =========================================== ============= =====
channel                       tracks                                      wires         use
============================= =========================================== ============= =====
centre channel, one half      10 / 0.036 (M3) + 10 / 0.048 (M5)           273           43%
                              + 10 / 0.064 (M7) = 641 vertical
macro pair channel            10 / 0.036 (M3) + 10 / 0.048 (M5) = 485,    about 530     45%
                              plus M5 over the pair's two macros
                              (33.44 / 0.048 = 696): 1,181 vertical
============================= =========================================== ============= =====

In the centre channel, carrier 1 turns north out of the band into the west
edge of P1 and carrier 3 turns south into P3, so each half carries one stream
of 273 wires (``valid``, ``ready``, 256 data bits, 15 tag bits). In a macro pair channel, the pair's register
slices take the two 128-bit halves of the read and write data and the pair's
address and controls down to the logic band. The macros block M1 to M4, so
wires cross them on M5 and M6.

Pins per edge
~~~~~~~~~~~~~

Partition pins lie on two edges only. West-edge pins use M4 (pitch 0.048 um)
and band-edge pins use M5 (pitch 0.048 um). The partition is drawn in R0 with
its band edge to the south, and the grid pins lie between 1 um and 60 um
above the core's lower edge, inside the logic band.

========== ==================================================== ====== =============== ==========
edge       ports                                                pins   span, tracks    use
========== ==================================================== ====== =============== ==========
west       ``grid_*``                                           273    59 um, 1,229    22%
band edge  user list 35, covariance 75, whitening 74,           325    201.96 um,      8%
           results 66, configuration 15, status 17,                    4,207
           ``clk``, ``rst_n``, ``scan_en``, scan 40
others     none                                                 0
========== ==================================================== ====== =============== ==========

On the band edge the groups run from west to east as configuration, status,
user list, covariance, scan inputs and ``rst_n``, then ``clk`` at the exact
centre, then whitening, results and scan outputs.

At the die, each grid stream enters next to the logic band of its partition.
Carrier 0 uses the lowest 60 um of P0's west edge and carrier 2 the highest
60 um of P2's. Carrier 1 uses the upper half of the band and carrier 3 the
lower half. Vertical edges use M4 and M6 (36.5 tracks a micron), and the north
edge uses M5 and M7 (36.5 tracks a micron as well).

======= =================================================== ====== =============== =====
edge    ports                                               pins   span, tracks    use
======= =================================================== ====== =============== =====
west    carriers 0 and 2                                    546    2 x 60 um,      12%
                                                                   2 x 2,188
west    carriers 1 and 3, ``clk`` and ``pclk`` at the       548    2 x 25 um,      30%
        band's middle                                              2 x 911
east    ``soft_valid``, ``soft_last``, ``soft_data``, the   90     50 um, 1,823    5%
        top's own scan chains 80 to 91
north   APB 86, ``frame_strobe``, ``scan_en``, ``rst_n``,   250    422.0 um,       2%
        ``presetn``, the partitions' scan chains 160               15,386
south   none                                                0
======= =================================================== ====== =============== =====

The north signals reach the band on M7 over the north partitions. The
partitions' scan ports stand over their own column, so that their wires run
straight down: chains 0 to 19 and 40 to 59 (P0 and P2) between 16% and 47% of
the die's width, chains 20 to 39 and 60 to 79 (P1 and P3) between 69% and 99%,
and APB, ``frame_strobe``, ``scan_en`` and the resets between 55% and 68%. No
group stands over the centre channel or beside it, because the router took
wires there down the channel on M3, which has 2.5 times M7's resistance. Nets
whose pins lie more than 150 um apart north to south are routed with double
width and spacing on M7, which keeps the slew at their far ends under the
limit. A
partition drives its scan outputs for that wire, about 260 um of M7 with no row
for a repeater, so its constraints give those ports a load of 40 fF. The top's
own chains run through the band's logic and start and end on the east edge of
the band, so that no functional path from a chain's last flop crosses a
partition. ``clk`` and ``pclk`` enter the west edge at the band's middle, 2 um
apart, and their trunk runs east along the band's rows, where it can be
buffered, to the partitions' clock pins.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M2 to M6, with M1 left to the cells' pins and
rails, and have their supply pins on M6. The top routes signals on M2 to M7.
Clocks route from M4 up at both levels.

=========== ============================================================= ================
layer       partition                                                     top
=========== ============================================================= ================
M1, M2      followpins, 0.018 um wide, 0.54 um pitch                      the same
M5          straps 0.12 um wide, 5.4 um pitch                             the same, outside
                                                                          the partitions
M6          straps 0.288 um wide, 5.4 um pitch, which are the supply      the same, outside
            pins                                                          the partitions
M7                                                                        straps 0.544 um
                                                                          wide, 10.8 um
                                                                          pitch, joined to
                                                                          the partition pins
M8, M9                                                                    straps 1.6 um
                                                                          wide, each rail
                                                                          every 12.5 um
=========== ============================================================= ================

The top's supplies are fed at M9 points on a 50 um grid for each rail, which
stands for the SoC's connections. The via arrays between M6 and M7 and between
M8 and M9 use wider cut pitches than the grid generator's default, to keep the
via spacing rules.

Wire values before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Until detailed routing, every stage prices a wire by the unit resistance and
capacitance of its layer. These are fitted to OpenRCX, the extraction that
sign-off times with, on a routed partition (record "Unit wire values against
extraction", run rc-correlation-1), and must lie within 5% of it on every layer
that carries signal.

======= ============== ============== ============== ==============
layer   R, ohm/um      kit's R        C, fF/um       kit's C
======= ============== ============== ============== ==============
M2      29.72          46.23          0.1576         0.1845
M3      31.29          36.33          0.1493         0.1540
M4      18.01          20.31          0.1528         0.1894
M5      18.99          19.30          0.1623         0.1716
M6      11.88          11.86          0.1565         0.1761
M7      12.53 (kit)    12.53          0.147 (kit)    0.147
signal  46.71          32.32          0.1545         0.1733
clock   48.98          51.40          0.1313         0.1445
======= ============== ============== ============== ==============

The fitted values lie below the kit's on the lower layers' resistance and on
every layer's capacitance. The extraction prices a wire of minimum width at
the rules' value and each via at the kit's via resistance, while the kit's
values fold via and pin-access resistance into the lower layers, which the
global-route estimate would count twice because it adds the vias itself. The
kit's capacitance is a mean over denser designs, and this partition routes
with a quarter of its global-route capacity in use, so fewer neighbours couple
to each wire. The signal value lies above the kit's because it carries the
vias of the partition's many short nets. M7 carries no partition wire and
keeps the kit's values. The final stage extracts with OpenRCX, as sign-off
does.

Budgets
-------

Logic per stage
~~~~~~~~~~~~~~~

Every register-to-register stage must fit the period at the slow corner
(SS, 0.63 V, 100 C) with a 5% late derate on cells and nets.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 904.2
   * - setup uncertainty
     - -30
   * - SDFHx1 setup (slow corner, 20 ps slews)
     - -32
   * - clock-to-output and logic, derated by 5% (842.2 / 1.05)
     - 802.1
   * - SDFHx1 clock-to-output (20 ps clock slew, 5.8 fF load)
     - -118
   * - logic between flops
     - 684

The flop figures are read from the kit's slow-corner Liberty. With a 2.9 fF
load the clock-to-output is 97 ps and the logic may take 705 ps, so the plan
budgets about 690 ps for a flop with a typical load of about 4 fF. The budget
assumes that the clock paths of launching and capturing flops share their
tree down to a common buffer, so that the derate's pessimism on the shared
part is removed. Each picosecond of clock path that the two flops do not share
costs 0.1 ps more. At about 30 ps a cell level at SS, 690 ps is 20 to 25 cell
levels. By this budget a 16x16 multiply takes two stages and an 18-bit complex
multiply-subtract three. The lanes and the covariance accumulator spend three
stages on their multiplies, and the engine four on its multiply-subtract, to
keep a margin against the wire load that synthesis cannot see.

The SRAMs have a typical view only and get a 10% derate, so their 218 ps
clock-to-output counts as 240 ps. The read data goes straight into the
wrapper's flop, which leaves 904.2 - 30 - 32 - 240 = 602 ps for the wire, and
the flop can sit anywhere in the pair's channel. The macro needs 50 ps of
setup, so a stage that ends at an SRAM input has 904.2 - 30 - 50 -
1.05 x 118 = 700 ps of derated path, and should hold little logic ahead of
the macro.

The trial netlist must place at a slow-corner slack of at least -45 ps (5% of
the period), with scan flops, clock gates, derates and uncertainty in place.
The partition placed at -18.2 ps (run carrier-place-4, total negative slack
-36.6 ps) and the top at -30.9 ps (run top-place-4, -131.2 ps), both on scan
output paths.

Ports
~~~~~

Port budgets count from the mean clock arrival at the level's own registers,
so the clock's insertion delay cancels. Registers on port paths must sit
within 30 ps of that mean. A partition's budget is the die budget plus the
top's wiring between the die pin and the partition pin, plus the offset of
the top's clock at the partition's clock pin.

.. list-table::
   :header-rows: 1

   * - interface
     - die budget (ps)
     - top wiring (ps)
     - partition budget (ps)
     - partition's own share (ps)
   * - ``grid*_valid``, ``grid*_data``, ``grid*_tag``
     - input 360
     - 200
     - input 560
     - 904.2 - 560 = 344.2
   * - ``grid*_ready``
     - output 450
     - 200
     - output 650
     - 904.2 - 650 = 254.2
   * - ``soft_*``
     - output 450
     -
     -
     -
   * - APB
     - 4,500 on ``pclk``
     -
     -
     -
   * - ``frame_strobe``
     - input 400
     -
     -
     -
   * - links, configuration, status, ``rst_n``
     -
     -
     - 450 each way
     - 904.2 - 450 = 454.2
   * - ``scan_in``, ``scan_out`` in ``func``
     - input 360, output 450
     -
     - input 650, output 700
     - 254.2 and 204.2
   * - every port in ``shift``
     - 4,000
     -
     - 4,000
     -

Each budget chain adds up to the period. A grid input spends 360 ps outside,
200 ps in the top's input buffer and repeated wire (up to about 250 um for
carriers 1 and 3), and 344.2 ps inside the partition, where the pin-to-flop
path has no logic. Of that share, 30 ps of uncertainty and 32 ps of setup leave
about 280 ps of margin. ``grid*_ready`` spends 254.2 ps inside the partition,
200 ps at the top and 450 ps outside. Inside the partition, 30 ps of
uncertainty and 1.05 x 118 = 124 ps of clock-to-output leave about 100 ps for
the output buffer and the wire to the pin. This is the tightest port path of
the partition, so the ready flop is placed at the pin and drives nothing but
the port, while a second flop with the same input drives the ingest's logic.
Scan stitching must not add a load to it either, so the ready flop ends its
chain.

A link spends 454.2 ps in the sending level and 450 ps in the receiving one.
It carries no logic, so it can absorb the derate on the clock paths that the
two levels do not share (about 40 ps for 400 ps of unshared latency on each
side). The status outputs end in a register at the top as well, before the
soft buffer's slot comparison reads them. With that comparison behind the
port, about 25 cells after 300 um of wire, the routed top missed setup by
7.7 ps on 8 endpoints (run top-route-2). The register costs one cycle of
status latency, which the slot budget below absorbs.

The partition's scan ports still carry the first and last flop of each chain
in ``func``, and the top runs them across the band to its north edge. Their
partition budgets give most of the period to that wire and leave the
partition about 254 ps in and 204 ps out, so the chains must start and end at
flops next to their pins.

The plan holds the clock offset at the partition pin to zero by balancing the
top's tree to the latency that the partition's timing view gives. Whatever
offset remains, at most 30 ps, comes out of the margins above.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

A partition input's minimum delay is the earliest arrival that the routed top
gives at the partition's pins at FF, counted from the early clock arrival at
the partition's registers, less a margin of 10 ps. The margin covers hold
inside a partition, which reads 4 to 6 ps worse in flat timing than alone,
and the small moves of the top's tree between builds. Each group takes the
earliest arrival over its pins and the four partitions, rounded down to 5 ps.
The arrivals below are those of run top-route-7 in flat timing, which set the
first budgets, of run top-route-11 (release 1.1), on which the control and
scan inputs kept only 9.1 and 5.4 ps, so their budgets came down to 25 and
20 ps for release 1.2, and of runs top-route-15, top-route-20, top-route-21 and
top-route-24 (the sixth to ninth full passes).

=============================================  ============  ============  ============  ============  ============  ============  ===========
inputs                                         earliest,     earliest,     earliest,     earliest,     earliest,     earliest,     minimum
                                               top-route-7   top-route-11  top-route-15  top-route-20  top-route-21  top-route-24  delay (ps)
                                               (ps)          (ps)          (ps)          (ps)          (ps)          (ps)
=============================================  ============  ============  ============  ============  ============  ============  ===========
``grid_valid``, ``grid_data``, ``grid_tag``    7.3           15.2          28.1          35.8          29.2          16.6          0
links (``user_*``, ``cov_ready``,              40.8          43.8          54.5          25.5          42.1          40.7          30
``whiten_*``, ``result_ready``)
``cfg_*``, ``rst_n``                           41.9          39.1          45.1          31.5          37.3          38.6          25
``scan_in``                                    36.1          30.4          34.4          47.8          44.4          31.7          20
=============================================  ============  ============  ============  ============  ============  ============  ===========

The grid inputs come from the die's ports, whose own minimum delay is 0, so
their budget stays 0. The die's grid ports of partitions 0 and 2 lie a few
microns from the partitions' pins, so the top has no room for their hold
delay: with the budget at 15 ps, the top's hold repair put 1,831 buffers in
that strip and its global route failed there (top-route-16). The same
minimum delays hold in ``shift``.

A partition's timing views ask the top only for what the partition's own hold
repair left, which can lie below the budget, so the top's hold repair alone
does not keep the margin: on top-route-13 the links kept 7.9 ps and the
control inputs 6.9 ps, and on top-route-14 the grid inputs 8.3 ps. The views
also hold no derate inside the partition, and the grid streams, whose paths
inside the partition are long (about 180 ps at SS with their hold buffers),
met setup by +4.3 ps on the views but missed by -24.7 ps in flat timing on
top-route-13. The top is therefore laid out with its own constraints
(``flow/pucch_rx.layout.sdc``): the sign-off constraints, with the grid
streams 35 ps earlier for setup and 5 ps later for hold, and 20 ps more hold
uncertainty at the partitions' clock pins. The top pads the grid streams by
the die's west edge, where the grid ports of partitions 0 and 2 lie a few
microns from the partitions' pins, and with RVT buffers alone that strip
cannot take more: asked for 30 ps over the views, as on top-route-15, the
global route failed there (top-route-19). On top-route-20 the links kept
-4.5 ps and the control inputs 6.5 ps against their budgets, under the
margin, while flat timing passed hold at FF by 5.1 ps. On top-route-21,
under the same constraints, every group keeps the margin: the links 12.1 ps
and the control inputs 12.3 ps. On top-route-24 two scan inputs of partition 1
kept 8.8 ps in ``shift``, which the layout's repair does not time, and a delay
ECO on the routed layout (``flow/eco_inputs.tcl``) put one hold buffer in
front of each; the table gives the arrivals after it. Sign-off and the flat
and budget checks use the sign-off constraints alone.
``make input-budget`` times the flat top at FF in both modes and fails where a
group keeps less than the margin of 10 ps below its earliest arrival.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's clock pin is at the centre of its band edge, so its farthest
register is about 101 + 202 = 303 um away. Four levels of BUFx12 at about
60 ps each (slow-corner Liberty) and 303 um of clock wire buffered every 60 um
at the clock wire's 49 ohm/um and 0.13 fF/um (Wire values before routing) give
about 300 ps. The 107 clock gates add to that. The tree reaches them after
about 200 ps, and a gated branch then needs two or three levels more, so the
tree balances its free branches to the gated ones. The partition's budget is
therefore 340 ps.

The top's clocks enter on the west edge at the band's middle, and the trunk
runs east along the band's rows, where the tree builder can buffer it, to the
partitions' clock pins. The top's own registers are balanced to the latency
that the partition's timing views give behind those pins.

============================================= ========================================
target                                        value
============================================= ========================================
partition insertion, clock pin to registers   at most 340 ps at SS
partition skew                                at most 40 ps
top insertion to its own registers            partition pin arrival + partition
                                              insertion, within 30 ps
registers on port paths                       within 30 ps of the level's mean
clock-pin slew                                at most 60 ps at typical
============================================= ========================================

The routed partition of run carrier-route-4 reaches its registers in 303 to
328 ps at SS, with 24.4 ps of skew, and its 579 registers on port paths lie
within 11.1 ps of the mean (``make clock-tree-pucch_carrier``). In
carrier-route-5 the last register came at 344.6 ps, over the budget; with the
register clusters under each leaf buffer limited to a span of 40 um, the tree
builder's setting that the record "Fifth full pass" chose, carrier-route-6
reaches its registers in 294.6 to 322.3 ps, with 27.7 ps of skew and its 581
registers on port paths within 13.8 ps of the mean. The top's tree
of run top-route-7 reaches the partition pins in 226 to 234 ps and its own
registers in 512 to 549 ps (37.4 ps of skew), and flat, every register of the
die is reached in 512 to 549 ps. In run top-route-2, with the clocks over the
centre channel and their trunk down its cell-free length, the partition pins
were reached in 265 to 267 ps and the top's registers in 585 to 610 ps. The
shorter trunk takes about 40 ps from the latency of each partition pin and
60 ps from the top's registers, and with the 5% derate on each side of a path
between the top and a partition that gives back 4 to 6 ps of OCV.

The logic budget has no term for skew, so any skew between a launching and a
capturing register shows directly as slack after the clock tree. The 40 ps
skew target is kept below the 45 ps placement margin so that a stage placed at
the margin can still close with a little useful skew. It is a target, not a
result. Hold at the fast corner bounds skew from the other side, because a
flop there has only about 40 ps of clock-to-output against 10 ps of hold
uncertainty.

Whitening round trip
~~~~~~~~~~~~~~~~~~~~

The round trip runs from a partition's first covariance beat at its port to
its last whitening beat at its port, for a request that finds the engine idle.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - covariance beats out
     - 16
   * - link crossing into the top
     - 3
   * - arbitration
     - 2
   * - factorization (8 columns of reciprocal square root, multiply and multiply-subtract)
     - 130
   * - triangular inverse
     - 70
   * - whitening beats back, with the crossing
     - 19
   * - total
     - 240

The limit is 280 cycles, so the plan keeps 40 cycles (14%) of margin. The
recurrence of the reciprocal square root and the multiply-subtract lies on
this path, so pipelining cannot shorten it.

The design spends its cycles differently. Both sides register the link ports,
so the partition learns that beat 0 was taken one cycle late, and the top
leaves one idle cycle after beat 0 before it takes beats 1 to 15 on
consecutive cycles. The engine has two multiply-subtract lanes of four stages
each, and each of its 15 changes between scaling and updating waits for that
pipeline to drain. It takes 254 cycles from its first covariance beat to its
last whitening beat when the beats arrive back to back. The round trip is then
254 + 1 (the idle cycle) + 2 (one link register each way) = 257 cycles, which
leaves 23 cycles (8%) of margin. The workload run of the top-level testbench
(``+test=workload``) read 257 from the round-trip register at commit 0b767c1
(``FIGURE whiten_round_trip 257``). Every further pipeline stage in the
multiply-subtract costs about 15 cycles of round trip, so the margin allows
one more at most. One engine lane would save about 4,300
cells but would exceed the limit, so the engine keeps two.

Slot
~~~~

A slot's deadline is 80,000 cycles after its last element. The budget below
is for the worst placement of users at two lanes, which finding R13 of the
PUCCH receiver design review describes: two slots of 36 users back to back on
every carrier, with every user in PRB 2 of 3. The first row was measured in
the partition's unit testbench at window 2 (run record Sizing and the number
of lanes), and the other rows are upper bounds derived by arithmetic.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - second slot, last element to ``stat_done``, partition testbench
     - 64,344
   * - engine, for each of the six PRBs of the two slots, three engine runs
       of waiting and the part of the round trip that the testbench does not
       model, 6 x (3 x 257 + 44)
     - 4,890
   * - east-edge output, 144 records and the stream latency
     - 148
   * - total
     - 69,382

The testbench answers each covariance about 213 cycles after its first beat
(17 cycles of covariance beats, 180 cycles of wait and 16 whitening beats),
which is 44 cycles short of the 257-cycle round trip. The budget uses 87% of
the deadline. Note that the testbench figure is at window 2. At one lane,
window 3 added 3,453 cycles to the second slot in the same testbench, and the
two-lane figure at window 3 has not been measured.

The workload run of the top-level testbench prints the measured figure as
``FIGURE slot_cycles``, counted from the last carrier's last element of the
slot to that slot's ``soft_last``. It runs the case of finding R13: slots 6
and 7 back to back on every carrier, with all 36 users of each carrier in the
last PRB. It printed ``FIGURE slot_cycles 64996`` at commit c18762d (slot 6
alone took 32,868), which is 81% of the deadline and within the budget above.
With the users spread over the PRBs the same two slots took 47,066 cycles
(commit 0b767c1).

The design's own figures come from three testbenches. The transform alone
takes 13,851, 15,563 or 17,305 cycles for a slot of three PRBs and 36 users at
a window of 1, 2 or 3, when the estimate store and the bin stream never stall
(the transform's unit testbench). It also waits for the covariance
accumulator, which takes one bin every 32 cycles. The lanes start on a PRB as
soon as the transform has written that PRB's words and its whitening is
stored. The lanes alone take the cycles of the first column below for 36 users
in three PRBs with every PRB ready (the lanes' unit testbench). In the
partition's unit testbench, with each covariance answered as above, a slot of
36 users in three PRBs takes the other figures from its last element to
``stat_done``. The spread figures were measured at commit 4ae6a04, and the
PRB 2 figures at window 2 on the RTL of commit 7715d16, with ``LANES`` set to each value.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - lanes alone
     - users spread, one slot
     - every user in PRB 2, first of two back-to-back slots
     - every user in PRB 2, second slot
   * - 1
     - 21,833
     - 29,703
     - 43,118
     - 85,945
   * - 2
     - 11,628
     - 24,937
     - 32,320
     - 64,344

With the users spread, only PRB 0 of the transform and its round trip lie
ahead of the lanes, and at one lane the lanes take about 7,300 cycles a PRB
and hide the rest of the transform. With every user in the last PRB, the
lanes cannot start before the transform has finished all three PRBs. The
estimate store is single-buffered, so the second slot's transform also waits
for every lane read of the first. At one lane that slot ends 85,945 cycles
after its last element in the partition testbench alone, past the deadline,
so ``LANES`` is 2. More lanes would shorten a slot with spread users little,
because from three lanes on the transform is the limit again (23,139 and
22,535 cycles in the same testbench at three and four lanes).

Real slots are 552,960 cycles apart, so only a test that sends slots back to
back meets the second-slot case, but the workload run is such a test.

The top's deadline count restarts at every enabled carrier's slot end, so it
runs from the slot's last symbol seen at the top (finding R14 of the PUCCH
receiver design review), and DEADLINE resets to 79,800 cycles. The top
registers the partitions' status outputs once before the soft buffer, so a
full stream of 144 records ends within 1 + 79,800 + 3 + 148 = 79,952 cycles
of the last slot end at the partition's port. Records that the soft buffer
takes in the cycles of the expiry can start the stream up to 20 cycles later
(PUCCH receiver interface, section Soft-symbol stream), which gives 79,972
cycles and still meets the 80,000 of the requirements. The slot end leaves
the partition a few cycles after the last element, well within the 28 cycles
that remain.

For scale, a slot lasts 0.5 ms, which is 552,960 cycles, and a slot of three
PRBs is 3 x 84 = 252 elements, so the grid input is busy for less than 0.1% of
the time. Slots can still arrive back to back in a test, and ingest then
holds ``grid_ready`` low until the target pair is free.

IR drop
~~~~~~~

The limit is a static drop of 3% per rail. A cell in a partition sees the
drop of the partition's own grid on top of the drop that the top's grid gives
at the partition's supply pins, so the limit is shared between the levels.

==================== ================================== =============== ============
level                power                              current at      share
                                                        0.70 V
==================== ================================== =============== ============
partition            8 x 2.5 mW macros + about 15 mW    50 mA           1.0%, 7 mV
                     logic = 35 mW
top                  4 x 35 mW + 2 x 1.5 + 0.8 mW       220 mA          2.0%, 14 mV
                     macros + about 10 mW logic
                     = 154 mW
==================== ================================== =============== ============

The top takes the larger share because its grid carries 4.4 times the
partition's current. As a lumped figure the partition's grid may have
7 mV / 50 mA = 0.14 ohm and the top's 14 mV / 220 mA = 0.064 ohm. The drop is
judged at the typical corner (0.70 V) with the activity of the workload run.
The top's analysis draws each partition's power from the partition's own run,
at one node in the partition's centre.

The second full pass misses this plan. A partition draws 61.0 mW, not 35, of
which the eight SRAMs take 44.9 mW, and the whole die 266 mW. The partition's
grid drops 0.59% on VDD and 0.67% on VSS, within its share, but the top's drops
2.57% and 2.46% where it draws the partitions' current, so the two levels add up to
3.16% and 3.12%. The top's straps above the partitions must carry about 70%
more current than planned. With the M8 and M9 straps every 12.5 um instead of
25, a trial of the top (run top-route-3) dropped 1.60% and 1.77%, and the two
levels 2.19% and 2.43%, so the flow now builds that mesh.

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops and clock buffers are RVT, logic is LVT, and SLVT is allowed only on
paths that miss. SLVT cells may be at most 28% of the cells at each level,
which is 7,560 cells in a partition and 5,040 in the top's own logic at the
planned sizes. RVT flops keep the clock-to-output of the logic budget above
and the clock tree's insertion stable across corners. After placement the
partition held 12.3% SLVT cells and the top 17.7% (runs carrier-place-4 and
top-place-4).

Power
-----

The sign-off power of release 1.1 at the workload is 264.4 mW for the die
(run top-route-11, which counts each partition by its own run, carrier-route-6).
A partition draws 60.5 mW and the top's own cells 22.4 mW. The record "Power at
release 1.1" breaks these figures down by unit and class. Its main facts are
below.

=========================================== =============== ===============
class (mW, workload, TT)                    partition       top's own
=========================================== =============== ===============
SRAM array, the specification's fixed       20.0            3.8
figure per macro
SRAM clock pins                             23.8            8.9
SRAM other pins and leakage                 1.1             0.4
registers                                   9.0             5.8
clock tree                                  4.3             3.0
other logic, clock gates and hold buffers   2.4             0.5
level                                       60.5            22.4
=========================================== =============== ===============

The 256x128 macro's Liberty charges its clock pin 1.345 pJ on each edge,
whatever its chip enable, so a macro whose clock runs every cycle draws
2.976 mW at 1105.92 MHz before it is ever accessed. On the workload the
ingest's four macros are enabled in 13.2% of the cycles, the estimate store's
in 1.1% to 1.2%, the top's soft buffers in 0.3% and the user table in 1.5%
(activity of the sign-off runs). The clock pins of macros that are idle are
therefore 97.3 mW, 36.8% of the die's power. These figures rest on the SRAMs'
typical-only abstract model and are estimates.

Measures
~~~~~~~~

=================================== ============= ==================================================
measure                             saving (die)  decision
=================================== ============= ==================================================
each SRAM's clock gated by its      about 97 mW   taken: the only measure that reaches the target
chip enable                                       alone, for 35 clock gates
address and data held still while   below 1 mW    not taken: the sign-off power charges nothing
the macro is idle                                 to the macros' bus pins, and the nets that drive
                                                  them are part of 2.4 mW of other logic, so a
                                                  hold register or gate on 136 pins a macro costs
                                                  more area and input delay than it saves
clock gates on wide registers that  up to 20 mW   not taken in this release: a partition's 5,275
seldom load                                       ungated registers draw 7.2 mW, and a register
                                                  behind a gate about a tenth as much, but each
                                                  new gate adds a gated branch that the tree must
                                                  balance within its 340 ps budget
hold buffers repaired only where    under 0.2 mW  taken for area and routing rather than power:
the margin is missed, with RVT                    the die's 14,076 hold buffers draw 0.2 mW, and
buffers alone                                     the partition's fall from 3,222 to about 1,550
                                                  (see Hold buffers below)
threshold voltage recovered by      under 2 mW    not taken: leakage is 1.1 mW a partition at TT,
slack                                             and the partition closes with 1.4 ps of setup
                                                  slack at sign-off
fewer leaf buffers in the tree      under 1 mW    not taken: the cluster span was chosen for
                                                  insertion, and the builder answers it irregularly
=================================== ============= ==================================================

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper (``sram_256x128``, ``sram_256x64``, ``sram_256x32``) drives
its macro's clock through a ``clock_gate`` whose enable is the wrapper's chip
enable and whose test enable is ``scan_en``, like every other gate. The macro's
``ce_in`` still takes the chip enable, and the wrapper's read tracking and read
data flops stay on ``clk``. The macro acts only on an edge with ``ce_in``
high, so an edge that the gate removes changes nothing. The wrapper loads its
read data flop only in the cycle after a read, so nothing reads ``rd_out``
between reads.

``clock_gate`` instantiates the kit's ICGx1, which is too weak for a macro's
25 fF clock pin (about 200 ps of slew at TT, review row R19). The layout's
scan swap stage therefore gives each gate whose output clocks an SRAM the
kit's ICGx8DC, with 27 ps of slew at TT and 49 ps of delay at SS, and fails
unless every macro has one. The RTL keeps ICGx1, whose model the testbench
holds, and both cells have the same function.

The expected saving is 2.976 mW times the idle share of each macro: 10.3 mW for
the ingest's macros and 11.8 mW for the store's, 22.1 mW a partition, and
8.9 mW for the top's three, so the die should draw about 167 mW at the
workload, 37% below release 1.1. The target of release 1.2 is 15% below
release 1.1, at most 224.7 mW. The gates themselves draw about 0.5 uW each.

The costs are these.

* Place in the tree. The clock-tree check judges insertion and skew over the
  flops and the SRAMs together (at most 340 ps and 40 ps at SS), so each
  gate's clock pin must arrive one gate delay ahead of the flops' mean, and
  its macro then lands among the flops (review row R20). On carrier-route-6
  the SRAMs arrived at 305.2 to 311.9 ps and the flops at 294.6 to 322.3 ps.
* Hold at the macro inputs. A macro clocked one gate delay late would need
  that much more delay on each of its 138 inputs (worst hold slack +8.1 ps on
  ``wd_in`` on carrier-route-6, 346 hold buffers), about 140 more buffers a
  partition behind ICGx8DC (review row R21). With the gate balanced the
  macro keeps its arrival, and you read the SRAM input class of the hold
  buffer count at the clock-tree stage.
* Timing of the enable. The estimate store's chip enable is combinational
  from four request flops and the address multiplexer, and has 228.1 ps of
  setup slack at ``ce_in`` at SS (sign-off of carrier-route-6). A balanced
  gate is clocked 49 ps earlier and needs 68.6 ps of enable setup against
  the macro's 50 ps, so about 228 - 49 - 19 = 160 ps is left (review row
  R22).
* Area. An ICGx8DC is 0.70 um2, so 8 a partition and 3 at the top.
* Test. In ``shift`` the test enable keeps every macro clocked, and the
  macros take writes that mean nothing, as they did before. Macros are not in
  the chains. Every chip enable comes from reset registers through logic
  that masks the registers without a reset, so a gate opens under reset
  exactly when the macro acted before. The testbench is unchanged, so every
  run, the workload included, judges the new RTL and netlists. Stuck at 1,
  the enable only costs power. Stuck at 0, the macro is never written, and
  the runs fail.
* IR. The lower current lowers the drop at both levels.

Hold buffers
~~~~~~~~~~~~

Carrier-route-6 holds 3,222 hold buffers (``make hold-buffers-pucch_carrier``):
1,644 on the partition's input ports (1,239 of them on ``grid_data``), 935 on
scan data inputs, 346 on SRAM inputs and 297 between functional flops. The
target of release 1.2 is half of that, at most 1,611.

Most of them were not needed. By default the router's hold repair also pads
ends that already meet the hold margin, and it does so again at every stage.
At global route carrier-route-6 had 3 ends under the margin of 5 ps (worst
+1.3 ps), and the repair still inserted 1,473 buffers. The path from
``grid_data[100]`` to ``u_ingest.in_data[100]`` took four buffers at the clock
tree and two more at global route, and ended with +49.8 ps of hold slack at
FF, where three RVT BUFx2 would have left it over the margin. The flow now
repairs only the ends that miss the margin, with the RVT BUFx2 to BUFx4 of the
technology's hold list alone (an LVT BUFx2 leaks ten times as much and gives
16% less delay for its area), and the routed ECO holds the extracted hold
slack to the margin rather than to zero. A trial on the netlist of release
1.1 routed with 1,420 hold buffers: 44 on SRAM inputs, 257 on scan data, 21
between flops and 1,098 on input ports.

The input ports keep most of what is left. A port path has no common clock
path with its register, so its hold check spans the tree's whole early to
late spread (160.7 to 190.2 ps at FF on ``grid_data[100]``), plus 10 ps of
uncertainty and the flop's hold time, and each bit needs about three BUFx2.
The grid registers sit within 2 ps of the mean arrival, so a register moved
earlier in the tree would save less than half a buffer a bit within the
skew limit. Scan links between flops of different clock gates get little
credit from the common path, and 110 of the 545 such links keep a buffer.

On the RTL of release 1.2, with its SRAM clock gates, repair with the RVT
buffers alone routed the partition with 1,777 hold buffers, over the target:
1,129 on input ports (854 on ``grid_data``), 376 on scan data, 252 on SRAM
inputs and 20 between flops (``make hold-buffers-pucch_carrier``, runs
carrier-route-7 and carrier-route-9). Each port bit still took about three
BUFx2. The kit's hold cells HB1xp67 to HB4xp67 would give more delay for their
area, but the kit's configuration bars every xp cell, and the technology
set-up keeps the kit's list as it is. Regrouped scan chains bring the count
under the target. After the clock tree, each scan chain is stitched again so that the
flops under one leaf buffer follow one another, in the order in which the
chain first meets each leaf, with its first and last flops in place. Each
flop keeps the net that carried its data to the next scan input, with
whatever buffers and inverters repair put on it. A link under one leaf gets
back the derate of its whole clock path but the last wire, where a link
between leaves gets about 5 ps. Run carrier-route-14 routed with 1,546 hold
buffers: 1,131 on input ports (856 on ``grid_data``), 276 on scan data, 114
on SRAM inputs and 25 between flops. On the trials of this pass the SRAM
inputs alone took from 114 to 286 buffers as the tree changed, so the margin
of 65 below the target is thin.

The SRAM inputs gain their buffers after the clock tree, where the extracted
macros' clock arrives about 11 ps after their input registers' at FF. Lifting
the store macros' clock gates one or two levels up the tree, until the
estimate after the tree put each macro 10 to 15 ps ahead of its earliest
input register, did not bring them earlier on the extracted layout (174.1
against 175.8 ps at FF on ``u_store.g_pair[0].u_high``) and added 5 ps of
derate on the longer branch. The SRAM inputs then took 575 and 286 buffers
(carrier-route-11 and carrier-route-12) against 114 without the lift
(carrier-route-14), so the flow keeps each gate where it brings its macro
nearest the flops' mean.

How the plan is checked
-----------------------

=============================== ==============================================
figure or rule                  check
=============================== ==============================================
cells and flops per unit        first synthesis of each level
placement slack of -45 ps       placed slow-corner timing of the trial netlist
outline, pins, macros, chains   floorplan check on the placed design
port budgets and skew           post-clock-tree timing at both levels
slot and round-trip figures     workload run of the top-level testbench
strength of the testbenches     mutation check of the sign-off at each level
IR drop                         sign-off on each level's routed database,
                                and their sum per rail (``make ir-sum``)
margins of the layout stages    ``make margins-LEVEL`` against the margin
                                table of the flow
clock insertion and skew        ``make clock-tree-LEVEL``, both levels and
                                flat
flat timing                     ``make flat-timing`` against the top's run
=============================== ==============================================

During the mutation check the covariance accumulator is simulated as written,
so no mutant is drawn inside it. Its gated registers load from one another on
the same edge, and once the module is flat the compiled simulator evaluates
two of their derived clocks in the wrong order (run record Mutation runs).

The syntheses and placements named in the sizing sections were made on RTL
that was still changing. The clock-tree, routing and sign-off figures come
from the second full pass on the frozen RTL, whose record lists what is still
open.
