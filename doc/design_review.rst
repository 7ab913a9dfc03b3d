PUCCH receiver design review
============================

The plan was reviewed against the requirements alone before design work
began. Concrete cases were worked through it step by step: area and pin
counts against the floorplan, timing budgets across the levels and corners,
the clock and power plans, and the design's own hazards. Every fault that
could be shown with a failing case is listed below, with its severity, the
change that the plan received or the reason for none, and the test or run
that must show the fix. The PUCCH receiver plan and the PUCCH receiver
interface contain every change listed here. Later work that
changes the architecture is reviewed the same way and added to this table.

Rows R13 and R14 come from the review of the changes made while the trial
netlist was built: lanes that start per PRB, one lane, the partition's reset
registered at its pin, 20 and 12 scan chains, the square partition outline,
abandoning an unfinished slot, the start of the deadline count and the deeper
engine pipeline. R13 concerns the per-PRB start and the single lane, and R14
the deadline count. The estimate-store sharing that the per-PRB start brings
and the other five changes held up against the cases tried.

Rows R15 to R17 come from a second review of the plan against the standard
and the interface. Its cases on the meaning of the user index, on
``presetn`` during a table access that waits behind a list fetch, and on
records that arrive after their slot has streamed did not hold. The
interface already separated list position and user index, the bridge
already withheld the answer of a withdrawn request, and the soft buffer
already dropped records of a streamed slot. Runs ``table_rewrite``,
``reset_apb`` and ``deadline`` now carry those three cases.

Row R18 comes from the first routed run of the top. It is a timing fault
rather than a review case, but it changes the latency of the partitions'
status at the top, so it is reviewed and listed the same way.

Rows R19 to R23 come from the review of the plan's section Power, made
before the RTL changed: each SRAM macro clocked through a clock gate that its
chip enable opens. The cases on scan shift, reset and an unknown enable,
glitches on the gated clock, the macro's read path, the simulators' order of
a gated macro and a gated register on one edge, synthesis, equivalence, port
registers, IR drop and the saving's arithmetic held up. The gate's drive, its
place in the tree and what both do to hold and to the enable's setup did not.

