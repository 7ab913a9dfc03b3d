Power at release 1.1
====================

The die draws 264.4 mW at the workload (``+test=workload``, 75,923 ns) at the typical corner, the
``power_mw`` figure of the sign-off command on the top. Nearly three quarters of it goes to the
SRAMs, and more than half of that to their clock pins, which are charged on every clock edge while the macros
are enabled in 0.3% to 13.2% of the cycles. This record splits the figure by level, unit and class,
and measures each SRAM's access duty, the toggles on its inputs while it is idle, and the enable
duty of every clock gate.

What was read
-------------

The layouts are those of runs carrier-route-6 and top-route-11, whose bytes are equal to release
runs carrier-release-2 and top-release-2 (record "Release 1.1 from a clean checkout"). The power
figures come from the sign-off command's ``--record`` runs of carrier-route-6 and top-route-11 in
``build/signoff/pucch_carrier`` and ``build/signoff/pucch_rx``: ``report.json``,
``power/instances.tsv`` (each instance's internal, switching and leakage power),
``activity/activity.tcl`` (the toggle rate and duty of every pin that the power was computed
with), the netlist written from the layout and the macros' Liberty that the run used. The fixed
macro figures are the ``[power] macro_mw`` entries of the locked limits. The final DEF of each level
in ``build`` has the same bytes as the one in its sign-off folder, and the netlists hold the same
connections in another order.

The command computes the power at TT with the TT parasitics. Its activity comes from its own
zero-delay run of the workload on the routed netlist, with the partition's activity taken in copy
``u_carrier0``. The bench's clock toggles 2.21238e9 times a second, not twice 1105.92 MHz, because
the half period of 0.4521 ns is rounded to the bench's 1 ps precision (0.904 ns, 1106.19 MHz).
The sums check against the reports:

=================  ==========================================  =========  ==========
level              instances + fixed figures + partitions, mW  sum, mW    report, mW
=================  ==========================================  =========  ==========
``pucch_carrier``  40.503 + 8 x 2.5                            60.503     60.503
``pucch_rx``       18.586 + 2 x 1.5 + 0.8 + 4 x 60.503         264.397    264.397
=================  ==========================================  =========  ==========

The fixed figures are 2.5 mW for each 256x128 macro, 1.5 mW for each 256x64 and 0.8 mW for the
256x32.

The four partition instances carry no power in the top's own table, so nothing is counted twice.
Each copy is counted at ``u_carrier0``'s power.

The tables were printed by these commands::

    make power-activity POWER_REV=3849b9e
    make power-breakdown POWER_REV=3849b9e
    make power-breakdown-bad

The first runs the workload at RTL in the simulator, with the monitors of ``tests/power`` bound
into the locked testbench, on the RTL, testbench and cases of commit 3849b9e (the release, whose
``rtl``, ``tb`` and ``tests/cases`` are those of the head), and writes
``build/power/workload_3849b9e.log``. The second runs ``python3 scripts/power_breakdown.py
--signoff build/signoff --limits signoff --activity build/power/workload_3849b9e.log --gate-table
build/power/clock_gates.tsv``, which checks every sum above and prints every table below. The third
runs the script on a copy of the results with the partition's instance table cut in the middle of a
line and on one without the top's activity file, and passes when both fail::

    power: FAIL build/power/bad_truncated/pucch_carrier/power/instances.tsv:76676: last line has no end, the file is cut short
    power: FAIL missing build/power/bad_missing/pucch_rx/activity/activity.tcl

By level
--------

Die power by level, mW:

============================  ========  =========  =======  ======  =======  ======
level                         internal  switching  leakage   fixed    total   share
============================  ========  =========  =======  ======  =======  ======
pucch_rx, own cells             15.859      2.174    0.553   0.000   18.586    7.0%
pucch_rx, fixed macro figure                                 3.800    3.800    1.4%
pucch_carrier, 4 copies        139.642     17.934    4.435  80.000  242.011   91.5%
----------------------------  --------  ---------  -------  ------  -------  ------
die                            155.501     20.108    4.988  83.800  264.397  100.0%
============================  ========  =========  =======  ======  =======  ======

One partition, mW:

==================  ========  =========  =======  ======  ======  ============
level               internal  switching  leakage   fixed   total  share of die
==================  ========  =========  =======  ======  ======  ============
pucch_carrier, one    34.910      4.484    1.109  20.000  60.503         22.9%
==================  ========  =========  =======  ======  ======  ============

By class
--------

The clock tree is every buffer and inverter that is reached from ``clk`` and ``pclk`` through
buffers, inverters and clock gates in the run's netlist. All 751 in the partition and 278 at the
top carry the tree builder's names (``clkbuf_*``), and no cell with such a name lies off the
traced clock. Registers are the scan flip-flops, hold buffers the instances named ``hold*``, and
the SRAM rows are explained in the next section. The fixed figure is a column of its own.

Die by class, mW (``pucch_rx`` own cells and 4 partitions):

===========================  =======  ========  =========  =======  ======  =======  ======
class                          cells  internal  switching  leakage   fixed    total   share
===========================  =======  ========  =========  =======  ======  =======  ======
SRAM clock pins                   35   104.148      0.000    0.000   0.000  104.148   39.4%
SRAM other pins and outputs              0.010      0.115    0.000   0.000    0.125    0.0%
SRAM leakage                             0.000      0.000    4.511   0.000    4.511    1.7%
SRAM fixed figure                        0.000      0.000    0.000  83.800   83.800   31.7%
clock tree                     3,282     7.175     12.896    0.002   0.000   20.074    7.6%
clock gates                      464     0.191      0.013    0.000   0.000    0.204    0.1%
registers                     79,989    40.292      1.406    0.023   0.000   41.721   15.8%
hold buffers                  14,076     0.145      0.051    0.008   0.000    0.204    0.1%
other logic                  225,464     3.541      5.627    0.443   0.000    9.611    3.6%
fill, decap and tap          506,846     0.000      0.000    0.000   0.000    0.000    0.0%
---------------------------  -------  --------  ---------  -------  ------  -------  ------
die                                    155.501     20.108    4.988  83.800  264.397  100.0%
===========================  =======  ========  =========  =======  ======  =======  ======

``pucch_carrier`` by class, mW:

===========================  =======  ========  =========  =======  ======  ======  ======
class                          cells  internal  switching  leakage   fixed   total   share
===========================  =======  ========  =========  =======  ======  ======  ======
SRAM clock pins                    8    23.805      0.000    0.000   0.000  23.805   39.3%
SRAM other pins and outputs              0.002      0.029    0.000   0.000   0.031    0.1%
SRAM leakage                             0.000      0.000    1.031   0.000   1.031    1.7%
SRAM fixed figure                        0.000      0.000    0.000  20.000  20.000   33.1%
clock tree                       751     1.538      2.728    0.001   0.000   4.266    7.1%
clock gates                      107     0.044      0.003    0.000   0.000   0.047    0.1%
registers                     18,543     8.628      0.346    0.005   0.000   8.980   14.8%
hold buffers                   3,222     0.034      0.012    0.002   0.000   0.047    0.1%
other logic                   47,868     0.859      1.366    0.070   0.000   2.296    3.8%
fill, decap and tap          105,469     0.000      0.000    0.000   0.000   0.000    0.0%
---------------------------  -------  --------  ---------  -------  ------  ------  ------
level                                   34.910      4.484    1.109  20.000  60.503  100.0%
===========================  =======  ========  =========  =======  ======  ======  ======

``pucch_rx`` without its partitions, by class, mW:

===========================  ======  ========  =========  =======  =====  ======  ======
class                         cells  internal  switching  leakage  fixed   total   share
===========================  ======  ========  =========  =======  =====  ======  ======
SRAM clock pins                   3     8.927      0.000    0.000  0.000   8.927   39.9%
SRAM other pins and outputs             0.000      0.000    0.000  0.000   0.001    0.0%
SRAM leakage                            0.000      0.000    0.387  0.000   0.387    1.7%
SRAM fixed figure                       0.000      0.000    0.000  3.800   3.800   17.0%
clock tree                      278     1.025      1.984    0.000  0.000   3.009   13.4%
clock gates                      36     0.014      0.000    0.000  0.000   0.014    0.1%
registers                     5,817     5.780      0.022    0.002  0.000   5.803   25.9%
hold buffers                  1,188     0.010      0.005    0.001  0.000   0.016    0.1%
other logic                  33,992     0.103      0.162    0.164  0.000   0.429    1.9%
fill, decap and tap          84,970     0.000      0.000    0.000  0.000   0.000    0.0%
---------------------------  ------  --------  ---------  -------  -----  ------  ------
level                                  15.859      2.174    0.553  3.800  22.386  100.0%
===========================  ======  ========  =========  =======  =====  ======  ======

SRAMs
-----

Each macro's internal power is its clock pin, at 1.345 pJ an edge and both edges, so 2.976 mW at
2.21238e9 edges a second, plus 0.013 pJ a toggle on ``ce_in`` and ``we_in``. The power run charges
nothing to the bus pins ``addr_in`` and ``wd_in``, although the Liberty gives them the same
0.013 pJ. The script counts 0.0099 mW on the scalar pins over the die, which is exactly what the
run charged beyond the clock pins, and the bus pins at the recorded rates would add 0.63 mW. A
one-macro netlist in OpenSTA with activity set on the bus pins showed the same. "Other pins and
outputs" is that remainder plus the switching of the read data nets. The three sizes have the
same clock energy and leakage (128.9 uW) in the kit's abstract, which is a typical-only model, so
every SRAM figure here except the fixed one is an estimate.

SRAM instances at the workload, mW (typical-only abstract model, an estimate):

==================================================  ===============  =======  =========  ======================  =======  =====  =====  =================
instance                                                       cell  ce duty  clock pin  other pins and outputs  leakage  fixed  total  pJ per clock edge
==================================================  ===============  =======  =========  ======================  =======  =====  =====  =================
pucch_carrier: u_ingest.g_pair[0].g_half[0].u_sram  fakeram_256x128   0.1316      2.976                   0.006    0.129  2.500  5.611              1.345
pucch_carrier: u_ingest.g_pair[0].g_half[1].u_sram  fakeram_256x128   0.1316      2.976                   0.008    0.129  2.500  5.612              1.345
pucch_carrier: u_ingest.g_pair[1].g_half[0].u_sram  fakeram_256x128   0.1316      2.976                   0.005    0.129  2.500  5.609              1.345
pucch_carrier: u_ingest.g_pair[1].g_half[1].u_sram  fakeram_256x128   0.1316      2.976                   0.006    0.129  2.500  5.611              1.345
pucch_carrier: u_store.g_pair[0].u_high             fakeram_256x128   0.0122      2.976                   0.002    0.129  2.500  5.607              1.345
pucch_carrier: u_store.g_pair[0].u_low              fakeram_256x128   0.0122      2.976                   0.002    0.129  2.500  5.606              1.345
pucch_carrier: u_store.g_pair[1].u_high             fakeram_256x128   0.0113      2.976                   0.001    0.129  2.500  5.606              1.345
pucch_carrier: u_store.g_pair[1].u_low              fakeram_256x128   0.0113      2.976                   0.001    0.129  2.500  5.606              1.345
pucch_rx: u_soft_buffer.g_buffer[0].u_buffer         fakeram_256x64   0.0034      2.976                   0.000    0.129  1.500  4.605              1.345
pucch_rx: u_soft_buffer.g_buffer[1].u_buffer         fakeram_256x64   0.0034      2.976                   0.000    0.129  1.500  4.605              1.345
pucch_rx: u_user_sched.u_table                      fakeram7_256x32   0.0152      2.976                   0.000    0.129  0.800  3.905              1.345
==================================================  ===============  =======  =========  ======================  =======  =====  =====  =================

SRAM duty and idle toggles
--------------------------

The RTL run ended with ``BENCH PASS``, ``FIGURE slot_cycles 64989`` and ``FIGURE
whiten_round_trip 257``, the sign-off bench's figures, after 83,986 clock cycles. A cycle is an
access when its rising edge samples ``ce`` high. A toggle of ``addr``, ``wdata`` or ``we`` is
charged to the cycle whose edge samples the new value, so an idle toggle is one that an edge with
``ce`` low samples. Bits at X in either sample charge nothing, and the few cycles with ``ce`` at X
after reset are counted apart. The partition's rows are of copy ``u_carrier0``, and "all copies"
gives the range over the four. Each duty equals the gate-level ``ce_in`` duty of the power run to
four places, and the totals of ``addr_in`` and ``wd_in`` toggles lie within 0.5% of the gate-level
rates on the two macros compared. The same bench and monitors compiled in Verilator gave counts
within a few cycles of these, the difference being the X start.

SRAM access duty and pin toggles at the workload, RTL run of 83,986 clock cycles (toggled bits per idle / per accessed cycle):

===============================================================  =======  =============  ==================  ======  ==========  =========================  ===========  ============  ===========  ==================
SRAM                                                             ce duty     all copies  gate-level ce duty  writes  ce unknown  idle cycles with a change         addr         wdata           we  toggles while idle
===============================================================  =======  =============  ==================  ======  ==========  =========================  ===========  ============  ===========  ==================
pucch_carrier: u_ingest.g_pair[0].g_half[0].u_sram (u_carrier0)   0.1316  0.1316-0.1316              0.1316     252           5                      15.2%  0.41 / 2.76   0.22 / 1.45  0.00 / 0.00               49.9%
pucch_carrier: u_ingest.g_pair[0].g_half[1].u_sram (u_carrier0)   0.1316  0.1316-0.1316              0.1316     252           5                      15.2%  0.41 / 2.76   0.22 / 1.46  0.00 / 0.00               50.0%
pucch_carrier: u_ingest.g_pair[1].g_half[0].u_sram (u_carrier0)   0.1316  0.1316-0.1316              0.1316     252           5                      15.2%  0.41 / 2.76   0.22 / 1.46  0.00 / 0.00               49.8%
pucch_carrier: u_ingest.g_pair[1].g_half[1].u_sram (u_carrier0)   0.1316  0.1316-0.1316              0.1316     252           5                      15.2%  0.41 / 2.76   0.22 / 1.47  0.00 / 0.00               49.7%
pucch_carrier: u_store.g_pair[0].u_high (u_carrier0)              0.0122  0.0122-0.0122              0.0122     512           0                       2.9%  0.11 / 3.76  1.08 / 31.86  0.02 / 0.50               73.0%
pucch_carrier: u_store.g_pair[0].u_low (u_carrier0)               0.0122  0.0122-0.0122              0.0122     512           0                       2.9%  0.11 / 3.76  1.08 / 32.37  0.02 / 0.50               72.8%
pucch_carrier: u_store.g_pair[1].u_high (u_carrier0)              0.0113  0.0113-0.0113              0.0113     470           0                       3.0%  0.12 / 3.58  1.12 / 30.25  0.02 / 0.49               76.2%
pucch_carrier: u_store.g_pair[1].u_low (u_carrier0)               0.0113  0.0113-0.0113              0.0113     470           0                       3.0%  0.12 / 3.58  1.14 / 29.25  0.02 / 0.49               77.0%
pucch_rx: u_soft_buffer.g_buffer[0].u_buffer                      0.0034                             0.0034     144           4                       0.3%  0.01 / 2.70  0.04 / 12.56  0.00 / 0.50               47.8%
pucch_rx: u_soft_buffer.g_buffer[1].u_buffer                      0.0034                             0.0034     144           4                       0.3%  0.01 / 2.70  0.04 / 12.17  0.00 / 0.50               49.0%
pucch_rx: u_user_sched.u_table                                    0.0152                             0.0152     256           0                       1.1%  0.02 / 2.11   0.03 / 0.00  0.00 / 0.20               55.9%
===============================================================  =======  =============  ==================  ======  ==========  =========================  ===========  ============  ===========  ==================

Clock gates
-----------

The registers behind a gate are the flip-flops whose clock pin is reached from its ``GCLK``
through clock buffers. Every register of both levels is reached from a clock port, 13,268 of the
partition's 18,543 and 1,296 of the top's 5,817 through a gate, and no gate sits behind another.
The ENA duty is the gate-level figure of the power run; the RTL duty of the same copy equals it for
every gate. Copies ``u_carrier1`` and ``u_carrier3`` open the transform's MAC gates (``u_pick_gate``,
``u_sum_gate`` and ``u_term_gate``) in 34.3% of the cycles against 30.2% in the other two, so the four copies do not draw exactly the same power.
``build/power/clock_gates.tsv`` holds the row of each of the 143 gates.

