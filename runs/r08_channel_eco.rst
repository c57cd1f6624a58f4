=====================================
r08: partition with the ECO stage
=====================================

The whole sign-off run on r06 left two open items, both on the routed
database: hold -2.3 ps at FF on two scan inputs, and 8 pins over the 320 ps
slew limit at SS on extracted parasitics. The flow now has an ECO stage
(``flow/channel/eco.tcl``, ``make eco-channel``) between detailed routing and
the final database. It extracts the routed database, times each mode in an
openroad session of its own at both corners, plans delay cells for the hold
endpoints under 5 ps, repairs slew on the slow corner's extracted parasitics,
legalizes only the new and resized cells, drops their nets' wires, routes
incrementally in a fresh session, and times every mode again. It stops on a
hold miss or a new setup miss after routing.

The partition was finished from the r06 routed database by the flow of
commit c90be16 on the RTL of commit 924a25b. The stages before routing are
those of r06.

ECO
===

From ``build/dqrx_channel/reports/5_eco.rpt``:

==========  =====  =============  ============  ============  ===========
Mode        Corner Setup before   Setup after   Hold before   Hold after
==========  =====  =============  ============  ============  ===========
high_rate   slow   17.32 ps       17.32 ps      13.12 ps      14.73 ps
high_rate   fast   219.93 ps      219.94 ps     -2.32 ps      5.00 ps
scan_shift  fast   329.86 ps      329.86 ps     -2.32 ps      5.00 ps
==========  =====  =============  ============  ============  ===========

Hold: 18 endpoints under 5 ps before, 18 delay cells (BUFx2), 0 after. Slew:
8 pins over the limit before, 8 cells added or resized by repair, 0 after.
The router left no violation. The final database has 72,063 standard cells
(9,487.3 um2).

Sign-off
========

One whole run of ``signoff run signoff/dqrx_channel.toml --record`` (all
checks, all three modes) gave SIGNOFF PASS with 26 checks passed, and wrote
``runs/signoff.csv``. Setup +17.3 ps at SS, hold +5.0 ps at FF, clock-pin
slew 55.7 ps at TT, port skew 20.1 ps (WCLK_F) and 12.3 ps (CORE_CLK) at SS,
IR drop 0.31%, power 26.8 mW at TT on the workload; drc and lvs pass.

Own scripts
===========

The commands of ``make own-checks-channel`` and ``make scan-sim-channel`` on
the same database:

=============================  ===============  ==================
Figure                         Limit            Measured
=============================  ===============  ==================
Utilization                    at most 58%      60.5%
Word-clock insertion, SS       under 420 ps     539.2 ps
Word-clock skew, SS            under 80 ps      42.6 ps
Core-clock insertion, SS       (share of 600)   379.6 ps
Rate-mux output low phase, SS  at least 458 ps  448.8 ps
Scan shift, 8 chains           every chain      8 of 8 pass
=============================  ===============  ==================

The utilization, word-clock insertion and rate-mux pulse misses are those of
r06 and stand in ``signoff/pending``.
