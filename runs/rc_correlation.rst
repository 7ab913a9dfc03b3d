Unit wire values against extraction
===================================

Before detailed routing the layout stages price each wire by a unit resistance and capacitance per
routing layer (``set_layer_rc``) and by one pair for signal wires and one for clock wires
(``set_wire_rc``), all read from ``$(TECH_DIR)/rc.tcl``. Up to commit bb8864e these values were the
ASAP7 platform's ``setRC.tcl``, a fit that the platform made on other designs. This record measures
them on the routed partition against OpenRCX, which is the extraction that sign-off times with, and
gives the calibrated values that ``flow/tech/tech.py`` now takes from ``flow/tech/rc_calibration.tsv``.
Every layer that carries signal must lie within 5% of extraction, in resistance and in capacitance.

Run rc-correlation-1
--------------------

The layout is the partition rebuilt from commit bb8864e (``final.def`` sha256 395337e28367), which
reproduces carrier-route-2 (setup +5.8 ps at SS, 24,672 um2 of design area). Its 84,423 signal nets
hold 490,524 um of routed wire and its 1,035 clock nets 39,555 um, all on M2 to M6, the partition's
top routing layer. With ``scripts/correlation.mk`` included, you reproduce the figures with:

::

    make rc-table-pucch_carrier         # table against extraction, holds $(TECH_DIR)/rc.tcl to 5%
    make rc-calibration-pucch_carrier   # rewrites flow/tech/rc_calibration.tsv from the same data
    make rc-table-bad                   # the two bad inputs below

``CORRELATION_LAYOUT`` names the folder of the routed levels (default ``$(BUILD)``), ``RC_HELD`` the
file held to the tolerance, and ``RC_COMMIT`` the commit that the calibration header names.

Method
------

``scripts/rc_table.tcl`` runs twice. The router reads ``final.odb`` and sums each net's routed
length per layer and its vias per cut layer from the database's wires. Patches are left out,
because extraction drops them. OpenROAD reads ``final.def`` and extracts it with the platform's
``rcx_patterns.rules`` and model 0, after it has set the kit's via resistances on the cut layers,
as sign-off does. ``scripts/rc_table.py`` then adds up each net's resistors and capacitors from the
SPEF, coupling counted as grounded, and fits by least squares over the signal nets:

- a net's total resistance on its length per layer and its via count per cut layer,
- a net's total capacitance on its length per layer.

The signal and clock rows are each kind's extracted total over its routed length, vias included,
because the estimate from placement has no vias of its own. The fit leaves 0.1% (rms) of the nets'
resistance unexplained and 15.7% of their capacitance. A net's capacitance depends on its
neighbours, and the fitted value is the mean that an estimate needs. The fitted via resistances
are 17.6, 17.8 and 17.7 ohm on V1 to V3 and 12.2 ohm on V4 and V5, within 3.5% of the kit's 17.2
and 11.8, so the kit's via values stay in ``rc.tcl``.

Table
-----

Resistance is in ohm/um and capacitance in fF/um. The error is that of the flow's value over the
extracted one. The flow's values are those of ``build/tech/rc.tcl`` at commit bb8864e.

=======  ========  =========  =======  ========  =========  =======  ==========
layer    flow R    extracted  error    flow C    extracted  error    share of
                   R                             C                   length
=======  ========  =========  =======  ========  =========  =======  ==========
M2       46.23     29.72      +55.5%   0.1845    0.1576     +17.1%   16.5%
M3       36.33     31.29      +16.1%   0.1540    0.1493     +3.1%    25.0%
M4       20.31     18.01      +12.7%   0.1894    0.1528     +23.9%   21.8%
M5       19.30     18.99      +1.6%    0.1716    0.1623     +5.7%    22.1%
M6       11.86     11.88      -0.2%    0.1761    0.1565     +12.5%   14.6%
signal   32.32     46.71      -30.8%   0.1733    0.1545     +12.2%
clock    51.40     48.98      +4.9%    0.1445    0.1313     +10.1%
=======  ========  =========  =======  ========  =========  =======  ==========

