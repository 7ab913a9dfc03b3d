Runs
====

Every run that decided something is listed here, failed ones too, with the commit of the sources it
used. Placement figures are at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with
5% derates, 30 ps of setup uncertainty, ideal clocks and wires estimated from placement. Hold,
global-route overflow and DRC are not measured before the clock tree and routing, so those columns
are empty at this stage. Cell counts exclude the SRAM macros and the partition instances. Runs carrier-place-1 to
carrier-place-3 and top-place-1 to top-place-3 are at one lane, the later ones at two.

==================  ========  ===================  ==============  ========  ========  =====  ========  ====  ==============  =============
run                 commit    level                stage reached   WNS ps    TNS ps    hold   overflow  DRC   cells           area um2
==================  ========  ===================  ==============  ========  ========  =====  ========  ====  ==============  =============
carrier-synth-1     941648f   pucch_carrier        synthesis       +14 [1]                                    62,058 (L=2)    20,597
carrier-place-1     941648f   pucch_carrier        scan stitch                                                47,740 (L=1)    18,783
top-place-1         941648f   pucch_rx             detail place    -167.8                                     32,008
carrier-place-2     [2]       pucch_carrier        detail place    -21.2     -38.6                            48,964          18,979
carrier-place-3     2cf1e23   pucch_carrier        detail place    -28.4     -81.0                            61,821 placed   21,247
top-place-2         2cf1e23   pucch_rx             detail place    -21.8                                      31,673
top-place-3         d5ff92e   pucch_rx             detail place    -31.7     -145.6                           47,974 placed   158,716
mutants-1           d5ff92e   both                 mutants
mutants-2           e9f83fb   both                 mutants
carrier-place-4     0b767c1   pucch_carrier        detail place    -18.2     -36.6                            72,870 placed   22,953
top-place-4         0b767c1   pucch_rx             detail place    -30.9     -131.2                           48,913 placed   170,762
carrier-route-1     b7940b7   pucch_carrier        GDS [3]         -3.0      -13.7     +5.5   1 edge    0     80,076 routed   24,563
top-route-1         4fbe652   pucch_rx             detail route    -70.9               +10.4  5,940     ~55
carrier-route-2     836a319   pucch_carrier        GDS, sign-off   +5.8      0.0       +5.3   0 [4]     0     80,852 routed   24,672
top-route-2         59f4809   pucch_rx             GDS, sign-off   -5.0      -17.9     +6.9   0 [4]     0     42,565 routed   171,804
top-route-3         [5]       pucch_rx             GDS, IR trial   -28.9               +11.2  1 edge    0
carrier-route-3     [6]       pucch_carrier        GDS, trial      +0.5      0.0       +11.7            0     71,224 routed   23,841
top-route-4         301ae91   pucch_rx             GDS, trial      +0.3      0.0       +13.6            0     41,683 routed   171,655
carrier-route-4     d085dcd   pucch_carrier        GDS, sign-off   +4.8      0.0       +7.5   3 edges   0     71,224 routed   23,837
top-route-5         d085dcd   pucch_rx             GDS             -6.4                +13.0            0
top-route-6         [7]       pucch_rx             GDS             -1.1                +12.3            0
top-route-7         e061e3d   pucch_rx             GDS, sign-off   +10.1     0.0       +12.1  4 edges   0     40,613 routed   171,822
carrier-release-1   730b060   pucch_carrier        GDS, release    +4.8      0.0       +7.5   3 edges   0     71,224 routed   23,837
top-release-1       730b060   pucch_rx             GDS, release    +10.1     0.0       +12.1  4 edges   0     40,613 routed   171,822
carrier-route-5     0653dea   pucch_carrier        GDS, sign-off   +2.7      0.0       +3.9   0 [9]     0     71,319 routed   23,832
top-route-8         [8]       pucch_rx             GDS, fit        -10.9               +12.1  0 [9]     9
top-route-9         0653dea   pucch_rx             GDS, sign-off   +1.3      0.0       +11.7  0 [9]     11    41,207 routed   171,624
top-route-10        b77896a   pucch_rx             GDS             +9.6      0.0       +10.5  2 edges   0     40,791 routed   171,509
carrier-route-6     af0cd94   pucch_carrier        GDS, sign-off   +1.4      0.0       +8.1   0 [9]     0     70,491 routed   23,780
top-route-11        b204272   pucch_rx             GDS, sign-off   +6.3      0.0       +10.1  0 [9]     0     41,311 routed   171,598
carrier-release-2   3849b9e   pucch_carrier        GDS, release    +1.4      0.0       +8.1   0 [9]     0     70,491 routed   23,780
top-release-2       3849b9e   pucch_rx             GDS, release    +6.3      0.0       +10.1  0 [9]     0     41,311 routed   171,598
carrier-route-7     f5d377f   pucch_carrier        GDS, trial      +15.1     0.0       +4.9   0 [9]     0     69,691 routed   23,679
top-route-12        f5d377f   pucch_rx             GDS             +8.9      0.0       +4.7   0 [9]     0
carrier-route-8     e51775b   pucch_carrier        GDS, sign-off   +14.1     0.0       +6.0   0 [9]     0     68,983 routed   23,623
top-route-13        e51775b   pucch_rx             GDS             +4.7      0.0       +6.1   2 edges   0     40,504 routed   171,523
top-route-14        6f278fc   pucch_rx             GDS [10]        +8.0      0.0       +5.2   0 [9]     0                     171,806
top-route-15        523cd4d   pucch_rx             GDS, sign-off   +11.8     0.0       +7.1   0 [9]     0     41,270 routed   171,620
carrier-route-9     [11]      pucch_carrier        GDS, trial      +15.1     0.0       +4.9   0 [9]     0     69,691 routed   23,679
carrier-route-10    [11]      pucch_carrier        trial [12]
carrier-route-11    [11]      pucch_carrier        GDS, trial      +7.7      0.0       +5.0   0 [9]     0     69,795 routed   23,692
carrier-route-12    [11]      pucch_carrier        GDS, trial      +10.6     0.0       +5.1   0 [9]     0     69,563 routed   23,674
carrier-route-13    a768476   pucch_carrier        GDS, trial      +11.2     0.0       +5.4   0 [9]     0     69,204 routed   23,647
top-route-16        a768476   pucch_rx             global route    +4.3      [13]      +5.2   1,116
carrier-route-14    471065f   pucch_carrier        GDS, sign-off   +10.4     0.0       +5.2   0 [9]     0     69,489 routed   23,665
top-route-17        [14]      pucch_rx             GDS [10]        +13.5     0.0       -7.2   0 [9]     0                     172,137
top-route-18        [15]      pucch_rx             global route    -44.2     [13]      +5.6   564
top-route-19        15afb27   pucch_rx             global route    -59.1     [13]      +5.9   1,475
top-route-20        be1ee7d   pucch_rx             GDS, sign-off   +19.7     0.0       +6.7   2 edges   0     43,111 routed   172,029
carrier-route-15    5ea5d09   pucch_carrier        GDS, sign-off   +10.4     0.0       +5.2   0 [9]     0     69,489 routed   23,665
top-route-21        5ea5d09   pucch_rx             GDS, sign-off   +16.7     0.0       +5.5   0 [9]     0     43,603 routed   171,979
carrier-route-16    619086b   pucch_carrier        GDS, sign-off   +13.3     0.0       +5.9   0 [9]     0                     23,700
top-route-22        619086b   pucch_rx             GDS             +6.8      0.0       +5.7   0 [9]     0                     172,312
carrier-route-17    829b336   pucch_carrier        GDS, sign-off   +9.0      0.0       +3.3   0 [9]     0     68,418 routed   23,644
top-route-23        829b336   pucch_rx             GDS [16]        +21.2               -3.3   0 [9]     52                    171,496
carrier-route-18    6075487   pucch_carrier        GDS, sign-off   +10.9     0.0       +4.7   0 [9]     0     67,753 routed   23,539
top-route-24        06e23df   pucch_rx             GDS, sign-off   +40.1     0.0       +8.7   0 [9]     0     42,119 routed   171,495
==================  ========  ===================  ==============  ========  ========  =====  ========  ====  ==============  =============