Clock gates: enable duty at the workload and registers behind them (ENA duty of the gate-level run, RTL duty of the same copy, and the mean over every copy):

=======================================================================  =====  =========  ========  ========  =============  ============  ========  ========  ===============
clock gates                                                              gates  registers  per gate  ENA duty          range  registers mW  gates mW  RTL duty  RTL, all copies
=======================================================================  =====  =========  ========  ========  =============  ============  ========  ========  ===============
pucch_carrier: g_lane[*].u_lane.g_row[*].u_channel.u_gate                   16        512        32    0.0051  0.0051-0.0051         0.015     0.006    0.0051           0.0051
pucch_carrier: g_lane[*].u_lane.g_row[*].u_data.u_gate                      16        512        32    0.0004  0.0004-0.0004         0.012     0.006    0.0004           0.0004
pucch_carrier: g_lane[*].u_lane.g_sum[*].u_channel_sum.u_gate               16        640        40    0.0056  0.0056-0.0056         0.027     0.006    0.0056           0.0056
pucch_carrier: g_lane[*].u_lane.u_power_sum.u_gate                           2         76        38    0.0416  0.0416-0.0416         0.008     0.001    0.0416           0.0416
pucch_carrier: g_lane[*].u_lane.u_result.u_gate                              2         88        44    0.0004  0.0004-0.0004         0.000     0.001    0.0004           0.0004
pucch_carrier: g_lane[*].u_lane.u_symbol_sum.u_gate                          2        156        78    0.0039  0.0039-0.0039         0.006     0.001    0.0039           0.0039
pucch_carrier: g_lane[*].u_lane.u_vector.u_gate                              2        512       256    0.0056  0.0056-0.0056         0.007     0.001    0.0056           0.0056
pucch_carrier: u_combine.g_fields[*].u_fields.u_gate                         5        396     44-88    0.0000  0.0000-0.0000         0.002     0.002    0.0000           0.0000
pucch_carrier: u_combine.g_matrix[*].u_matrix.u_gate                         6      1,088    68-204    0.0001  0.0001-0.0001         0.007     0.002    0.0001           0.0001
pucch_carrier: u_covariance.u_beat.u_gate                                    1         73        73    0.0011  0.0011-0.0011         0.000     0.000    0.0011           0.0011
pucch_carrier: u_covariance.u_chain_a_gate                                   1      1,376      1376    0.0705  0.0705-0.0705         0.236     0.001    0.0705           0.0705
pucch_carrier: u_covariance.u_chain_b_gate                                   1      1,376      1376    0.0705  0.0705-0.0705         0.235     0.001    0.0705           0.0705
pucch_carrier: u_covariance.u_dropped.u_gate                                 1         43        43    0.0001  0.0001-0.0001         0.000     0.000    0.0001           0.0001
pucch_carrier: u_covariance.u_scale.u_gate                                   1         49        49    0.0001  0.0001-0.0001         0.000     0.000    0.0001           0.0001
pucch_carrier: u_covariance.u_scaled.u_gate                                  1         77        77    0.0011  0.0011-0.0011         0.001     0.000    0.0011           0.0011
pucch_carrier: u_covariance.u_trace.u_gate                                   1         45        45    0.0178  0.0178-0.0178         0.002     0.000    0.0177           0.0177
pucch_carrier: u_ingest.u_port_gate                                          1        271       271    0.5042  0.5042-0.5042         0.179     0.002    0.5042           0.5048
pucch_carrier: u_link.g_list_buffer[*].u_entry.u_gate                        8        256        32    0.0001  0.0001-0.0001         0.000     0.003    0.0001           0.0001
pucch_carrier: u_link.g_whiten_buffer[*].u_beat.u_gate                       3        216        72    0.0004  0.0004-0.0004         0.001     0.001    0.0004           0.0004
pucch_carrier: u_link.u_cov_data.u_gate                                      1         72        72    0.0011  0.0011-0.0011         0.000     0.000    0.0011           0.0011
pucch_carrier: u_link.u_result_data.u_gate                                   1         64        64    0.0009  0.0009-0.0009         0.000     0.000    0.0009           0.0009
pucch_carrier: u_transform.u_mac.u_group_gate                                1        304       304    0.1929  0.1929-0.1929         0.132     0.001    0.1929           0.1929
pucch_carrier: u_transform.u_mac.u_hold_gate                                 1        317       317    0.0754  0.0754-0.0754         0.065     0.001    0.0754           0.0806
pucch_carrier: u_transform.u_mac.u_pick_gate                                 1         89        89    0.3018  0.3018-0.3018         0.064     0.001    0.3018           0.3223
pucch_carrier: u_transform.u_mac.u_sum_gate                                  1        528       528    0.3018  0.3018-0.3018         0.378     0.001    0.3018           0.3223
pucch_carrier: u_transform.u_mac.u_term_gate                                 1        132       132    0.3018  0.3018-0.3018         0.095     0.001    0.3018           0.3223
pucch_carrier: u_transform.u_set.g_bin[*].u_gate                            12      3,456       288    0.0005  0.0005-0.0005         0.298     0.005    0.0005           0.0005
pucch_carrier: u_transform.u_wdata_gate                                      1        256       256    0.0111  0.0111-0.0111         0.026     0.000    0.0111           0.0111
pucch_carrier: u_transform.u_x_gate                                          1        288       288    0.0154  0.0154-0.0154         0.010     0.000    0.0154           0.0206
pucch_rx: u_cholesky_engine.g_pivot_row[*].u_gate                            8        288        36    0.0023  0.0023-0.0023         0.002     0.003    0.0023
pucch_rx: u_cholesky_engine.g_store[*].g_row[*].g_col[*].g_entry.u_gate     28      1,008        36    0.0023  0.0011-0.0029         0.006     0.011    0.0023
=======================================================================  =====  =========  ========  ========  =============  ============  ========  ========  ===============