Every layer misses the 5% requirement with the kit's values. The calibration takes the extracted
column as it stands, so ``rc.tcl`` rebuilt from it lies within 0.1% of this run on every row
(``make rc-table-pucch_carrier`` with the calibrated ``TECH_DIR``: every row PASS).

Nets with 95% or more of their length on one layer, 5 um or longer, check the fit. Their median
capacitance is 0.145, 0.138, 0.159, 0.149 and 0.144 fF/um on M2 to M6 (24, 229, 143, 115 and 27
nets), within 9% of the fitted values, and their median resistance after the vias lies 2% to 6%
above the fit.

A layout built with the calibrated values
-----------------------------------------

Run rc-correlation-2 is the same partition laid out again with the calibrated ``rc.tcl``, stage by
stage into a folder of its own, from the synthesis netlist, flow scripts and constraints of commit
bb8864e with the changed ``flow/finish.tcl`` (``final.def`` sha256 48bf5199b332). Synthesis was not
run again. Its 83,833 signal nets hold 490,296 um of wire. The calibration, made on the first
layout, holds on the second:

=======  ==========  =========  =======  ==========  =========  =======
layer    calibrated  extracted  error    calibrated  extracted  error
         R           R                   C           C
=======  ==========  =========  =======  ==========  =========  =======
M2       29.72       29.73      -0.0%    0.1576      0.1564     +0.8%
M3       31.29       31.29      -0.0%    0.1493      0.1492     +0.1%
M4       18.01       18.01      -0.0%    0.1528      0.1531     -0.2%
M5       18.99       18.99      +0.0%    0.1623      0.1558     +4.2%
M6       11.88       11.88      +0.0%    0.1565      0.1542     +1.5%
signal   46.71       46.86      -0.3%    0.1545      0.1534     +0.8%
clock    48.98       48.72      +0.5%    0.1313      0.1315     -0.1%
=======  ==========  =========  =======  ==========  =========  =======

M5's capacitance, at +4.2%, has the least room. The final stage of this layout reports setup of
+0.7, +55.5 and +83.3 ps and hold of +32.7, +21.4 and +9.8 ps at SS, TT and FF, with 79,932 cells
and 24,555 um2, against +4.8, +57.3 and +83.2 ps, +26.4, +14.9 and +4.6 ps, 80,852 cells and
24,672 um2 for the first layout under the same final stage. The ECO closed setup at SS with 0.5 ps
in hand, where it had kept 5.7 ps on the first layout.

Notes on the calibrated values
------------------------------

The calibrated value lies below the kit's in these cases:

- Resistance on M2, M3, M4 and M5 (by 35.7%, 13.9%, 11.3% and 1.6%). The extraction prices a wire
  of the layer's minimum width at the rules' value (29.7 ohm/um on M2) and each via at the kit's
  via resistance. The kit's fit folded via and pin-access resistance into the unit resistance of
  the lower layers, which the global-route estimate would count twice since it adds the vias itself.
- Capacitance on every layer (by 3.0% to 19.3%). The kit's values are a mean over other designs
  and their wire densities. This partition routes with 25.5% of the global-route capacity in use,
  so fewer neighbours couple to each wire.
- Clock resistance (4.7%) and capacitance (9.2%), for the same reasons.

The signal wire's resistance lies above the kit's, by 44.5%, because it carries the vias of
this partition's many short nets, 1.4 vias per um of signal wire.

M7 carries no wire in the partition and keeps the kit's values. OpenRCX on single wires of 100 um
drawn on each layer (no other metal) gives M7 12.51 ohm/um, within 0.2% of the kit's 12.53, and
0.083 fF/um alone or 0.267 fF/um in the middle of nine wires at minimum pitch, against the kit's
0.147. The top's M7 must be calibrated on a routed top (``make rc-table-pucch_rx``).

