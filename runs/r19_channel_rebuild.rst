==========================================================
r19 partition: r14's flow rebuilt on a new machine, at HEAD
==========================================================

What ran: ``make gds-channel abstract-channel shift-views-channel`` at the
commit that records this run, whose partition flow, constraints and RTL are
those of build r14 (the flow of commit 3e24296 on the RTL of commit
924a25b; the partition files changed since then only by scripts that the
flow does not call). Then
``signoff run signoff/dqrx_channel.toml -j 4 --record``, ``make
own-checks-channel scan-sim-channel`` and ``scripts/hold_buffer_table.tcl``
on the final layout. Stages ran at 4 threads, detailed routing and the ECO
at 8.

The build is not bit-identical to r14: the tools on this machine gave
8,832.78 um2 of cells against 8,832.86 and setup +66.2 ps against +63.1 ps.
It is the build that the top builds of this commit read.

Sign-off
========

``signoff run`` ends **SIGNOFF PASS**, 27 checks passed (``signoff.csv``,
the ``dqrx_channel`` rows). The mutant check passed with four survivors
named in its notes, the same four as before (see the README's test
section).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r19
     - Target
   * - setup WNS at SS, hold WNS at FF (sign-off ``slack``)
     - +63.1 ps, +5.2 ps
     - +66.2 ps, +5.2 ps
     - at least 0
   * - die area (sign-off ``goals``)
     - 16,264 um2
     - 16,264 um2
     - at most 17,300 um2
   * - utilization (``scripts/layout_metrics.tcl``)
     - 56.3%
     - 56.31%
     - at most 58%
   * - SLVT share
     - 0.31%
     - 0.31% (191 of 62,599)
     - at most 25%
   * - word-clock insertion and skew at SS (``scripts/clock_tree_report.tcl``)
     - 396.0 ps, 47.0 ps
     - 397.9 ps, 47.9 ps
     - under 420 ps and 80 ps
   * - core-clock insertion and skew from the pin at SS
     - 296.5 ps, 32.5 ps
     - 295.2 ps, 30.7 ps
     - 330 ps and 50 ps (the partition's share)
   * - rate-mux low phase behind the test mux, SS and FF (``scripts/rate_mux_pulse.tcl``)
     - 456.46 ps, 456.53 ps
     - 456.43 ps, 456.47 ps
     - at least 458 ps (missed, listed)
   * - hold buffers (``scripts/hold_buffer_table.tcl``)
     - 3,634
     - 3,633 (1,615 other, 1,365 SI, 653 D)
     - about 5,000
   * - scan chains shifted (``scripts/scan_shift_sim.sh``)
     - 8 of 8
     - 8 of 8, 3,269 bits compared
     - all
