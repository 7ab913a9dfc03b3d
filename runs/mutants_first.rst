First mutation run
==================

mutants-1 ran the sign-off mutation check on both levels at commit d5ff92e, once every bench run
passed.

A race in the flattened accumulator
-----------------------------------

Before any mutant was drawn, the check's own reference run failed: with no mutant on, the workload run
gave wrong records for the RTL as the mutation front end reads it::

    slot 6 record 1: got 04601fff7fff7fff, expected 046012f50ae10a8b

The cause was found by replacing one module at a time with the front end's flattened version in the
compiled-simulator build of the testbench. Only ``covariance_accum`` failed, and in its unit testbench
the PRB exponent came out as 0 where 28 was expected, although the value presented to the register
(``leading_one``) was the same in both builds. The same flattened module passes the unit testbench in
the four-state simulator. The accumulator's gated registers load from one another on the same edge,
and the compiled simulator evaluates two of the derived clocks in the wrong order once the module is
flat, so one register misses its load.

The accumulator is therefore simulated as written during the mutation check (``[[mutants.keep]]`` in
both configurations), so no mutant is drawn inside it. Note that the netlist simulation of the sign-off
run uses the same compiled simulator on a flat netlist, where the same race can appear; it has not
been run yet.

Result
------

==================  ===================  ==============  =========
level               all modules          control logic   bars
==================  ===================  ==============  =========
``pucch_carrier``   24 of 30 (80%)       20 of 20        85%, 70%
``pucch_rx``        25 of 30 (83.3%)     16 of 20        85%, 70%
==================  ===================  ==============  =========

Each run took about 4 minutes. The survivors are listed in the pending list and are answered by better
tests in the testbench, never by changes to the design.
