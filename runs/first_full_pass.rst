First full pass
===============

The first pass took the RTL of commit 0042306 from synthesis to GDS with the route stages of
commit b7940b7: the clock tree with port buffers, global and detailed routing, a timing ECO on
the routed layout, and the final stage with extraction and the partition's views. The
partition reached GDS and most of a whole sign-off run. The top was placed on the partition's
final views and stopped in detailed routing, after five changes to its floorplan and
constraints that the second pass took over (record "Second full pass").

Partition (carrier-route-1)
---------------------------

The chains at first ended on flops in their own column, up to 173 um from the scan_out pins,
which are grouped on the band edge. After the clock tree the functional path from the last
flop to ``scan_out[0]`` missed by 84 ps. The stitch now ends each chain on the flop nearest its
pin, trading places with the chain's old last flop, so lengths stay. Placement went from
-35.1 ps without new SLVT cells to +37.6 ps, and SLVT fell from 12.3% to 0.3% of cells.

================================  ================  ================
stage                             setup (ps)        hold (ps)
================================  ================  ================
detailed placement, ideal clock   +30.1             not timed
clock tree and repair             -9.3              +6.7
global route and repair           -6.1              +2.8
routed ECO, extracted             -3.0              +5.5
================================  ================  ================

The clock tree reached the registers in 308 to 338 ps with 29.7 ps of skew, and the 585
registers on port paths sat within 14.4 ps of the mean (scripts/clock_tree.tcl). Hold repair at
the fast corner added 10,446 buffers, most of them on register-to-register shifts with no logic
between. Detailed routing ended with no violation, and the layout grew from 72,870 to 80,076
cells (61% of the core). The ECO's second round was undone for too little gain; it now takes
any gain.

The sign-off run was stopped after 95 minutes, to free the machine for the second pass. These
groups had reported:

::

    PASS  placement, size, structure, design, grid, lvs, macros, crossings, equiv,
          electrical, parasitics, corners, slack (36 of 36), coverage, power, bench
    FAIL  rtl          5 of 6 items passed
          fail registers: 372 of 18506 registers' next states differ from the RTL:
          u_combine.lane_void[0], u_combine.lane_void[1], u_link.u_result_data.q[0], ...

The 372 registers (``u_transform.x_value``, ``used``, ``bin_valid``, ``bin_last``,
``u_link.u_result_data.q`` and ``u_combine.lane_void``) are ones whose next states synthesis
simplifies with what holds from reset on. The equivalence checker, which does not pair
registers one to one, proved the final netlist equal to the RTL (``make equiv-carrier`` on
``final.v``, exit 0, 50 s), so they are listed as retimed. Gate-level simulation, mutants, IR drop, DRC, routing, the clock checks and
the constraint checks had not reported when the run was stopped.

Top (top-route-1)
-----------------

Five causes were found and mended one after the other:

- With the partition's final views, placement read -140 ps: the views count the partition's
  own tree in every arc, while the top's ideal clock reached the partition pin at 0. An ideal
  latency of 0 set on the partition's clock pin, which the timer counts at the registers
  inside, fixed that.
- Global routing failed at the centre channel's mouth, where 867 nets had to cross 676 tracks.
  The placer had put 1,100 cells of band logic and 570 repair buffers into the channel. The
  channel now holds no rows above or below the band.
- ``rst_n`` missed its one-period bound by 284 ps after the tree, because its outside delay
  counted from the registers' mean arrival of about 580 ps. The resets' outside delay now counts
  from the clock's edge at the port.
- Detailed routing left 332 violations, most of them spacing and shorts on M5 and M6 at the
  west and east edge pins, where the straps reached the die's edge. The core now stands 0.54 um
  inside the die, and the violations fell to about 55.
- That global route still overflowed by 5,940 tracks in the band and on the north ring, at the
  partition's layer reserve. At a third of M2 down to a twentieth of M7, one gcell edge was left.

The top's own tree reached its registers at about 600 ps and the partition pins at about
260 ps, balanced to the partitions' 270 to 317 ps of insertion. The run was stopped in detailed
routing. The functional-mode paths from the north edge's ``scan_in`` ports to the partitions'
pins also missed by about 116 ps at placement, because each chain started up to 200 um from its
scan_in pin inside the partition. Chains now also start on the flop nearest their pin.
