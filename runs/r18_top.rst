===========================================================
r18 top: pipeline RTL, west box, second global-route repair
===========================================================

What ran: the top flow of commit 87c16b8 on the RTL of commit 23c826f (the
request and read-data pipeline) and the partition views of build r14, from
global placement to GDS with ``make gds-top``, then
``signoff run signoff/dqrx_top.toml -j 8 --record`` and the project's own
checks on the final layout. Synthesis, floorplan, scan insertion and the
power grid are trial r17's, since their inputs did not change. Stages ran at
4 threads, detailed routing and the ECO at 8.

Causes and fixes
================

Setup lost after the global-route repair
  On r17 the repair's log ended at -23.8 ps, and the flow's report after
  legalization and the incremental route read -129.6 ps, led by
  ``u_seq.busy`` into ``u_regs.ctl_wdata[44]``. No cell on that path moved
  (the largest move of the stage was 5.7 um, none on the path), so the loss
  came from the routes. A fresh global route of r17's ``4_shift.odb`` put
  the same path at -11.7 ps. Two of its wires then took 42.9 and 48.5 ps,
  against 80.0 and 119.7 ps after the repair, one of them the clock wire
  into the launch register's balancing chain. The repair times the nets
  that it changes on placement estimates, and they are only routed at the
  end of the round. The stage now runs a second round of setup and hold
  repair on the global routes of the first (``flow/top/global_route.tcl``).
  On r18 the first round ended at -2.3 ps by its own log and -44.5 ps by the
  report after it, and the second round ended at -2.0 ps, which the final
  report confirms.

Second read-data stage drifting to the middle
  r17 left ``u_regs.part_rdata_pipe`` at a mean x of 279 um, halfway back to
  the middle stage (the review of the request pipeline, finding 6). The
  request fields, ``part_rdata_pipe`` and ``part_done_pipe`` now have a box
  in the channel at the west end, between the west column's SRAMs and the
  banks of u_rr0 (40.7 by 21.0 um), and its 818 cells are spread over it
  like the middle box's (``flow/top/global_place.tcl``). They settled at a
  mean x of 59 to 72 um.

ECO slew repair on the partitions' scan feeds
  r16's ECO stopped because slew repair took ``u_ch2/scan_in[0]`` from
  +28.3 to -11.3 ps of setup at SS. Read on r16's final layout, that feed
  runs from the port buffer in the west column along the band under the
  partitions, with about 190 um of wire between two channel gaps and no row
  for a repeater in between. The repair put a buffer at the gap, which left
  the slew at 401.9 ps and added 30 ps. The ECO now keeps the 165 nets of
  the partitions' scan feeds out of slew repair (``flow/top/eco.tcl``), so
  ``make`` runs through the ECO stage again.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure, flow's own reports
     - r16
     - r17 trial
     - r18
   * - setup WNS at placement, SS
     - -58.2 ps
     - -30.5 ps
     - -29.0 ps
   * - CORE_CLK setup and hold WNS after the tree and its repair
     - n/a
     - n/a
     - +1.5 ps (SS), -0.4 ps (FF)
   * - CORE_CLK setup WNS at global route, before repair, SS
     - -130.7 ps
     - -99.2 ps
     - -151.1 ps
   * - CORE_CLK setup WNS after the global-route repair, SS
     - -76.5 ps
     - -129.6 ps
     - -2.0 ps
   * - CORE_CLK hold WNS after the global-route repair, FF
     - -34.9 ps
     - -34.5 ps
     - -2.2 ps
   * - detailed routing
     - 0 violations, 3,293 s
     - not run
     - 0 violations, 2,209 s
   * - extracted routed layout before the ECO: setup SS, hold FF
     - -45.4 ps, -21.1 ps
     - n/a
     - +5.6 ps, -3.2 ps
   * - after the ECO: setup SS, hold FF
     - -25.0 ps, -10.3 ps
     - n/a
     - +5.6 ps, +4.0 ps
   * - pins over the slew limit, before and after the ECO
     - 193, 7
     - n/a
     - 77, 2