The last column names the test or run that covers each finding. A row is
closed only when that run passes on the RTL and layout that are signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - change, or reason for none
     - covering test or run
   * - R1
     - A slot of 36 users kept in flops needs 36 x 256 bits of despread
       data, 48 x 256 bits of open data bins and three whitening matrices of
       1,152 bits, about 25,000 scan flops in all. At 0.3645 um2 each that
       is about 9,100 um2 against the 3,500 um2 planned for every cell of a
       partition, so the partition lands near 90% utilization instead of
       56%.
     - high
     - The transform builds one set of bins at a time by reading the grid
       pair again. Despread data goes to estimate-store words 432 to 467 and
       the whitening matrices to words 468 to 485. The lanes hold one matrix
       at a time. The first synthesis reports flops per unit against the
       plan.
     - Synthesis of ``pucch_carrier`` at the chosen ``LANES``, with flops
       and cells per unit. The workload run (``+test=workload``) matches the
       reference model bit for bit.
   * - R2
     - A carrier that is disabled, or that has no users in a slot, never
       finishes that slot. The top waits for all four carriers before it
       streams a parity, so every other carrier's records miss the
       80,000-cycle deadline, and the next slot of that parity overwrites
       the buffer before it is sent.
     - high
     - The user list begins with a count header, so an empty list is one
       beat. A disabled carrier, or one whose list is empty, counts as
       finished at its fetch. At the deadline the top streams what has
       arrived and flags the missing carriers in status and on ``irq``.
     - Bench run ``+test=idle_carriers``: carrier 3 disabled and carrier 1
       empty in one slot of four, every record checked, each slot within
       80,000 cycles. Bench run ``+test=deadline``: one carrier's last
       element withheld, the slot streamed at the deadline with that
       carrier's missed bit, and the next slot matches the model.
   * - R3
     - ``rst_n`` is held low for 200 cycles during an APB write. The
       ``pclk`` side cannot see the ``clk`` reset, so ``pready`` stays low
       for the whole reset, or for ever with ``clk`` stopped. After the
       reset the ``clk`` side performs the stale request and answers with
       ``pslverr`` 0. ``irq`` is driven from ``clk``-domain status through
       a crossing that is not listed.
     - high
     - The ``pclk`` side synchronizes the raw ``rst_n`` and ends new and
       pending accesses with ``pslverr`` 1 while it is set. The ``clk`` side
       takes a request only after it has seen the request low since its own
       reset. ``irq`` comes from ``pclk`` flops fed by synchronized status.
       The list of crossings names all of these.
     - Bench run ``+test=reset_clk``: ``rst_n`` alone asserted during a
       write, a second access during the reset and a third in the first
       cycle after it ends, with the expected ``pslverr`` and the table
       unchanged. The sign-off crossing check finds no unlisted crossing.
   * - R4
     - Format 1 resources move between the two slots of a subframe, so
       software must rewrite up to 144 table entries between slots, and a
       partition that fetches 20,000 cycles late reads a half-rewritten
       list. With 48 valid entries, users 42 to 47 run past the 512 words
       of the estimate store and silently overwrite users 0 to 5.
     - medium
     - Each table entry holds the PRB, shift and cover for both slots. Each
       carrier has a list-fetched status bit and interrupt, and software
       rewrites a carrier's entries only after it. A carrier with more than
       36 valid entries is processed for its first 36 and flagged.
     - Bench run ``+test=table_rewrite``: the table rewritten on each
       list-fetched interrupt with one carrier 20,000 cycles late, a burst
       of APB writes that spans a fetch, and carriers with 37 and 48 valid
       entries, in which the first 36 match the model and overflow is
       flagged.
   * - R5
     - Slot n+1 can end 252 cycles after slot n. The ingest's sequence
       generator then moves on while slot n is still being despread, and
       slot n+2 can overwrite the pair that the transform still reads. A
       reset released at symbol 3 makes a partial slot look whole, and
       elements offered while the reset passes its synchronizer are lost
       with no rule saying so.
     - medium
     - Ingest removes the base sequence as it writes and latches each
       slot's cell-specific shifts with its pair, holds ``grid_ready`` low
       while the target pair is still unprocessed, and after a reset starts
       at a slot's first element and reports the partial slot as skipped.
       The PUCCH receiver interface states the reset entry latency.
     - Bench run ``+test=back_to_back``: three slots back to back at full
       rate with group hopping on, all matching the model, then a reset in
       mid-slot with the stream resumed at symbol 3 (no records for that
       slot, skipped reported, the next slot matches). Four-state
       simulation with no unknown control output after reset.
   * - R6
     - With a 40 um band, the top's SRAMs, 42 um tall when upright, cut
       into the partitions. Rotated, they depend on pin access and macro
       grids that nothing has shown to work.
     - high
     - The band is 50 um, with the three top macros upright and 2 um halos,
       which makes the die 10 um higher. Wires cross the macros on M5 to
       M7.
     - Floorplan check in CI (macro legality, orientation, overlaps).
       Global route of the top with no overflow in the band.
   * - R7
     - The ready and soft-symbol outputs were budgeted as if the clock's
       insertion delay came out of the port budget, and the partition
       budgets did not say how they follow from the die's.
     - medium
     - Port budgets count from the mean clock arrival at the level's
       registers, so insertion delay cancels. Registers on port paths sit
       within 30 ps of that mean. A partition's budget is the die budget
       plus the top's wiring plus the offset of the top's clock at the
       partition pin. Input hold buffers are counted in the cell budget.
     - Post-clock-tree timing with propagated clocks, at both levels, of
       ``grid*_ready`` and ``soft_*`` at the slow corner and of
       ``grid*_data`` hold at the fast corner. The sign-off constraint and
       clock checks.
   * - R8
     - A logic budget of 760 ps left 69 ps of the period for
       clock-to-output and setup, once the 30 ps uncertainty and the 5%
       derate were taken off. An SDFH flop needs 100 to 150 ps for the two
       at the slow corner, so stages filled to the plan would place at -50
       to -85 ps.
     - medium
     - The logic budget is about 690 ps a stage, derived in the plan from
       the kit's slow-corner flop figures.
     - Placed slow-corner timing of the trial netlist against the -45 ps
       placement target.
   * - R9
     - The 64-bit record held no user index, so a record that leaves the
       lanes out of list order is written at the wrong soft-buffer address.
     - low
     - The record carries the carrier, the user index and the slot, and the
       top writes each record by its index.
     - Bench run ``+test=workload``, with PRBs interleaved in the list. The
       testbench checks each east-edge record against its user.
   * - R10
     - The kit's don't-use list holds SDF* and ICG*, which was read as a
       ban on scan flops and clock gates.
     - none
     - No change to the design. Don't-use only keeps synthesis and repair
       from choosing a cell. The scan step swaps flops to SDFH by name,
       ``clock_gate`` instantiates the ICG by name, and the generated list
       still only removes or tightens. Hold repair takes the RVT BUFx2 to
       BUFx4, which the list leaves free, and frees no barred cell. The
       plan now says so.
     - Scan shift simulation through every chain. The settings check in CI
       shows that the don't-use list holds SDF* and ICG*.
   * - R11
     - The top's IR analysis was thought to see only the top's own 14 mW,
       and not the partitions' current.
     - none
     - No change. Sign-off draws each hardened partition's power from the
       partition's own run, at one node in the partition's centre, so the
       top's drop includes the partitions' current. The plan now says so.
     - The top's IR report lists each partition's power, and the
       partition's worst drop plus the top's is at most 3%.
   * - R12
     - A PRB whose 36 reference bins all carry users has no unused
       reference bin, and a covariance built from few bins is singular, so a
       pivot of zero reaches the reciprocal square root.
     - medium
     - Such a PRB is flagged and gets the identity scaled to its bins' mean
       power. A pivot at or below zero is clamped and flagged, so the engine
       always answers.
     - Bench run ``+test=full_prb``: a PRB with every reference bin used
       and a rank-one covariance, each answered and matching the model,
       with the flagged and clamped status as the model gives and the
       round-trip register at most 280.
   * - R13
     - With one lane, two slots of 36 users come back to back and every
       user of both slots sits in PRB 2 of 3. The lanes cannot start before
       the transform has finished PRB 2, and the next slot's transform
       waits for every lane read of the first, so the second slot ends
       85,945 cycles after its last element at window 2 in the partition
       testbench alone, past the 80,000-cycle deadline. Starting the lanes
       per PRB helps only when the early PRBs hold users.
     - high
     - ``LANES`` is 2, the fewest lanes that meet the deadline for every
       placement of users in the list. The same slots then end 32,320 and
       64,344 cycles after their last elements in the partition testbench.
     - Bench run ``+test=workload``: slots 6 and 7 back to back with all 36
       users of every carrier in the last PRB, every record checked,
       ``FIGURE slot_cycles 64996`` of the 80,000 allowed.
   * - R14
     - Carrier 1 ends slot 6 70,000 cycles after carrier 0. The deadline
       count started at carrier 0's slot end, so the parity streamed about
       79,800 cycles later without carrier 1, and its 36 records, ready long
       before 80,000 cycles after the slot's last symbol, were dropped.
       With a skew above 79,952 cycles the late slot end opened the parity
       again and the slot was streamed twice.
     - medium
     - The count restarts at each enabled carrier's slot end, so it runs
       from the slot's last symbol seen. A slot end of a slot that its
       parity is streaming, is about to stream or streamed last opens
       nothing, until DEADLINE + 1 cycles after that stream ends. That
       carrier's records are taken and dropped, and only its
       deadline-missed bit is set. After that time the same slot number
       opens the parity as a new slot.
     - Bench run ``+test=deadline`` with a programmed deadline of 10,000
       cycles: one carrier fed 8,000 cycles late is streamed with its slot
       and nothing missed, one fed 13,000 cycles late is left out with only
       its missed bit set and no second stream. The soft buffer's unit
       testbench checks the restart and the late slot end cycle by cycle,
       and fails on the previous RTL.
   * - R15
     - A user at delta-shift 2 with shift 2 and cover 0 has resource index
       n' = 1, so 3GPP TS 36.211, section 5.4.1, sends its data symbols
       times S(ns) = j and its reference symbols without it. The lanes then
       combine j h with h, a format 1a decision sees only noise and a
       format 1b decision is wrong. At delta-shift 1 the same shift and
       cover are n' = 2, so the entry could not tell the cases apart, and
       a reference model without the rotation agreed with the RTL.
     - high
     - Table word bits 19 and 20 hold n'(ns) mod 2 of the even and the odd
       slot, and the list beat carries them in bits 26:25. The transform
       writes a rotated user's despread data times -j. The case generator
       builds every user from its PUCCH resource n_pucch with the standard's
       n'(ns), cover, shift and S(ns), and sends the standard's d(0).
     - The case generator decides every format 1a and 1b bit of clean
       windows back from the model's records and fails on a single wrong
       bit (237 wrong when the model leaves S(ns) out). Every bench run
       matches the model bit for bit, and run ``reset_apb`` holds resource
       1 at delta-shift 2.
   * - R16
     - Software rewrote a carrier's entries for subframe 4 on the
       list-fetched interrupt of slot 6. Slot 7 was then demodulated about
       553,000 cycles later with the new shifts, covers and PRBs, and its
       covariance took occupied bins as unused, with nothing flagged.
     - high
     - The list-fetched bit is set when the odd slot of a subframe has
       fetched its list, or together with the skipped bit when the odd slot
       is dropped after the even slot's fetch. Entries must stay unchanged
       from the even slot's fetch until then.
     - Bench runs ``table_rewrite`` and ``idle_carriers``: the table is
       rewritten on the odd slot's interrupt, a bit that comes before the
       odd slot has ended fails the run, and the odd slot must match the
       table of its subframe.
   * - R17
     - ``rst_n`` pulsed low for 5 ns between two ``pclk`` edges while a
       register read was pending. The ``pclk`` side never saw the reset, and
       the ``clk`` side's request synchronizer, cleared by the reset, read
       low in the first cycle after it and armed the bridge. The stale read
       was then performed and answered with ``pslverr`` 0, against the rule
       for a request found high after a reset. With that rule working and
       no error answer, the access would never end.
     - medium
     - The request synchronizer is kept out of the ``clk`` reset, so the
       ``clk`` side finds the request high and answers it with an error
       acknowledge without performing it. ``rst_n`` needs no minimum width.
     - Bench run ``reset_clk`` ends with the 5 ns pulse during a read, which
       must end with ``pslverr`` 1 and data 0, after which the carrier
       registers read their reset value. The previous RTL answers
       ``pslverr`` 0.
   * - R18
     - The partitions' status outputs fed the soft buffer's slot comparison
       directly. From ``u_carrier0``, about 300 um away, ``stat_slot``
       passed about 25 cells of that comparison to ``pending_done``, and the
       routed top missed setup by 7.7 ps on 8 endpoints at the slow corner
       (run top-route-2). The port budget had assumed a status path with no
       logic at the top.
     - medium
     - The top registers every status output of every partition once, in
       one stage, before the soft buffer and the registers read it, so the
       status pulses keep their order. Records are not delayed, but they
       follow their slot end by the list fetch and the transform, and come
       before their done pulse. The deadline bound grows by one cycle, to
       79,952 cycles from the last slot end at the partition's port.
     - Routed top with no failing setup path from a partition's status
       port at the slow corner. Every bench run matches the model, and the
       workload run prints ``FIGURE slot_cycles 64989``, one cycle more than
       before. The soft buffer's unit testbench passes unchanged.

   * - R19
     - ``clock_gate`` instantiates the kit's ICGx1. Driving a macro's 25 fF
       clock pin with 5 fF of wire, it gives 165 to 197 ps of slew at TT and
       267 to 320 ps at SS, against the plan's 60 ps for a clock pin and past
       the end of the macro's clock slew table (227 ps), with 181 to 213 ps
       of delay at SS. Nothing in the flow repairs it, since ICG cells are
       barred from repair, and the sign-off command's clock slew item counts
       flop pins only.
     - high
     - The scan swap stage gives each gate whose output clocks an SRAM the
       kit's ICGx8DC (27 ps of slew at TT, 49 ps of delay at SS), and fails
       unless every macro has one. The RTL keeps ICGx1, whose model the
       testbench holds. The clock-tree check reports the slew at every SRAM
       clock pin against 60 ps.
     - ``make clock-tree-pucch_carrier`` and ``make clock-tree-pucch_rx``
       with the SRAM slew target met, the sign-off command's slew items,
       and ``make equiv-final-carrier`` on the swapped gates.
   * - R20
     - The plan said the insertion and skew targets count registers, not
       macros, and put each gate under the tree's leaves. The clock-tree
       check judges flops and SRAMs together, so a macro clocked one gate
       delay after a leaf (308.5 ps mean at SS) arrives at 357 ps even
       behind ICGx8DC, over the 340 ps insertion and the 40 ps skew.
     - high
     - The gate's clock pin must arrive one gate delay ahead of the flops'
       mean, so that the macro lands among the flops at every corner. The
       plan now says so, and the clock-tree stage is judged by the SRAM row
       of the clock-tree check before routing.
     - ``make clock-tree-pucch_carrier`` (insertion at most 340 ps and skew
       at most 40 ps over flops and SRAMs) on the routed partition, and the
       top's own and flat views.
   * - R21
     - With the macro's clock one gate delay late at FF and the macro's
       50 ps of hold, the 1,104 SRAM inputs of a partition (worst hold slack
       +8.1 ps on ``wd_in``) fall short: about 2,800 to 3,700 more hold
       buffers behind ICGx1, 520 behind ICGx5, 140 behind ICGx8DC, against a
       target of 1,611 in all.
     - high
     - Balanced as in R20, and with the strong gate of R19, the macro keeps
       its clock arrival, and the SRAM input class of the hold buffer count
       is read at the clock-tree stage.
     - ``make hold-buffers-pucch_carrier`` with the SRAM input class, the
       hold buffer target in ``make targets``, and the sign-off command's
       hold at FF.
   * - R22
     - The plan claimed well over 100 ps for the chip enable's setup. The
       estimate store's enable is combinational and has 228.1 ps at the
       macro's ``ce_in`` at SS (sign-off of carrier-route-6). A balanced
       gate is clocked one gate delay earlier and needs 68.6 ps of enable
       setup, so behind ICGx1 only about 14 ps would be left.
     - medium
     - With ICGx8DC about 228 - 49 - 19 = 160 ps is left. The plan gives this
       arithmetic and its source.
     - The sign-off command's setup at SS in ``func``, with the worst slack
       at the gates' ``ENA`` pins read in the pass's record.
   * - R23
     - The plan gave the power target without its source, named no reason
       for changing the frozen RTL, cited a record that had not landed, and
       said that ``rd_out`` holds between reads, which the kit's own macro
       model does not do (it drives X on an idle edge).
     - low
     - The target is the release's own (15% below release 1.1's 264.4 mW).
       The RTL freeze section names the record "Power at release 1.1" and
       this review as the reason. The sentence on ``rd_out`` now says that
       the wrapper loads its read data only in the cycle after a read, so
       nothing reads ``rd_out`` between reads.
     - The bench, gate-level and mutation checks of the sign-off runs of
       release 1.2 at both levels, and ``signoff lock``.

