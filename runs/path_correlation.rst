Path delay before and after routing
===================================

Repair at global routing times the partition on wires estimated from the global routes
(``estimate_parasitics -global_routing`` with the values of ``rc.tcl``). This record compares the 1,000 worst setup paths of that estimate with the same paths
on the extracted layout. Each path's delay must lie within 10% of its extracted delay.

Run path-correlation-1
----------------------

The layout is that of run rc-correlation-1, the partition rebuilt from commit bb8864e. The estimate
side reads ``route/8_global_route.odb``, the extracted side ``final/final.odb`` with
``final/final.spef``. Both time the functional mode at SS alone, with the partition's constraints
of commit bb8864e, which the layout was built with (``PATH_SDC``). The later ``set_load 40`` on the
scan outputs moves the worst slacks but not the distribution below. Each side reads the SDC after its
parasitics, as sign-off does, so that the port budgets count from the mean clock arrival of the
same wires. With ``scripts/correlation.mk`` included:

::

    make path-correlation-pucch_carrier      # distribution, worst ten, exits 1 beyond 10%
    make path-correlation-bad                # the three bad inputs below

``PATH_RC_TCL`` names the wire values of the estimate (default ``$(TECH_DIR)/rc.tcl``) and
``PATH_SPEF`` the extraction (default the final stage's own).

Method
------

``scripts/path_correlation.tcl`` finds the 1,000 worst setup endpoints on the estimate, one path
each, and reports every path in full (JSON) with ``report_checks -from`` its launching register or
input port ``-to`` its endpoint. On the extracted layout it reports the worst path between the same
two points. A path's delay runs from the clock pin of its launching register (or the arrival at its
input port) to the data arrival at its endpoint, so it holds the clock-to-output delay and the data
path, and not the clock tree. ``scripts/path_correlation.py`` pairs the two lists line by line and
stops if any pair has another startpoint or endpoint on the extracted side. A pair without a path
on the extracted layout, for example because the ECO removed its register, counts as beyond the
tolerance. This run has none. The error is that of the estimated delay over the extracted one.

Results
-------

Error in % of the extracted delay, by percentile, for the kit's values (``rc.tcl`` of commit
bb8864e) and the calibrated ones, against the final stage's own extraction (the router's) and
against OpenRCX, which sign-off uses. On this layout the calibrated values price global routes
that were made and repaired with the kit's values.

==========  ==========  ======  ======  ======  ======  ======  =========  ==========
estimate    extraction  p1      p5      p50     p95     p99     mean of    within 10%
                                                                magnitude
==========  ==========  ======  ======  ======  ======  ======  =========  ==========
kit         router      -8.7    -0.5    +0.8    +2.4    +4.7    1.2        990
calibrated  router      -9.4    -2.5    -0.0    +1.2    +2.6    0.8        989
kit         OpenRCX     -7.9    +0.2    +1.6    +3.5    +6.2    2.0        991
calibrated  OpenRCX     -8.7    -2.0    +0.8    +1.9    +4.1    1.2        990
==========  ==========  ======  ======  ======  ======  ======  =========  ==========

The full distribution of the calibrated estimate against the router's extraction is p1 -9.4, p5
-2.5, p10 -1.1, p25 -0.3, p50 -0.0, p75 +0.3, p90 +0.7, p95 +1.2 and p99 +2.6%. The worst setup
slack is +3.8 ps on the calibrated estimate and -0.9 ps on the kit's, against +5.0 ps extracted by
the router and +3.0 ps by OpenRCX. From estimate to router extraction the median path gains 3.9 ps
of slack with the kit's values and 0.0 ps with the calibrated ones.

