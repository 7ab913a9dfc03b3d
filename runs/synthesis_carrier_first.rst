First synthesis of the carrier partition
========================================

The partition was synthesized flat at the slow corner against its functional constraints, with all
eight SRAM macros, `LANES` = 2, RVT flops and clock gates and LVT logic with priced SLVT. The netlist
was then proved equal to the RTL with ``scan_en`` held at 0. You can repeat the run with
``make synth-carrier``, ``make units-carrier`` and ``make equiv-carrier``.

Result
------

The build meets the 904.2 ps clock by the synthesis estimate of the layout, but it holds more than
twice the planned cells and four times the planned flops. The ceiling of the partition's sign-off
configuration is 54,000 cells, so the RTL has to shed flops before the outline is frozen.

===================================  ===============  =============
Figure                               Plan             Synthesis
===================================  ===============  =============
Cells                                27,000           62,058
Flops                                about 4,000      16,110
Cell area (um2)                      3,500            20,597
Clock gates (ICG)                                     70
Slack by the layout estimate                          +14 ps
SLVT share                           at most 28%      5.6%
Equivalence with the RTL                              proved
===================================  ===============  =============

Cells and flops by unit come from a second, report-only build that keeps each module and optimises
across their borders (65,716 cells, 6% more than the flat build):

======================  ========  ========  ===========
Unit                    Cells     Flops     Clock gates
======================  ========  ========  ===========
``u_transform``         21,424    5,459     15
``u_covariance``        14,679    3,723     3
``g_lane[1]``           7,230     1,358     20
``g_lane[0]``           7,178     1,358     20
``u_ingest``            6,223     1,316     1
``u_combine``           3,183     1,685     11
``u_store``             1,696     522
``u_link``              1,466     671
``u_ctrl``              152       48
top-level logic         2,485
======================  ========  ========  ===========

The transform's bin set (``u_transform.u_set``, 3,456 flops) and the covariance accumulator's
registers (3,435 flops) are the largest groups. The plan allows about one set of bins, about 2,000
accumulator flops and about 1,150 flops of whitening matrix per lane set.

Warnings
--------

Synthesis warned of reads that can pass the end of an array (SV-276) in ``shift_transform``,
``grid_ingest``, ``combine_ctrl`` and ``bin_set``, and of write indexes wider than their arrays in
``combine_ctrl`` and ``carrier_ctrl``. Simulation gives x on such a read and the netlist any value, so
the proof ran with x in the reference taken as free.

Not checked
-----------

The RTL was still changing, so these figures hold for the sources as they stood at that run. The
partition was not placed from this netlist, and its timing rests on the synthesis estimate alone.