Extraction at the final stage
-----------------------------

``flow/finish.tcl`` extracts with the same rules file as sign-off, once, and reads the one SPEF at
SS, TT and FF, which is what sign-off does on ASAP7 with its one set of rules. Two things differed
and are changed in ``flow/finish.tcl``:

- The vias took their resistance from ``rc.tcl``, whose ``set_layer_rc -via`` writes into the
  database. The values are the kit's today, but a calibration of the vias would have reached the
  extraction. The stage now sets the kit's values (``tech(CUT_RESISTANCE)``, written by
  ``tech.py``) on the cut layers before it extracts, and names model 0 as sign-off does. The SPEF of
  this run is byte for byte the same as before.
- The constraints were read before the SPEF, so the port budgets counted from a reference clock
  pin chosen on estimated wires. Sign-off reads the SPEF first. The stage now reads the SDC again
  after the SPEF.

With the partition's constraints of commit bb8864e, the final stage then reports:

======  ================  ================  ================  ================
corner  setup before, ps  setup after, ps   hold before, ps   hold after, ps
======  ================  ================  ================  ================
SS      +5.8              +4.8              +26.4             +26.4
TT      +55.2             +57.3             +17.2             +14.9
FF      +79.0             +83.2             +5.3              +4.6
======  ================  ================  ================  ================

One difference is left. The final stage extracts with the router's own engine, and sign-off with
OpenRCX. Both take the same rules and agree on resistance within 2.1%, but not on capacitance:

=======  ==================================  ===================
layer    router's extraction over OpenRCX    nine wires at
         on the partition, C                 minimum pitch, C
=======  ==================================  ===================
M2       +24.9%                              -9.5%
M3       +9.3%                               0.0%
M4       +7.4%                               0.0%
M5       +6.0%                               0.0%
M6       -3.5%                               -7.4%
M7       (no wire)                           -7.5%
=======  ==================================  ===================

Over all signal nets the router extracts 9.4% more capacitance than OpenRCX (10.5% on clock nets),
and the partition's setup at SS, timed in a session of its own as sign-off times it, is +5.0 ps on
the router's SPEF and +3.0 ps on OpenRCX's. Single wires agree within 0.1%. On dense parallel
wires of M6 and M7 the router gives 7.5% less capacitance than OpenRCX. That would let the flow
pass slews that sign-off fails, as it did on the top's three slew misses on long M7 wires, but no
routed top was available to confirm the cause. The router's older extraction versions, selected by
its own command, come no closer than +13.6% on M2. The final stage therefore now writes
``final.spef`` with OpenRCX: ``flow/finish.tcl`` writes the DEF and has OpenROAD extract it with
``flow/extract.tcl``, then times that SPEF at the three corners. The ECO before it still repairs on
the router's own extraction.

Bad inputs
----------

``make rc-table-bad`` runs the check on two bad inputs, and both must fail with the expected line:

- the calibration with M4's capacitance raised by 20%: ``rc table: M4 off by -0.0% in R and
  +20.0% in C, beyond 5%``, exit 1,
- a SPEF that does not exist: ``rc table: no SPEF .../bad/missing.spef``, exit 1.

``tech.py`` stops on a missing calibration file, a row that names no routing layer, a value that is
not positive, and a file without a signal or clock row (each tried once).

Stages that read the values
---------------------------

Every layout stage and synthesis read ``rc.tcl``. The technology stamp covered ``tech.py`` alone,
the floorplan stamp ``tech.tcl`` and the synthesis stamp ``tech.mk``, so a new calibration would
have rebuilt nothing. The proposed change adds ``flow/tech/rc_calibration.tsv`` to the technology
stamp and ``$(TECH_DIR)/rc.tcl`` to the floorplan and synthesis stamps, so a new calibration
redoes synthesis and every layout stage.

Not checked
-----------

- M7, and any layer of the top, against a routed top.
- Synthesis with the calibrated values, and a sign-off run of a layout built with them.