The calibration centres the estimate: its median error falls from +0.8% to 0.0% against the
router's extraction and from +1.6% to +0.8% against OpenRCX. The estimate still puts 4.6% more
capacitance on the signal nets than OpenRCX (79.2 pF against 75.7 pF over 82,856 nets, 88.4 pF with
the kit's values). With unit values that match extraction, that excess comes from the lengths and
layers of the global routes.

The count within 10% does not move, because the paths beyond it are not wire estimates. Of the
908 paths whose cells the ECO left alone, 907 lie within 10% (calibrated against the router), and
all 11 paths beyond 10% start at an input port.

Worst ten
---------

Calibrated estimate against the router's extraction, with delays in ps:

====  ===============================================  ======  =========  ======  ===================================================
rank  path                                             error   estimate   extr.   cause
====  ===============================================  ======  =========  ======  ===================================================
1     scan_in[2] to u_link.u_cov_data.q[66] (SI)       -16.3%  118.0      141.0   the ECO added hold buffer hold23477 (BUFx2, 23 ps)
2     scan_in[1] to u_link.u_cov_data.q[64] (SI)       -16.3%  118.0      141.0   the ECO added hold buffer hold23491 (24 ps)
3     grid_data[236] to u_ingest.in_data[236] (D)      -14.0%  145.2      168.9   the ECO added hold buffer hold23474 (23 ps)
4     grid_data[159] to u_ingest.in_data[159] (D)      -14.0%  145.5      169.2   the ECO added hold buffer hold23476 (23 ps)
5     scan_in[5] to u_link.u_cov_data.q[48] (SI)       -13.1%  119.0      137.0   the ECO changed input buffer input10192 from
                                                                                  BUFx3 SLVT to BUFx2 RVT (23 to 38 ps), and
                                                                                  its 21 um wire moved from M6 to M4
6     scan_in[4] to u_link.u_cov_data.q[63] (SI)       -13.1%  119.0      137.0   the ECO changed input10191 from BUFx3 SLVT to
                                                                                  BUFx2 RVT (23 to 39 ps)
7     grid_data[106] to u_ingest.in_data[106] (D)      -13.0%  128.1      147.2   the ECO changed input9917 from BUFx3 SLVT to
                                                                                  BUFx2 LVT, which drives a 56 um wire
                                                                                  (39.4 to 52.9 ps)
8     grid_data[157] to u_ingest.in_data[157] (D)      -12.4%  147.5      168.3   the ECO added hold buffer hold23493 (23 ps)
9     scan_in[17] to u_link.whiten_data_q[1] (SI)      -11.5%  131.0      148.0   the ECO changed input10185 from BUFx6f SLVT to
                                                                                  BUFx4 LVT (20 to 35 ps), and its wire moved
                                                                                  from M6 to M4
10    grid_data[126] to u_ingest.in_data[126] (D)      +11.1%  143.4      129.1   no cell changed, but its 52 um input wire,
                                                                                  global-routed 82% on M5, was routed 62% on M3 and
                                                                                  extracted at 8.2 fF against 11.5 fF estimated
                                                                                  (47.9 to 39.9 ps)
====  ===============================================  ======  =========  ======  ===================================================

The eleventh path beyond 10% (scan_in[16], -10.1%) has another input buffer that the ECO made
smaller. The ECO's hold repair pads the input paths, whose minimum input delay is 0, with buffers
and smaller input buffers, and no estimate before it can foresee them. The estimate of these paths
stays right for the wires. To hold every path to 10%, the ECO must be kept from adding delay to
paths that setup needs, or the comparison must be made after the ECO. Neither is done here.

A layout built with the calibrated values
-----------------------------------------

On run rc-correlation-2, the partition laid out again with the calibrated values ("Unit wire
values against extraction"), the estimate at global routing and the extraction were made with the
same values. There 998 of the 1,000 paths lie within 10% (p1 -3.3, p5 -1.1, p50 +0.2, p95 +1.6,
p99 +5.0%, mean of magnitudes 0.7%), and the worst setup slack is +0.2 ps estimated against +0.8 ps
extracted. The two paths beyond 10% are again input paths. On grid_data[6] (-11.4%) the ECO added
hold buffer hold24527 (23 ps). On grid_data[107] (+10.2%) a 44 um input wire, global-routed 54% on M3
and 41% on M5, was routed 75% on M5 and extracted at 8.1 fF against 10.5 fF estimated.

Bad inputs
----------

``make path-correlation-bad`` runs three bad inputs, and each must fail with the expected line:

- the extracted pairs shifted by one line against the estimate: ``path correlation: 1000 pairs end
  elsewhere on the extracted side``, exit 1,
- a tolerance of 0%: ``path correlation: tolerance of 0.0% is no tolerance``, exit 1,
- an extraction that does not exist: ``path correlation: can't read .../bad/missing.spef``, exit 1.

Not checked
-----------

- The top, which had no routed layout here.
- Hold paths and the shift mode.
- A sign-off run of either layout.

Third full pass
---------------

``make path-correlation-pucch_carrier`` and ``make path-correlation-pucch_rx`` compared the
global-route estimate of each released layout with its final OpenRCX extraction (runs
carrier-route-4 and top-route-7, each level with the wire values it was built with).

=================  ==========  ==========================  ================================
level              within 10%  paths whose cells the ECO   worst
                               kept, p1 to p99 (%)
=================  ==========  ==========================  ================================
carrier-route-4    999         -1.1 to +4.9 (920 paths)    +10.0%, grid_data[70] from its port
top-route-7        966         -13.9 to +7.9 (978 paths)   -22.3%, scan_in[70] to u_carrier3
=================  ==========  ==========================  ================================

The partition's one path beyond 10% (+10.0%) starts at an input port, where the estimate gave the
first wire 12.2 fF against the extraction's 6.1 fF. At the top, the 34 paths beyond 10%
are estimated too fast, and each runs on a long wire: the scan inputs of the partitions down 212 um
of M7, and the grid streams of carriers 1 and 3 along 110 to 130 um of dense M4 and M6 in the band.
On the M7 nets the estimate priced the double-width rule at half the resistance (1,670 against
2,876 ohm on ``scan_in[70]``'s net), while the extraction found the minimum width's resistance,
and on the grid streams the detailed router moved wire from M6 to M4 or M2. The top misses the
requirement, and the pending list holds it (``path_correlation``).

Release 1.0
-----------

``make path-correlation-pucch_carrier`` and ``make path-correlation-pucch_rx`` were run again on the
layouts of the clean-checkout runs carrier-release-1 and top-release-1, which equal those of
carrier-route-4 and top-route-7. They matched all 1,000 pairs at each level and gave the same
figures: 999 of 1,000 paths within 10% of extraction in the partition and 966 of 1,000 at the top,
and each exited 2 for its misses.

Fourth full pass
----------------

The correlation target now times the top with the top's own values (``rc_pucch_rx.tcl``), which
are the values that the top is built with. The third pass's 966 of 1,000 for top-route-7 had been
taken with the partition's values; with the top's own, the same comparison gives 852.
``make path-correlation-pucch_carrier`` finds all 1,000 paths of carrier-route-5 within 10% (p1
-1.3% to p99 +3.9%, largest +6.3%), and ``make path-correlation-pucch_rx`` 898 of top-route-9
(p1 -27.7% to p99 +15.6%). The script now also says how much of the paths' wire keeps the layers
of its global route: 71.5% in the partition and 60.0% in the top (54.3% in top-route-7). Estimating
by the extraction rules instead of the per-layer table was tried on the global routes of
carrier-route-4 and top-route-8 (record "Fourth full pass"), and the table was kept.

Fifth full pass
---------------

On top-route-11, built with the top's values fitted on top-route-10, ``make
path-correlation-pucch_rx`` finds 932 of the 1,000 worst paths within 10% (p1 -4.7%, p50 +2.5%,
p99 +14.9%, largest +23.9%; top-route-10: 939), and on carrier-route-6 ``make
path-correlation-pucch_carrier`` finds 999 (p1 -1.3% to p99 +4.7%, largest +10.3%). Every
large miss at the top is estimated slow: the partitions' scan inputs and the grid streams of
carriers 1 and 3, long wires along the band whose extracted capacitance per um lies 20% to 40%
below the mean of their layer, and wires that the detailed router moved off the layers of their
global route (62.1% of the length of the paths' long nets keeps them). With the signal layers
now within 5%, what remains is each wire's own surroundings, which one value a layer cannot hold.
The partition's one miss is a grid input wire that the global route put on M5 and the detailed
router on M3. The rows stay in the pending list (``path_correlation``), with top-route-10's 939
as the top's best figure.
