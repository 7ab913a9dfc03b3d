Placement of the top
====================

The top is placed with the partition's abstract (its LEF and a slow-corner timing view written from
the placed partition) four times: P0 and P1 in the north row in R0, P2 and P3 in the south row
mirrored about the x axis, a 50 um band between the rows and a channel of under 10 um between the
columns.

top-place-1 (commit 941648f)
----------------------------

Detailed placement stopped when timing repair had put 29.6% of the top's cells on SLVT, with the worst
path still at -167.8 ps. Before repair the failing endpoints were (slack in ps)::

    scan_out[86]                     from u_cholesky_engine.u_rsqrt.y0_6         -670.7
    u_rsqrt.r11                      from u_rsqrt.exponent10                     -378.0
    soft_data[29]                    from u_soft_buffer.soft_data                -333.0
    u_carrier2/rst_n                 from u_reset_sync.carrier_rst_n[2]          -304.8
    u_carrier3/scan_in[13]           from scan_in[73]                            -294.3
    g_lane[1].u_msub.q_re            from g_lane[1].u_msub.rr_low                -163.6
    u_soft_buffer.pending_done[1]    from u_soft_buffer.stream_parity            -143.2

Four causes, four fixes:

- The engine's reciprocal square root and multiply-subtract lanes held too much logic a stage. The lanes
  went from three stages to four plus a result register, and the square, residual and correction
  multiplies of the reciprocal square root were split into 6-bit pieces. The engine's latency grew
  from 224 to 254 cycles and the whitening round trip from 227 to 257 (limit 280).
- The soft buffer's stream selection decided the parity and searched the addresses in one cycle, and
  the east-edge outputs had a gate after their flops. Both parities are now searched at once, and the
  outputs are stored inverted so that each flop's own output drives its port.
- The partition's reset pin fed its whole reset tree. The partition now registers ``rst_n`` at its pin
  like every other port, so ``grid*_ready`` falls at the fifth ``clk`` edge after ``rst_n`` falls
  instead of the fourth.
- The scan ports reach the north edge across the partitions. The top's chains now start and end at the
  north edge, and the partition's scan budgets are 650 ps in and 700 ps out, so its chains begin and
  end at flops next to their pins.

top-place-2 (commit 2cf1e23)
----------------------------

With the partition fixes but the old engine, repair reached -21.8 ps but put 31.0% of the cells on
SLVT, so the stage stopped at the 28% limit.

top-place-3 (commit d5ff92e)
----------------------------

====================  =====================
figure                value
====================  =====================
synthesized cells     31,687 (5,747 flops)
placed cells          47,974
die                   406.89 x 447.39 um
channel, band         9.99 um, 49.95 um
worst slack           -31.7 ps (target -45)
total negative slack  -145.6 ps
SLVT share            15.8% (limit 28%)
====================  =====================

The worst paths after repair::

    scan_out[60]                  from u_carrier3/clk                 -31.7
    g_lane[1].u_msub.rr_low[23]   from operand_b_re[1][1]              -9.9
    u_rsqrt.residual_mid7[21]     from u_rsqrt.normal6[8]              -4.2

The scan output of the south-east partition crosses the north-east partition on M7 without a buffer,
because no cell can stand inside a partition.

Not checked at this stage: hold, the clock tree (the top's tree must match the latency that the
partition's views give), routing congestion over the partitions and in the centre channel.

top-place-4 (commit 0b767c1, two lanes)
---------------------------------------

The top of the trial netlist, on the two-lane partition's views, with the widened reciprocal square
root and the soft buffer's new deadline rule.

====================  =====================
figure                value
====================  =====================
synthesized cells     31,999 (5,749 flops)
placed cells          48,913
die                   422.01 x 462.51 um
channel, band         9.99 um, 49.95 um
top's own chains      11 of 514 or 515 flops on clk, 1 of 93 on pclk
worst slack           -30.9 ps (target -45)
total negative slack  -131.2 ps
SLVT share            17.7% (limit 28%)
====================  =====================

The worst endpoint is the same scan output of the south-east partition::

    scan_out[60]    from u_carrier3/clk    -30.9

The picture of this placement is in the README.
