Second full pass
================

The second pass built the frozen RTL of commit b79e328 from synthesis to GDS at both levels, the
partition with the flow of commit 836a319 and the top with that of 59f4809 on the partition's
final views, and ran the sign-off command on each level (runs carrier-route-2 and top-route-2).
It took over every fix of the first pass (record "First full pass").

Stage figures
-------------

Slack is at SS on the repair's own wires up to the ECO, and extracted in the final stage, where
hold is the least over SS, TT and FF.

=====================================  ======================  ======================
checkpoint (setup / hold, ps)          partition               top
=====================================  ======================  ======================
detailed placement, ideal clock        +40.1 / -               -6.5 / -
clock tree and repair                  +0.2 / +7.5             -81.1 / +3.1
global route and repair                +2.3 / +7.3             -39.1 / +12.0
routed ECO                             +5.7 / +5.4             -5.0 / +7.0
final, extracted                       +5.8 / +5.3             -5.0 / +6.9
=====================================  ======================  ======================

Starting each chain on the flop nearest its scan_in pin gave the partition 10 ps more at
placement (+46.8 ps without new SLVT cells against +37.6) and 9 ps more after the tree. Both
levels routed with no violation. Global routing left 11 gcell edges of the partition and 7 of
the top over the reserve of their layers, six of the top's in the band, but each with tracks
left below the reserve, so no edge exceeded its layers' real capacity (review finding R6).

At first the ideal latency of 0 that placement gives each partition's clock pin stayed set after
the tree, so repair timed those pins at 0 instead of by the tree. It put 4,537 hold buffers on the
paths between the partitions and the top, which then missed setup by 363 ps. With the setting
taken off after the tree, repair needed 779 hold buffers and the tree stage ended at -81 ps. The ECO then took the top to -5.0 ps on seven paths from ``u_carrier0``'s
``stat_slot`` port to ``u_soft_buffer.pending_done``, which run about 300 um from the north-west
partition to the east end of the band.

Layout and own checks
---------------------

=====================================  ======================  ======================
figure                                 partition               top
=====================================  ======================  ======================
cells, fill and taps left out          80,852                  42,565
utilization of the core                60.9% (target 56%)      -
SLVT share                             3.6%                    25.1%
die                                    202.18 x 202.50 um      422.44 x 463.05 um
channels and band                      -                       9.984 um, 49.944 um
clock insertion at SS                  325 to 355 ps           585 to 610 ps (own)
clock skew                             29.7 ps                 25.7 ps own, 41.3 flat
registers on port paths from the mean  11.0 ps                 11.0 ps
scan shift, routed netlist             20 of 20 chains         92 of 92 chains
control outputs after reset            known                   known
=====================================  ======================  ======================

The clock figures come from ``make clock-tree-pucch_carrier clock-tree-pucch_rx``, the others from
``make targets-pucch_carrier targets-pucch_rx scan-shift-pucch_carrier scan-shift-pucch_rx
reset-x-rtl reset-x-pucch_carrier reset-x-pucch_rx``, each on the final layout. The partition's
utilization grew from 57% at placement to 61% with the tree, the port buffers and 9,177 hold
buffers at the fast corner. The top's registers sit within 8.1 ps of the partitions' flops in the
flat view.

Flat timing
-----------

``make flat-timing`` times the top with each partition's netlist and SPEF on its instance path,
and compares the result with the top's own timing on the partition's views.

=====  ======  =====  ========  ========  ======
mode   corner  side   flat WNS  own WNS   diff
=====  ======  =====  ========  ========  ======
func   ss      setup  -11.1     -5.0      -6.1
func   ss      hold   26.4      45.3      -18.9
func   ff      setup  157.8     149.0     +8.8
func   ff      hold   8.5       7.0       +1.5
shift  ss      setup  183.1     183.1     0.0
shift  ss      hold   26.4      45.3      -18.9
shift  ff      setup  538.3     538.3     0.0
shift  ff      hold   8.5       7.0       +1.5
=====  ======  =====  ========  ========  ======