Third full pass
---------------

``make rc-table-pucch_carrier`` and ``make rc-table-pucch_rx`` held the values that each level
was built with to OpenRCX on the released layouts of the third pass (runs carrier-route-4 and
top-route-7). Resistance is in ohm/um, capacitance in fF/um, and the error is that of the flow's
value over the extracted one.

=======  ==========================================  ==========================================
layer    carrier-route-4, values of                  top-route-7, values fitted on
         rc-correlation-1                            top-route-6
=======  ==========================================  ==========================================
M2       R -0.0%, C -2.3%                            R +0.0%, C -2.5%
M3       R +0.0%, C +1.3%                            R -0.0%, C +8.2% (miss)
M4       R -0.0%, C -2.9%                            R +0.0%, C +2.1%
M5       R +0.0%, C +6.1% (miss)                     R -0.0%, C -4.9%
M6       R -0.0%, C +1.6%                            R +0.0%, C -2.1%
M7       no wire                                     R -0.0%, C +21.3% (miss)
signal   R +3.6%, C +0.8%                            R -1.6%, C +0.7%
clock    R -0.7%, C -0.4%                            R -7.7% (miss), C -3.6%
=======  ==========================================  ==========================================

The partition's M5 capacitance moved from +4.2% on rc-correlation-2 to +6.1% here, a spread
between layouts of the same netlist that a single fit cannot hold within 5%. On the top, the long
north-south nets took a rule of double spacing on M7 after the fit (record "Third full pass"),
which halved their coupling, so M7's mean capacitance fell from 0.141 to 0.116 fF/um. A fit on
top-route-7 (``make rc-calibration-pucch_rx``) was tried in a trial top built from it: it held every
layer within 5% but M2's capacitance (+5.2%) and the clock's resistance (+7.0%), and left one pin
2 ps over the slew limit. That fit was not kept, and the values that top-route-7 was built with
stand. The misses are listed in the pending list (``rc_calibration``).

Release 1.0
-----------

``make rc-table-pucch_carrier`` and ``make rc-table-pucch_rx`` were run again on the layouts of the
clean-checkout runs carrier-release-1 and top-release-1, which equal those of carrier-route-4 and
top-route-7. They gave the same misses and exited 1 for them: the partition's M5 at +6.1% in C,
and the top's M3 at +8.2% and M7 at +21.3% in C and the clock wire at -7.7% in R.

Fourth full pass
----------------

The partition's values are now the centre of their spread over rc-correlation-1, rc-correlation-2
and carrier-route-4 (``make rc-spread-calibration``, record "Fourth full pass"). On carrier-route-5
``make rc-table-pucch_carrier`` holds every layer within 2.3% (M5 +2.3% in C), and the values lie
within 3.0% of all four layouts. The table also prices each level's clock nets by the held values
of their layers and vias, as the global-route estimate prices them (row ``clk/lyr``): within 1.7%
in R, and 13% to 21% high in C. The top's values, fitted on top-route-8, miss on top-route-9 (M3,
M5, M6 and M7 in C, M7 by -19.7%), because its long nets changed from double to default spacing
after the fit. The misses stand in the pending list (``rc_calibration``).

Fifth full pass
---------------

The top's values were fitted on top-route-10, the first top built under its final routing rules,
and held on top-route-11, the next one built under them (record "Fifth full pass"). ``make
rc-table-pucch_rx`` on top-route-11 holds every signal layer within 4.8% (M3 +4.8% in C, the rest
within 2.1%) and the signal value within 1.3%. The partition's values, the centre of the fourth
pass's four layouts, hold every layer of carrier-route-6 within 3.3%. The clock misses at the top:
its single value, fitted on top-route-10's tree, reads R -7.3% on top-route-11's smaller tree, and
priced by its layers (``clk/lyr``) it reads R -1.8% and C +14.8% (partition: -1.6% and +17.2%).
Those rows stay in the pending list (``rc_calibration``); no signal layer does.
