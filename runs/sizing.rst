Sizing and the number of lanes
==============================

``LANES`` is set to 1. The rule is to bring four partitions and the top nearest 126,000 placed cells,
and every partition at one lane already holds about twice the planned cells, so the smallest setting
is the nearest. One lane then had to meet the 80,000-cycle deadline on its own, which it did once the
lanes started on each PRB as soon as its whitening matrix was stored.

Cells and flops by unit
-----------------------

From the report-only synthesis that keeps each module (``make units-carrier`` and ``make units-top``)
at commit d5ff92e, one lane. Cells include each unit's own registers; clock gates and SRAM wrappers
are counted in the units that hold them.

=======================  ========  ========  ==============================
partition unit           cells     flops     plan (cells, flops)
=======================  ========  ========  ==============================
covariance accumulator   13,394    3,788     5,000, about 2,000
lane and lane control    12,030    3,891     7,500 at two lanes, about 1,150
transform                14,974    5,923     8,000, one set of bins (3,456)
ingest and grid store    7,097     1,326     2,500
store, link, control     2,971     1,381     4,000
between units            1,060     1
partition total          51,526    16,310    27,000
=======================  ========  ========  ==============================

The top holds 31,687 cells and 5,747 flops of its own, against 18,000 planned: the Cholesky engine
with its two multiply-subtract lanes and reciprocal square root is 21,974 cells (plan 10,000) and the
soft buffer 6,204 (plan 2,000).

The flops are where the plan goes wrong. Every register is a QN flop with an inverter behind it,
because the kit's only Q-output flop has no scan twin, so each register bit costs two cells before any
logic. The bin set (3,456 flops) is as planned and the covariance unit (3,788) holds its accumulators
and their scaling, but about 7,900 further flops are port registers (a 256-bit element is registered
twice in the ingest), control and the pipelining that 904.2 ps needs (three stages a multiply,
registered operand slices), which the plan did not count.

Lanes against the deadline
--------------------------

Cycles from a slot's last element to its last record, 36 users in 3 PRBs, partition testbench:

=====  ======================  ======================
lanes  lanes after transform   lanes per PRB
=====  ======================  ======================
1      45,044                  29,703
2      33,353                  24,937
3      28,539                  23,139
4      27,170                  22,535
=====  ======================  ======================

With two slots back to back on every carrier, the top-level workload run gives
``FIGURE slot_cycles 57747`` at one lane (commit d5ff92e), against the limit of 80,000.

Result
------

=========================  ==============  ===============================
figure                     plan            measured (run)
=========================  ==============  ===============================
partition cells, synthesis 27,000          51,526 (carrier-place-3)
partition cells, placed                    61,821 (carrier-place-3)
top cells, placed          18,000          47,974 (top-place-3)
all placed cells           about 126,000   about 295,000
=========================  ==============  ===============================

The total is open against the specification's estimate and stands in the pending list. The partition's
synthesized cells stay within the sign-off size bar (1.5 times the 54,000-cell ceiling).