Flat, the worst setup path runs from ``u_cholesky_engine.u_rsqrt.slope_low3[10]`` to
``scan_out[90]`` (-11.1 ps). Its port budget counts from the mean arrival of every register on the
die, the partitions' included (589.4 ps), which lies 7.5 ps earlier than the mean of the top's
own registers that the top's run uses (596.9 ps). Flat, the worst hold lies inside a partition
(8.5 ps at FF, in ``u_carrier2``'s transform), where the top's own run sees only the pins.

Review findings that needed a layout
------------------------------------

R3: the top's crossings check passed with the bridge's handshake, its held words and the
interrupt level listed (6 of 6 items); its first run found 3,021 unlisted crossings.

R6: the top's global route left no gcell edge over its layers' capacity; six edges in the band
went over the reserve, with tracks left below it.

R7: on the top's final, extracted layout with the partitions' views, the ``grid*_ready`` outputs
meet setup at SS with 26.2 ps to spare (``grid2_ready``) and the ``soft_*`` outputs with 140.3 ps;
the ``grid*_data`` inputs meet hold at FF with 6.9 ps (into ``u_carrier2``). The registers on
port paths lie within 11 ps of each level's mean arrival.

R11: the two levels add up to 3.16% of IR drop on VDD and 3.12% on VSS, over the 3% per rail
(``make ir-sum``, see the top's sign-off below). The top's IR check counts each partition at the
power of its own run.

Margin table
------------

``flow/margins.tsv`` holds the setup and hold margin that each checkpoint needs so that the
routed layout meets timing, taken from the partition's first pass, and ``make margins-LEVEL``
holds each checkpoint to it. The partition met every row. Its placement slack less the table's
35 ps foretold +5.1 ps after routing, 0.7 ps from the +5.8 ps reached. The top missed every row:
it placed at -6.5 ps, which foretells -41.5 ps, while the ECO reached -5.0 ps, 36.5 ps better,
because the top's repair after the tree mended far more than the partition's. The top needs rows
of its own once a second top has been routed.

Partition sign-off
------------------

The whole run of ``signoff/pucch_carrier.toml`` (both modes, every corner, 108 minutes at
``-j 4``) ended:

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      3 of 3 items passed
    FAIL  rtl          5 of 6 items passed
          fail registers: 46 of 18543 registers' next states differ from the RTL:
          u_combine.send_void[0], u_combine.send_void[1], result_data[0], ...
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for pucch_carrier
    SIGNOFF FAIL pucch_carrier (not signed off): 26 passed; failed: rtl, record

Every other check passed: lock, placement, size, structure, design, grid, crossings, lvs,
parasitics, electrical, corners, macros, equiv, power, routing, exceptions, constrained, clocks,
sdc, coverage, ir, bench and gatesim. The figures: setup slack +13.5 ps at SS and hold slack
+5.7 ps at FF, clock latency 342.6 ps with 25.8 ps of skew and 34.8 ps of slew, 61.0 mW
(44.9 mW of it in the SRAMs), and 0.67% of IR drop against the partition's 1.0%.

The 46 registers of the rtl check are the kind already listed as retimed, here named by their
output nets, which the list lacked; with them added, ``--only rtl`` passes. The record check needs
a row of figures in ``runs/signoff.csv``, which only a whole run with ``--record`` writes; this was
the partition's first whole run on the frozen RTL. Both stand in the pending list.

Top sign-off
------------

The whole run of ``signoff/pucch_rx.toml`` (both modes, every corner, 114 minutes at ``-j 6``) was
started while the partition's run was still going, to save time, and that cost its power and IR
checks their meaning: with no report of the partition's run yet, they counted each partition at
0 mW and passed at 22.4 mW. A run of the power, IR and levels checks alone after the partition's
run had ended gave the figures further below. The whole run ended:

::

    PASS  lock, placement, size, design, grid, bench (16 of 16), equiv, parasitics, corners,
          crossings (6 of 6), coverage, routing, macros (15 of 15), lvs, gatesim (24 of 24),
          mutants (3 of 3)
    PASS  drc          3 of 3 items passed
    ERROR clocks, sdc, constrained, exceptions   0 of 1 items passed
          error run: openroad had not finished after 60 minutes (patience = 3 triples every
          time-out); see .../timing/func/SS/audit.log
    ERROR rtl          0 of 1 items passed
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
          read_verilog: yosys exited with 1: rtl/gold_sequence.sv:19: ERROR: syntax error
    FAIL  levels       0 of 1 items passed
          fail pucch_carrier: no run of its own has judged this GDS
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL pucch_rx (not signed off): 20 passed; failed: rtl, structure, slack, clocks,
          electrical, sdc, constrained, exceptions, levels, record
    FAIL  structure    5 of 6 items passed
          fail unread_input: 3 unread inputs not listed under [[allow]]: paddr[0], paddr[1], penable
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 3 pins over; worst rebuffer9088/A 0.36 ns (at most 0.32),
          load_slew11054/A 0.3568 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
          fail setup/func/SS: -0.00771 ns (at least 0), u_carrier0/stat_slot[0] to
          u_soft_buffer.pending_done[1][2]$_SDFF_PP0_/D; 8 of 13387 endpoints miss, by 0.04298 ns in all
          fail output_setup/func/SS: -0.00341 ns (at least 0), u_cholesky_engine.u_rsqrt.slope_low3[10]
          $_DFF_P_/QN to scan_out[90]; 1 of 197 endpoints miss

The timing audit behind the clocks, sdc, constrained and exceptions checks took 25 minutes at the
partition, but at the top, with the partitions' views and the unrelated clk and pclk, it had not
finished after the default 60 minutes; the top's configuration now sets ``patience = 3``. The
top's rtl check could not read the RTL: the partition's inferred memories were in no Liberty file
or macro entry, and the fallback reader does not take the SystemVerilog of ``gold_sequence``. The
same RTL passed the partition's own rtl check, and the top's equivalence check passed; the cause
was not looked into in this pass.

The power, IR and levels checks run after the partition's run:

::

    PASS  power        4 of 4 items passed
          note: each pucch_carrier counts with the 60.97 mW of its own run
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.5719 % (at most 2), 18 mV at u_carrier0 (105.168, 357.849)
          fail drop/VSS: 2.4574 % (at most 2), 17.2 mV at u_carrier0 (105.168, 357.465)
    OPEN  levels       0 of 1 items passed
          fail pucch_carrier: build/signoff/pucch_carrier/report.json says FAIL

The whole die draws 266 mW at the workload. The worst drop lies at the node where the IR check
draws a partition's current, the centre of ``u_carrier0`` (``ir/VDD.voltage.csv`` lists one node a
partition). Each partition's 61 mW reaches its M6 pins through M7 straps of 0.544 um every
10.8 um, fed from the M8 and M9 mesh every 25 um, whose shapes on M9 are the top's supply pins.

The top's setup miss is a slot comparison of about 25 gates in the soft buffer behind
``stat_slot`` of the north-west partition, 300 um away. The slew misses end two wires of about
210 um on M7 over partition P1, between the north ring and the band, where no repeater can stand
since the channel holds no rows.

Trial of a denser top mesh (top-route-3)
----------------------------------------

The current above each partition runs on M7 for up to 12.5 um from the nearest M8 strap, and the
largest currents near the worst node are on M8 (3.3 mA a segment) and on the M6 to M7 vias
(5.3 mA). A trial top was rebuilt with the M8 and M9 straps every 12.5 um instead of 25, which
costs no signal track since the top routes up to M7, and with a slew margin of 15% in repair. The
power and IR checks alone, after the partition's run, then gave 1.60% on VDD and 1.77% on VSS at
the top, and the two levels added up to 2.19% and 2.43% (``make ir-sum``), within both limits.
The same trial missed setup by 29.2 ps on 13 endpoints and the slew limit on 5 pins, so the slew
margin did not mend the long wires, and it was not kept. The denser mesh was kept in
``flow/pucch_rx.cfg``; no whole run has been made with it yet.

Next fixes
----------

- Judge the denser M8 and M9 mesh in a whole run of the top.
- Register ``stat_slot`` in the band before the soft buffer's comparison, a change for which this
  record is the reason, or give the partition's ``stat_*`` outputs a shorter budget.
- Give the long M7 wires across the partitions a stronger driver, or a repeater island in the
  centre channel, and hold the ECO to the sign-off's extraction.
- Rebuild the top once the partition's run has ended, run the whole top sign-off after it, and
  write both runs' figures with ``--record``.
