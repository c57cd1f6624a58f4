=============================================
Partition r25 rebuilt under make signoff
=============================================

What ran: on an empty build folder, ``make gds-channel abstract-channel
shift-views-channel`` with the partition flow of r25, unchanged since. Then,
at commit 91269e4, ``signoff run signoff/dqrx_channel.toml -j 4`` and
``make -k own-checks-channel scan-sim-channel check-floorplan-channel``, the
partition's part of ``make signoff``, and ``scripts/own_summary.py`` on
their results. The top's part was not run. Its build started from the
rebuilt partition's views and had reached global routing when this was
recorded.

Build
=====

The stages took 50 minutes, the views 8 more. The longest stages were
detailed routing (1,050 s), global routing (731 s) and the ECO (366 s).
Every figure below equals r25's (``runs/r25_channel_reset.rst``), so the
flow rebuilds r25's figures at its pinned thread counts.

Sign-off
========

``signoff run`` ends **SIGNOFF PASS**, 28 checks passed and six not
applicable. ``record`` passes 20 of 20 figures against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 rebuilt
   * - setup slack, SS
     - +30.7 ps
   * - hold slack, FF
     - +6.4 ps
   * - cell area
     - 8,863.2 um2
   * - power
     - 24.383 mW
   * - timed endpoints
     - 52,873

Own checks
==========

From ``build/own/summary.txt`` of the summary run::

  channel_layout_metrics           PASS
  channel_clock_tree_SS            PASS
  channel_clock_tree_FF            PASS
  channel_rate_mux_pulse_SS        LISTED
      listed (channel_rate_mux_pulse): MISS rate_mux_low_phase high_rate SS 456.95 ps, limit at least 458.0 ps
  channel_rate_mux_pulse_FF        LISTED
      listed (channel_rate_mux_pulse): MISS rate_mux_low_phase high_rate FF 456.93 ps, limit at least 458.0 ps
  ...
  dqrx_channel                     PASS
  make -k exit 0, failed targets: none
  MAKE SIGNOFF DONE: every check ran; every miss is listed in signoff/pending

Utilization is 56.51% and the SLVT share 0.30%. Word-clock insertion and
skew are 399.8 ps and 35.4 ps at SS, core-clock 303.8 ps and 36.4 ps. The
scan shift simulation passes on 8 of 8 chains (3,269 bits compared), and
the floorplan check passes.

Not run
=======

The top's own checks, the rate-switch and idle-power simulations, the PHY
timing, the hand-off views and the top's sign-off were not run here, so no
whole ``make signoff`` has run yet. The summary's patterns for flat timing
were tried only on stand-in lines (``make test-own-check``).
