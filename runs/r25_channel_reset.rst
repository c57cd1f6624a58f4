=======================================================
r25 partition: write and read-data paths off the flush
=======================================================

What ran: ``make gds-channel abstract-channel shift-views-channel`` on the
RTL of commit fe78a3e, whose partition differs from r19's only in
``rtl/dqrx_chan_ctrl.sv``: the write strobe and the read-data take no longer
pass through the flush, and the word-clock read-data register has no reset.
The partition flow is r19's. Then ``signoff run signoff/dqrx_channel.toml -j 4
--record``, ``make own-checks-channel scan-sim-channel`` and
``scripts/hold_buffer_table.tcl`` on the final layout. Stages ran at 4
threads, detailed routing and the ECO at 8; the whole build took about 75 minutes.

Cause
=====

The flush of the control crossing comes from a reset synchronizer whose
flops are cleared asynchronously by ``rst_wclk_n & rst_core_n``. It was
ANDed into ``write``, which opens the clock gates of OVERRIDE, OVERRIDE_EN
and GAIN and drives the command strobes, and into ``take``, which opens the
gate of ``sts_rdata``. None of those registers is cleared by the flush, so a
reset that met a write could give them a runt clock. ``make reset-reach``
reads this from the RTL::

  VIOLATION rst_core_n: wclk_flush_n (u_ctrl.u_rst_wclk_flush) reaches register u_ctrl.gain[11:0] through the gate enable of u_ctrl.u_icg_gain
  VIOLATION rst_wclk_n: core_flush_n (u_ctrl.u_rst_core_flush) reaches register u_ctrl.sts_rdata[63:0] through the gate enable of u_ctrl.u_icg_sts

It gave 11 such lines on the RTL of 68a3a21 and passes on r25's.

Sign-off
========

``signoff run`` ends **SIGNOFF PASS**, 27 checks passed. The mutant check
passed with the same four survivors as r19 (the README's test section).
The ECO found nothing to mend and copied the routed database through.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r25
     - Target
   * - setup WNS at SS, hold WNS at FF (sign-off ``slack``)
     - +66.2 ps, +5.2 ps
     - +30.7 ps, +6.4 ps
     - at least 0
   * - cells after synthesis, cell area (sign-off)
     - 59,952, 8,832.78 um2
     - 59,830, 8,863.24 um2
     - 52,000 cells (missed, listed)
   * - utilization, SLVT share (``scripts/layout_metrics.tcl``)
     - 56.31%, 0.31%
     - 56.51%, 0.30% (188 of 62,898 cells)
     - at most 58% and 25%
   * - word-clock insertion and skew at SS (``scripts/clock_tree_report.tcl``)
     - 397.9 ps, 47.9 ps
     - 399.8 ps, 35.4 ps
     - under 410 ps and 80 ps (the partition's share)
   * - core-clock insertion and skew from the pin at SS
     - 295.2 ps, 30.7 ps
     - 303.8 ps, 36.4 ps
     - under 330 ps and 50 ps
   * - rate-mux low phase behind the test mux, SS and FF (``scripts/rate_mux_pulse.tcl``)
     - 456.43 ps, 456.47 ps
     - 456.95 ps, 456.93 ps
     - at least 458 ps (missed, listed)
   * - hold buffers (``scripts/hold_buffer_table.tcl``)
     - 3,633
     - 3,887 (1,803 other, 1,458 SI, 626 D)
     - about 5,000
   * - scan chains shifted (``scripts/scan_shift_sim.sh``)
     - 8 of 8
     - 8 of 8, 3,269 bits compared
     - all

Flow fault found on the way
===========================

When the ECO has nothing to mend it copies ``5_route.odb`` to ``5_eco.odb``
with Tcl's ``file copy``, which keeps an mtime truncated to the second.
The copy was then older than the routed database, and the next make
(``make own-checks-channel``) started the ECO again. The stage's rule now
touches its result. The partly rerun ECO was stopped, and its log
overwrote the first run's, whose report (``reports/5_eco.rpt``) is kept.
