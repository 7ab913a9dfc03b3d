Reciprocal square root overflow
===============================

The crowded-PRB run of the top-level testbench (windows 3, 1, 3, 1 and a PRB of 30 users) gave wrong
records for the three users of carrier 3's PRB 1 in slot 2::

    slot 2 record 122: got 042de0d10312fd02, expected 042de0d3031ffcf8

The 16 covariance beats at the partition's port equalled the model's, and the whitening beats that came
back did not: row 2 and column 2 of the whitening matrix came back as zeros.

Cause
-----

For the pivots 32768, 8192, 2048, 512 and 128, which normalize to a mantissa of exactly 2^15, the
Newton step gives y1 = 2^17, one above the 18-bit range, and the model saturates it to 2^17 - 1. The
RTL formed ``y0 * 2^25 + 2^24 + y0 * t`` in a 43-bit signed sum, whose top value is exactly 2^42, so
the sum wrapped negative and the saturation test never fired. The third pivot of that covariance,
after two columns of updates, was exactly 8192.

Fix and checks
--------------

The sum is now 44 bits and y1 is compared at 19 bits. No stage, latency or other arithmetic changed
(engine latency 254 cycles, round trip 257). The engine testbench now sweeps 3,127 chosen pivots through
the reciprocal square root alone and runs 300 matrices, among them matrices whose pivots land on the
five edge values. Against the old RTL it reports 516 errors; against the fixed one none. A sweep of all
262,144 pivot codes against the model, run outside the repository, found the same five values before
the fix and none after.

==========================  ==================  ==================
figure                      before              after
==========================  ==================  ==================
crowded-PRB run             fails               passes
top synthesis (cells)       31,534              31,632
synthesis timing estimate   met, +4 ps          met, +3 ps
==========================  ==================  ==================

Random matrices almost never reach these five pivots, which is why the first engine cases missed it.
