Placement of the carrier partition
==================================

The partition is placed on its own floorplan: the eight 256x128 macros upright along the north edge
as four mirrored pairs, the logic band along the south (link) edge, grid pins on the west edge, every
other pin on the south edge. The scan flops are swapped in after the floorplan and stitched by
location after global placement.

carrier-place-1 (commit 941648f, one lane in the working tree)
--------------------------------------------------------------

Synthesis gave 47,740 cells and 14,854 flops. Placement stopped at the scan stitch::

    Error: scan_stitch.tcl, 123 scan stitch: clk needs chains of 1021 flops, over 1000

Sixteen chains cannot hold the partition's flops within the 1,000-flop limit, so the partition now has
20 chains (``scan_in[19:0]``, ``scan_out[19:0]``) and the top 92 scan ports. With the stitch
limit lifted in a copy, the same netlist placed at +28.5 ps, on an outline of 175 x 208 um.

carrier-place-2 (working tree between e31f4da and 2cf1e23)
----------------------------------------------------------

The outline was not square: the macro row set the width (174 um) and utilization the height. The
floorplan now takes a square core from the utilization, no narrower than the macro row, and spreads
the pairs over the width. Result: die 191.4 x 192.0 um at 55.9%, worst slack -21.2 ps, 13.7% SLVT.

carrier-place-3 (commit 2cf1e23)
--------------------------------

This is the partition at one lane, with per-PRB lane start, deeper multiplier pipelines and the reset
registered at its pin.

====================  ===================
figure                value
====================  ===================
synthesized cells     51,526 (16,310 flops)
placed cells          61,821
die                   194.40 x 194.67 um
utilization           55.9% at the floorplan, 56.8% placed
scan chains           20, of 815 or 816 flops
worst slack           -28.4 ps (target -45)
total negative slack  -81.0 ps
SLVT share            11.7% (limit 28%)
====================  ===================

The only failing endpoints are scan outputs, which still show each chain's last flop in the functional
mode and now have a 700 ps output budget so that the top can carry them to its north edge::

    scan_out  scan_out[0]  u_link.stat_slot_end  output_delay  clk  -28.4

That flop also drives the ``stat_slot_end`` port. A chain that ends on a flop with no other port load
is the fix to try once the clock tree is built. The floorplan check passed every item.

Not checked at this stage: hold, clock skew and latency, routing congestion.

carrier-place-4 (commit 0b767c1, two lanes)
-------------------------------------------

This is the partition of the trial netlist. Two lanes (review finding R13) and well-defined array reads
at every index came after carrier-place-3.

====================  ===================
figure                value
====================  ===================
synthesized cells     61,742 (18,506 flops)
placed cells          72,870
die                   201.96 x 202.23 um
utilization           56.0% at the floorplan, 56.8% placed
scan chains           20, of 925 or 926 flops
worst slack           -18.2 ps (target -45)
total negative slack  -36.6 ps
SLVT share            12.3% (limit 28%)
====================  ===================

The worst endpoint is again a scan output::

    scan_out  scan_out[0]  u_link.window[1]  output_delay  clk  -18.2

The 20 chains now hold 925 or 926 flops against the limit of 1,000, so another 1,500 flops would need
more chains.
