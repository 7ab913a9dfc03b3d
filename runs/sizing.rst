Sizing and the number of lanes
==============================

``LANES`` is set to 2. The sizing rule brings four partitions and the top nearest 126,000 placed cells,
and every partition already holds about twice its planned cells at one lane, so the rule alone would
give one lane. One lane was chosen first and made to meet the 80,000-cycle deadline with the users
spread over the PRBs, by starting the lanes on each PRB as soon as its whitening matrix was stored.
A review of that change then showed a legal list that one lane cannot clear in time (finding R13 of
the design review): two back-to-back slots of 36 users with every user in the last PRB. The deadline
is a requirement and the sizing rule is not, so ``LANES`` is the fewest lanes that meet the deadline
for every placement of users in the list.

Lanes against the deadline
--------------------------

Cycles from a slot's last element to its last record in the partition testbench, 36 users in 3 PRBs:

=====  =======================  =================  ============================
lanes  users spread, one slot   all in PRB 2,      all in PRB 2, second of two
                                one slot           back-to-back slots
=====  =======================  =================  ============================
1      29,703                   43,118             85,945 (misses)
2      24,937                   32,320             64,344
=====  =======================  =================  ============================

The spread figures are from the partition testbench at commit 4ae6a04, the PRB 2 figures from the same
testbench with the users moved, at window 2, on the RTL of commit 7715d16 with ``LANES`` set to each
value. At the top, the workload
run (four carriers, two slots back to back, users spread) gives ``FIGURE slot_cycles 57747`` at one
lane (commit d5ff92e) and ``FIGURE slot_cycles 47066`` at two (commit 0b767c1). Once the workload
run was changed to put every user in the last PRB (commit c18762d), it gave ``FIGURE slot_cycles
64996`` at two lanes.

Cells and flops by unit
-----------------------

From the report-only synthesis that keeps each module (``make units-carrier`` and ``make units-top``)
at commit 0b767c1, two lanes. Cells include each unit's own registers; clock gates and SRAM wrappers
are counted in the units that hold them.

=======================  ========  ========  ==============================
partition unit           cells     flops     plan (cells, flops)
=======================  ========  ========  ==============================
covariance accumulator   13,427    3,788     5,000, about 2,000
lanes and lane control   21,456    6,087     7,500, about 1,150
transform                15,104    5,923     8,000, one set of bins (3,456)
ingest and grid store    7,600     1,326     2,500
store, link, control     2,983     1,381     4,000
between units            1,172     1
partition total          61,742    18,506    27,000
=======================  ========  ========  ==============================

The top holds 31,999 cells and 5,749 flops of its own, against 18,000 planned: the Cholesky engine
with its two multiply-subtract lanes and reciprocal square root is 22,358 cells (plan 10,000) and the
soft buffer 6,167 (plan 2,000).

The flops are where the plan goes wrong. Every register is a QN flop with an inverter behind it,
because the kit's only Q-output flop has no scan twin, so each register bit costs two cells before any
logic. The bin set (3,456 flops) is as planned and the covariance unit (3,788) holds its accumulators
and their scaling, but about 10,000 further flops are port registers (a 256-bit element is registered
twice in the ingest), control, the second lane's operands and the pipelining that 904.2 ps needs (three
stages a multiply, registered operand slices), which the plan did not count.

At one lane (commit d5ff92e) the partition held 51,526 cells and 16,310 flops.

Result
------

===========================  ==============  ===============================
figure                       plan            measured (run)
===========================  ==============  ===============================
partition cells, synthesis   27,000          61,742 (carrier-place-4)
partition cells, placed                      72,870 (carrier-place-4)
top cells, placed            18,000          48,913 (top-place-4)
all placed cells             about 126,000   about 340,400
===========================  ==============  ===============================

The total is open against the specification's estimate and stands in the pending list. The partition's
synthesized cells stay within the sign-off size bar (1.5 times the 54,000-cell ceiling, 81,000).