[1] The synthesis estimate of the layout, not a placement.
[2] A working tree between e31f4da and 2cf1e23: the ingest and transform of e31f4da, the partition
control of 941648f at one lane, and the square floorplan of 2cf1e23.
[3] On the RTL of 0042306, with the ECO's slack on its own extracted wires; the sign-off run was
stopped before it ended.
[4] No gcell edge over its layers' capacity; 11 (partition) and 7 (top) edges over the reserve.
[5] The flow of 0d3fc4e with the M8 and M9 straps every 12.5 um and a slew margin of 15% in repair;
only its power, IR, slack and electrical checks were run.
[6] The flow of fc7195d on the frozen RTL, with the kit's wire values and the router's own
extraction at the final stage. top-route-4 ran on the second pass's partition views and the frozen
RTL.
[7] A working tree between fce2a15 and e061e3d: the long nets' rule on M4 to M7 and the north pin
groups of 301ae91.
[8] The flow of 748b0b9 with the top's earlier unit values, the long nets at double spacing on M7
and the streams kept to M4 to M7; its ECO did not yet count the router's markers.
[9] No gcell edge over its tracks; 8 (carrier-route-5), 210 (top-route-8), 173 (top-route-9),
26 (top-route-11), 2 (carrier-route-7), 26 (top-route-12), 6 (carrier-route-8), 22
(top-route-14), 1 (top-route-15), 2 (carrier-route-9), 12 (carrier-route-11), 3 (carrier-route-12),
2 (carrier-route-13), 5 (carrier-route-14), 8 (top-route-17), 5 (carrier-route-15), 34
(top-route-21), 9 (carrier-route-16), 46 (top-route-22), 7 (carrier-route-17), 574 (top-route-23),
1 (carrier-route-18) and 20 (top-route-24) edges use the share of tracks that the layer
adjustments keep for pin access.
[10] top-route-14 to top-route-18 are laid out with the top's layout constraints
(``flow/pucch_rx.layout.sdc``), and their flow figures are those of these constraints, which
budget the grid streams tighter than sign-off; the WNS and hold of top-route-15 and top-route-20
are those of their sign-off runs.
[11] The flow of c3177ab with the hold list of a768476, the RVT BUFx2 to BUFx4 alone; the chains of
carrier-route-11 and carrier-route-12 are regrouped as in a768476, and their SRAM clock gates lifted
further up the tree (record "Seventh full pass").
[12] Two runs wrote one folder, one of them with a chain trace that stopped at the first inverter of
a link.
[13] At the clock tree; the global route stopped on congested gcells by the die's west edge, whose
count the overflow column gives.
[14] The flow of 471065f on a netlist synthesized against carrier-route-13's views, which a make
call that also rebuilt the views kept (15afb27 mends it), so a clean build does not give it again.
[15] The flow of 15afb27 with 20 ps more hold uncertainty at the partitions' clock pins and the grid
streams 5 ps earlier in the top's layout constraints.
[16] The ECO's three rounds left the router's markers in the strip beside partition 0's grid pins,
and the run was not taken further (record "Ninth full pass").