The request pipeline at global route (``5_grt.odb``, global-route
parasitics, worst over SS and FF), as findings 6 and 7 of the review of the
request pipeline asked:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - D pins
     - Worst setup
     - Worst hold
   * - ``u_regs.part_rdata`` (middle capture, loaded by ``ctl_ack``)
     - 64
     - -1.8 ps (one endpoint under 0)
     - +25.2 ps
   * - ``u_regs.ctl_req``
     - 4
     - +54.2 ps
     - +23.4 ps
   * - ``u_regs.ctl_channel``
     - 2
     - +6.2 ps
     - +100.8 ps
   * - ``u_regs.part_done``
     - 1
     - +239.1 ps
     - +52.4 ps
   * - ``u_regs.ctl_we``, ``ctl_addr``, ``ctl_wdata`` (west box)
     - 71
     - +59.2 ps
     - +67.1 ps
   * - ``ctl_*_pipe`` (middle box)
     - 75
     - +162.8 ps
     - +101.2 ps
   * - ``u_regs.part_rdata_pipe``, ``part_done_pipe`` (west box)
     - 65
     - +75.0 ps
     - +128.8 ps
   * - ``g_ctl[n]`` (request stages)
     - 560
     - +0.6 ps
     - +10.9 ps

The acknowledge path into the middle capture is the only one near 0 ps, and
the routed layout meets it, so the local capture that finding 7 proposes was
not built.

ECO
===

``reports/5_eco.rpt`` of the stage::

  mode       corner    setup before     setup after     hold before      hold after
  high_rate  SS            5.56 ps         5.62 ps        -1.27 ps         6.66 ps
  high_rate  FF          145.34 ps       145.34 ps        -3.21 ps         3.96 ps
  high_rate  hold endpoints under 5 ps: 8 before, 8 delay cells planned, 1 after
  high_rate  pins over their slew limit: 77 before, 2 after
  high_rate  pins within 10% of it: 297 before, 12 after, worst at SS wire12365/A 339.9 ps after
  high_rate  before 1148 registers, SS   -15.9 to   +29.1, FF   -14.6 to   +33.9
  high_rate  after  1148 registers, SS   -15.8 to   +29.4, FF   -14.6 to   +33.7
  routing: 0 violations, 65 nets rerouted, 0 antenna repair rounds

No SLVT twin was needed, since setup was positive before the ECO. The
detailed router stopped once on a pin without an access point (DRT-1231) and
completed after the stage dropped that net's wires.

Own checks on the final layout
==============================

Run with the project's own scripts on the r18 layout and the r14 partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r18
     - Target
   * - utilization (``scripts/layout_metrics.tcl``)
     - 54.14%
     - 53.42%
     - at most 52%
   * - SLVT share of the top's cells
     - 10.4%
     - 9.28% (3,640 of 39,205)
     - at most 25%
   * - hold buffers and ECO delay cells (``scripts/hold_buffer_table.tcl``)
     - 7,305
     - 5,876 (2,738 on scan inputs, 1,788 on D pins, 1,350 other)
     - about 2,000
   * - SRAM clock pins behind a gate
     - 10 of 10
     - 10 of 10
     - all
   * - scan chains shifted (``scripts/scan_shift_sim.sh``)
     - 36 of 36
     - 36 of 36
     - all
   * - flat setup, SS, high_rate and low_rate
     - -120.2 ps, -25.0 ps
     - -8.8 ps (21 endpoints), -3.0 ps
     - at least 0
   * - flat hold, FF
     - -20.3 ps
     - -1.8 ps (7 endpoints)
     - at least 0
   * - flat scan_shift hold, SS and FF
     - -238.1 ps, -143.8 ps
     - -218.4 ps, -133.8 ps
     - at least 0
   * - word-clock insertion and skew through the hierarchy, SS
     - 399.5 ps, 47.0 ps
     - 399.5 ps, 47.0 ps
     - under 420 ps and 80 ps
   * - core-clock insertion and skew through the hierarchy, SS
     - 697.3 ps, 189.0 ps
     - 668.1 ps, 182.1 ps (FF 436.6 ps, 110.5 ps)
     - under 600 ps and 100 ps

The largest hold-buffer groups are the scan inputs inside each read-return
unit (about 600 each) and the atom paths from the partitions into the
read-return units (599, 561, 301 and 153 on D pins).

Sign-off
========

``signoff run signoff/dqrx_top.toml -j 8 --record`` on this layout had
passed lock, size, design, structure, equiv, bench, coverage, rtl, gatesim
and placement when the machine it ran on was replaced, and did not finish.
r18 has no slack, clocks or electrical verdict from sign-off. Its flow was
run again on the next machine with the scan shift ECO added and stopped in
detailed routing, and the next sign-off verdict is build r20's
(``r20_top.rst``).