Registers by unit, on a clock with no gate and behind a clock gate, mW:

===================================  =======  =====  =============  =====
unit                                 no gate     mW  behind a gate     mW
===================================  =======  =====  =============  =====
pucch_carrier: u_ingest                1,055  1.469            271  0.179
pucch_carrier: g_lane[0]                 915  1.277          1,248  0.038
pucch_carrier: g_lane[1]                 915  1.269          1,248  0.038
pucch_carrier: u_covariance              749  1.035          3,039  0.475
pucch_carrier: u_transform               589  0.773          5,370  1.068
pucch_carrier: u_store                   522  0.659              0  0.000
pucch_carrier: u_combine                 277  0.363          1,484  0.010
pucch_carrier: u_link                    195  0.251            608  0.001
pucch_carrier: u_ctrl                     57  0.073              0  0.000
pucch_carrier: (level's own module)        1  0.001              0  0.000
pucch_rx: u_cholesky_engine            2,706  3.519          1,296  0.008
pucch_rx: u_soft_buffer                  862  1.129              0  0.000
pucch_rx: u_apb_regs                     319  0.423              0  0.000
pucch_rx: u_link_arbiter                 201  0.258              0  0.000
pucch_rx: u_user_sched                   152  0.201              0  0.000
pucch_rx: u_frame_timing                  73  0.102              0  0.000
pucch_rx: (level's own module)            68  0.089              0  0.000
pucch_rx: u_apb_bridge                   129  0.064              0  0.000
pucch_rx: u_reset_sync                    11  0.010              0  0.000
===================================  =======  =====  =============  =====

By unit
-------

A unit is the first level of the instance name. Cells named by the tools (synthesis's ``_N_``
cells, repair, port and hold buffers) have no hierarchy in their names, so each is given the unit
that most of the named cells and hierarchical nets on its nets belong to, leaving out clock nets
and nets of more than 64 pins, and this is repeated until nothing changes. The column "mW by nets"
is the power that rests on this rule. Registers at a level's own module (the top's status
registers) form a row of their own.

``pucch_carrier`` by unit, mW (cells named by the tools are attributed by their nets):

====================  ======  =======  ==========  ========  =========  =======  ======  ======  ======
unit                   cells  by nets  mW by nets  internal  switching  leakage   fixed   total   share
====================  ======  =======  ==========  ========  =========  =======  ======  ======  ======
u_ingest              10,148    8,817       0.177    13.563      0.179    0.529  10.000  24.270   40.1%
u_store                2,245    1,719       0.030    12.568      0.029    0.517  10.000  23.114   38.2%
clock tree               751        0       0.000     1.538      2.728    0.001   0.000   4.266    7.1%
u_transform           16,460   10,482       0.986     2.101      0.721    0.016   0.000   2.838    4.7%
u_covariance          14,083   10,288       0.336     1.558      0.279    0.012   0.000   1.849    3.1%
g_lane[1]              9,797    7,565       0.380     1.429      0.253    0.015   0.000   1.697    2.8%
g_lane[0]             10,092    7,860       0.371     1.437      0.246    0.014   0.000   1.697    2.8%
u_combine              4,062    2,290       0.040     0.382      0.032    0.003   0.000   0.417    0.7%
u_link                 2,560    1,744       0.022     0.261      0.017    0.002   0.000   0.279    0.5%
u_ctrl                   289      232       0.000     0.073      0.000    0.000   0.000   0.074    0.1%
(level's own module)      11       10       0.000     0.001      0.000    0.000   0.000   0.001    0.0%
(not attributed)           1        0       0.000     0.000      0.000    0.000   0.000   0.000    0.0%
--------------------  ------  -------  ----------  --------  ---------  -------  ------  ------  ------
level                                                                                    60.503  100.0%
====================  ======  =======  ==========  ========  =========  =======  ======  ======  ======

``pucch_rx`` by unit, mW (cells named by the tools are attributed by their nets):

====================  ======  =======  ==========  ========  =========  =======  =====  ======  ======
unit                   cells  by nets  mW by nets  internal  switching  leakage  fixed   total   share
====================  ======  =======  ==========  ========  =========  =======  =====  ======  ======
u_soft_buffer         10,034    9,170       0.213     7.111      0.058    0.382  3.000  10.551   47.1%
u_user_sched             705      552       0.002     3.177      0.001    0.129  0.800   4.108   18.3%
u_cholesky_engine     25,833   21,794       0.213     3.597      0.119    0.037  0.000   3.753   16.8%
clock tree               278        0       0.000     1.025      1.984    0.000  0.000   3.009   13.4%
u_apb_regs             1,525    1,206       0.003     0.423      0.001    0.001  0.000   0.426    1.9%
u_link_arbiter           894      693       0.002     0.258      0.001    0.001  0.000   0.260    1.2%
u_frame_timing           348      275       0.008     0.103      0.006    0.000  0.000   0.109    0.5%
(level's own module)     748      680       0.002     0.089      0.000    0.002  0.000   0.090    0.4%
u_apb_bridge             895      766       0.004     0.065      0.002    0.001  0.000   0.069    0.3%
u_reset_sync              52       41       0.000     0.010      0.000    0.000  0.000   0.010    0.0%
(not attributed)           2        0       0.000     0.000      0.000    0.000  0.000   0.000    0.0%
--------------------  ------  -------  ----------  --------  ---------  -------  -----  ------  ------
level                                                                                   22.386  100.0%
====================  ======  =======  ==========  ========  =========  =======  =====  ======  ======

What the figures show
---------------------

The SRAMs take 192.6 mW, 72.8% of the die. Their clock pins alone take 104.1 mW (39.4%), the fixed
figures 83.8 mW (31.7%) and their leakage 4.5 mW. The ingest SRAMs are enabled in 13.2% of the
cycles, the estimate store's in 1.1% to 1.2%, the soft buffer's in 0.3% and the user table in
1.5%, but their clock runs on every cycle, so under this model 97.3 mW of the clock pins' power
(36.8% of the die) is spent in cycles with ``ce`` low. The registers follow with 41.7 mW (15.8%),
and most of it is the 5,275 ungated registers of each partition (7.17 of its 8.98 mW) and the top's
4,521 (5.80 mW): a register behind a gate costs about a tenth of an ungated one at the workload. The
clock tree takes 20.1 mW (7.6%), mostly in switching its own nets, and the other logic 9.6 mW.

The SRAMs' inputs move while the macros are idle. The ingest SRAMs see a change in 15% of their
idle cycles, and half of their address and data toggles come while idle. The estimate store's see
one in 3% of idle cycles, but three quarters of their toggles come then, most of them on the write
data. The power run charges these toggles nothing on the macro
pins, and the nets that drive them are counted under other logic.

The figures point at the SRAM clocks first: under the abstract model, most of the 97.3 mW would not
be drawn by a macro whose clock edge came only in cycles with ``ce`` high. The die's 25,621 ungated
registers come next with 34.5 mW, of which those of the ingest, the lanes and the Cholesky engine
take 19.6 mW.

What was not checked
--------------------

- The SRAM model is the kit's abstract at one corner, with one clock energy and one leakage for
  all three sizes. Whether a real macro draws its clock energy in a cycle with ``ce`` low is not
  known, and neither are its input pins' energies.
- The fixed macro figures are the locked allowances, not computed.
- Each partition copy is priced at ``u_carrier0``'s activity. No gate-level run of the other three
  was made.
- The power results of the release runs themselves (carrier-release-2 and top-release-2) were not
  read. Their layouts are those read here.
- No sign-off, layout or synthesis run was made for this record.