From carrier-route-5 on, the ECO and the final stage time the layout with OpenSTA on OpenRCX's
extraction, one corner a session, as sign-off does, and the DRC column counts the detailed
router's markers left after the ECO.

From carrier-route-4 on, the final stage extracts with OpenRCX, as sign-off does; earlier final
figures are on the router's own extraction. The overflow counts gcell edges one track
over their capacity after the global route's repair; detailed routing left no violation. The top
runs from top-route-5 on carry the RTL of 0fdf649 (the status register and the engine's entries).

From the route runs on, WNS, TNS and hold are of the final stage on extracted wires (hold the
least over SS, TT and FF), area is the design area with macros and partitions, and the commit is
that of the flow; carrier-route-2 and top-route-2 are on the RTL freeze, b79e328.

Each run has its record in this folder: "First synthesis of the carrier partition",
"Sizing and the number of lanes", "Placement of the carrier partition", "Placement of the top",
"Mutation runs", "Reciprocal square root overflow", "First full pass", "Second full pass",
"Third full pass", "Unit wire values against extraction", "Path delay before and after routing",
"Release 1.0 from a clean checkout", "Fourth full pass", "Fifth full pass", "Release 1.1 from a
clean checkout", "Power at release 1.1", "Sixth full pass", "Seventh full pass", "Eighth full
pass" and "Ninth full pass". The top runs from top-route-16 to top-route-20 carry the soft buffer
of 3ceb068, top-route-21 that of 5ea5d09, and top-route-22 to top-route-24 that of 619086b.

carrier-release-1 and top-release-1 are one ``make signoff`` with ``--release`` on a fresh clone of
730b060, whose commit is that of the whole repository. They rebuilt the layouts of
carrier-route-4 and top-route-7 equal, so their figures are the same.

carrier-release-2 and top-release-2 are one ``make signoff`` with ``--release`` on a fresh clone of
3849b9e, whose commit is that of the whole repository. They rebuilt the layouts of
carrier-route-6 and top-route-11 equal, so their figures are the same.