Closing runs
------------

Each row is closed by the runs below, on the RTL and layout of release 1.0: the clean-checkout
runs carrier-release-1 and top-release-1 (``make signoff`` at commit 730b060, listed in the table
of runs), whose sign-off runs hold the testbench runs named in the table above, and the
continuous-integration run of commit 0ce925b, whose RTL, testbenches and cases release 1.0 holds
unchanged. A row that the runs do not close says so. Rows R19 to R23 are closed on the RTL of
release 1.2 and the layouts of the eighth full pass, carrier-route-15 and top-route-21, by their
sign-off runs with ``--record`` (both SIGNOFF PASS) and the project's own checks on them.
carrier-route-15 is the same layout as the seventh pass's carrier-route-14, whose partition
figures the rows quote; the clean-checkout run of release 1.2 has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - id
     - closed by
     - state
   * - R1
     - Synthesis of ``pucch_carrier`` in carrier-release-1 (flops and cells per unit in the
       synthesis folder's ``units.txt``) and the bench check of top-release-1, whose ``workload``
       run matches the model bit for bit.
     - closed
   * - R2
     - The bench check of top-release-1: runs ``idle_carriers`` and ``deadline``.
     - closed
   * - R3
     - The bench check of top-release-1 (run ``reset_clk``) and its crossings check.
     - closed
   * - R4
     - The bench check of top-release-1: run ``table_rewrite``.
     - closed
   * - R5
     - The bench check of top-release-1 (run ``back_to_back``) and the four-state reset checks
       ``reset-x-rtl``, ``reset-x-pucch_carrier`` and ``reset-x-pucch_rx`` of the same
       ``make signoff``.
     - closed
   * - R6
     - The macros check of top-release-1 and the top's floorplan check (``make
       check-floorplan-pucch_rx``), run on top-release-1's placement after the release: every
       macro inside the core and inside the band with its halo, upright, with no overlap. That
       closes the first half. The floorplan check first failed there on the pin sides of the
       clocks and the top's own scan ports, from a pin table older than their move to the band's
       ends; with the table mended it passes. The second half is not met: the first pass of the
       top's global route in top-release-1 leaves three gcell edges one track over capacity at or
       in the band, and the repair's incremental route ends with one edge over. Detailed routing
       finished with no violation, and the routing and DRC checks of top-release-1 pass. In
       release 1.1 (run top-release-2, the layout of top-route-11, record "Fifth full pass") the
       top's global route ends with no gcell edge over its tracks, in the band or elsewhere; 26
       edges use the share of tracks that the layer adjustments keep for pin access.
     - closed in release 1.1: no gcell edge over its tracks
   * - R7
     - The timing and constraint checks of carrier-release-1 and top-release-1 with propagated
       clocks, both modes at every corner, and the ``clock-tree-pucch_carrier`` and
       ``clock-tree-pucch_rx`` checks of the same ``make signoff``, which hold the registers on
       port paths within 30 ps of the level's mean arrival.
     - closed
   * - R8
     - Run carrier-place-4 (placement at SS, -18.2 ps against the -45 ps target) and the setup
       slack of carrier-release-1 at sign-off.
     - closed
   * - R9
     - The bench check of top-release-1: run ``workload`` with PRBs interleaved in the list.
     - closed
   * - R10
     - The ``scan-shift-pucch_carrier`` and ``scan-shift-pucch_rx`` checks of the clean-checkout
       ``make signoff``, which shift through every chain of the routed netlists built on SDFH
       flops and ICG clock gates. The settings check that the row names was not written: the
       don't-use list is set in the technology set-up (``flow/tech``) and printed in each
       synthesis command line, and no check reads it.
     - closed by the scan check; the settings check does not exist
   * - R11
     - The IR check of top-release-1, which lists each partition's power, and ``ir-sum`` of the
       same ``make signoff``.
     - closed
   * - R12
     - The bench check of top-release-1: run ``full_prb``.
     - closed
   * - R13
     - The bench check of top-release-1: run ``workload``, with its ``FIGURE slot_cycles``.
     - closed
   * - R14
     - The bench check of top-release-1 (run ``deadline``) and the soft buffer's unit testbench
       in the continuous-integration run of commit 0ce925b.
     - closed
   * - R15
     - ``make cases-check`` in the continuous-integration run of commit 0ce925b, which regenerates
       the cases and decides their bits back, and the bench check of top-release-1 (every run,
       ``reset_apb`` among them).
     - closed
   * - R16
     - The bench check of top-release-1: runs ``table_rewrite`` and ``idle_carriers``.
     - closed
   * - R17
     - The bench check of top-release-1: run ``reset_clk``.
     - closed
   * - R18
     - The timing check of top-release-1 at SS, with no failing path from a partition's status
       port, the bench check of the same run (``workload``) and the soft buffer's unit testbench in
       the continuous-integration run of commit 0ce925b.
     - closed
   * - R19
     - Runs carrier-route-15 and top-route-21 of the eighth pass (record "Eighth full pass"):
       every SRAM's gate is ICGx8DC after the scan swap, the slowest SRAM clock slew is 25.1 ps in
       the partition and 28.2 ps at the top against 60 ps (``make clock-tree-pucch_carrier`` and
       ``make clock-tree-pucch_rx``), the electrical checks of both levels' sign-off runs pass,
       and ``make equiv-final-carrier`` proves the partition's final netlist equal to its RTL.
     - closed; the release run of 1.2 has not been made
   * - R20
     - ``make clock-tree-pucch_carrier`` on carrier-route-15: flops 304.4 to 330.4 ps and SRAMs
       303.8 to 327.5 ps at SS, insertion 330.4 ps and skew 26.6 ps over both; the top's own and
       flat trees on top-route-21 (SRAMs 496.5 to 525.1 ps, flops 499.8 to 534.5 ps flat).
     - closed; the release run of 1.2 has not been made
   * - R21
     - ``make hold-buffers-pucch_carrier`` on carrier-route-14: 114 buffers on SRAM inputs (346 on
       carrier-route-6) and 1,546 in all against the target of 1,611, with the kit's don't-use
       list kept, and hold met at FF in the partition's sign-off run (+5.2 ps). The fix's reading
       at the clock-tree stage does not hold: the SRAM inputs gain their buffers after it, where
       the macros' extracted clock arrives about 12 ps after their input registers' at FF, and
       their count ranged from 114 to 575 over the trials of the seventh pass.
     - closed by the target and the sign-off run; the release run of 1.2 has not been made
   * - R22
     - The partition's sign-off runs on carrier-route-8 and carrier-route-14 pass setup at SS in
       ``func``; at the gates' ``ENA`` pins the estimate store's enables kept 96.5 ps and the
       ingest's 177.8 ps on carrier-route-8 (record "Sixth full pass"), less than the 160 ps that
       the arithmetic gave for the store. The pins were not read again on carrier-route-14.
     - closed; the release run of 1.2 has not been made
   * - R23
     - The bench, gate-level and mutation checks of the sign-off runs of carrier-route-15 and
       top-route-21, and ``signoff lock``.
     - closed; the release run of 1.2 has not been made
