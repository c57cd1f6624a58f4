=========================================================
r27 top: clock leaves on their nearest branch end
=========================================================

What ran: ``make TOP_DIR=build/dqrx_top_r27`` at commit 4157660 on
partition build r25's views, from r26's placed database (synthesis to
placement unchanged, their stamps equal). The tree stage moves each
core-clock leaf whose branch end lies more than 60 um further than the
nearest branch end (``flow/top/rehome_leaves.tcl``), and the balancing
stage rounds the buffer count of the partitions' pin chains and reports the
tree at FF. The later stages ran on that tree: detailed route at commit
be110ca, then ``make gds-top`` with r27 as ``build/dqrx_top``, the ECO at
commit cfe6ef7 and the fix round, final stage and GDS at commit 82bfe8f.
Sign-off and the own checks read that GDS at the commit that records this.

Tree
====

The tree builder hung 11 of the 77 core-clock leaves on a branch end more
than 60 um further than the nearest one (``reports/4_tree_rehome.rpt``):

.. list-table::
   :header-rows: 1

   * - Leaf
     - old branch end, um
     - new branch end, um
   * - ``clkbuf_leaf_76`` (register port, west edge)
     - ``clkbuf_3_7_2``, 656.3
     - ``clkbuf_3_0_2``, 94.2
   * - ``clkbuf_leaf_75`` (register port, west edge)
     - ``clkbuf_3_4_2``, 464.6
     - ``clkbuf_3_0_2``, 90.3
   * - ``clkbuf_leaf_70``, ``_71``, ``_72``, ``_74``
     - ``clkbuf_3_1_2``, 229.9 to 245.4
     - ``clkbuf_3_4_2``, 124.0 to 139.5
   * - ``clkbuf_leaf_50``, ``_51``, ``_52``
     - ``clkbuf_3_7_2``, 216.0 to 235.0
     - ``clkbuf_3_5_2``, 130.4 to 136.0
   * - ``clkbuf_leaf_21``, ``_22``
     - ``clkbuf_3_3_2``, 127.0 and 131.1
     - ``clkbuf_3_2_2``, 40.5 and 47.1

In r26 the repair after the tree put five long-wire buffers on the way to
``clkbuf_leaf_76`` and three on the way to ``clkbuf_leaf_75``. In r27 no
leaf of the tree stage's database has a long-wire buffer above it.

Balancing
=========

From ``reports/4_balance.rpt`` (placement parasitics, top registers, SS):

.. list-table::
   :header-rows: 1

   * - CORE_CLK, SS
     - r26
     - r27
   * - latest register before balancing
     - 672.5 ps
     - 603.7 ps
   * - mean after balancing
     - 664.0 ps
     - 595.1 ps
   * - spread after balancing
     - 50.1 ps
     - 26.1 ps
   * - balancing buffers
     - 1,472
     - 1,099
   * - partitions' mean register arrival against the top's mean
     - 19.1 to 20.7 ps early
     - within 0.4 ps

The first r27 run of this stage truncated the partitions' pin-chain counts,
as r26 did, and left three partitions 24 ps early, short of one 24.6 ps
buffer. It was stopped before it saved a database, and the stage now rounds
the count. At FF, which the stage does not level, the top registers' mean
is 384.9 ps with 36.5 ps of spread, and the latest leaf group sits 12.6 ps
after the mean.

After the repair that follows the tree (``4_cts.rpt``, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - CORE_CLK
     - r26
     - r27
   * - setup WNS, SS
     - -0.8 ps
     - +1.6 ps
   * - hold WNS, SS
     - -11.7 ps
     - +7.9 ps
   * - hold WNS, FF
     - -34.7 ps
     - -23.9 ps

Global route
============

.. image:: dqrx_top_r27_grt.png

The stage took 70 minutes. From ``5_grt.rpt`` (global-route parasitics):

.. list-table::
   :header-rows: 1

   * - CORE_CLK
     - before repair
     - after the first repair
     - after the last repair
     - r26 after the last repair
   * - setup WNS, SS
     - -236.0 ps
     - -106.1 ps
     - -59.9 ps
     - -19.6 ps
   * - hold WNS, SS
     - -66.8 ps
     - +9.9 ps
     - +21.6 ps
     - -2.3 ps
   * - hold WNS, FF
     - -103.0 ps
     - -4.5 ps
     - +4.8 ps
     - -71.4 ps

Hold now repairs at both corners. The register port's input registers,
read on ``5_grt.odb`` with the balancing stage's measure:

.. list-table::
   :header-rows: 1

   * - Leaf, from the top registers' mean
     - r26 placement, SS / FF
     - r26 global route, SS / FF
     - r27 placement, SS / FF
     - r27 global route, SS / FF
   * - ``clkbuf_leaf_75``
     - +1.1 / +27.2 ps
     - +30.3 / +54.6 ps
     - -0.5 / -2.3 ps
     - +17.8 / +12.0 ps
   * - ``clkbuf_leaf_76``
     - +9.3 / +55.4 ps
     - +36.6 / +81.4 ps
     - -0.5 / -2.7 ps
     - +17.6 / +11.4 ps

Setup at SS misses on the core reset's distribution: every one of the
three worst paths starts at ``u_rst_core.sync`` and ends on
``u_rr3.drop_count``, -60.3 ps at the worst. The synchronizer stays on its
leaf, which the balancing stage leaves alone, and that leaf,
``clkbuf_leaf_69_core_root_drive_net_split_0``, hangs 130 um west of its
branch end ``clkbuf_3_4_2``. That stage's delay reads 98.7 ps on placement
parasitics and 153.0 ps on global-route parasitics, so the synchronizer
launches at 571.8 ps, 9.7 ps after ``u_rr3.drop_count`` is clocked, and its
829 ps of data path (an OAI21x1 output at 544.5 ps of slew, then 16
buffers across the die) does not fit.

Global-route against placement parasitics
-----------------------------------------

Read on each build's ``5_grt.odb`` at SS, most leaf groups are 10 to
22 ps later on global-route parasitics than on placement parasitics. The
groups behind the branch end ``clkbuf_3_4_2`` (15 loads from x = 310 to
516 um, routed with detours up to y = 133 um) and the gated subtree
``g_ctl[1].rdata_clk`` are 70 to 77 ps later, on r26 and on r27 alike. The
balancing stage levels on placement parasitics, so these groups come out
late after global routing. The top registers' spread at SS on global-route
parasitics is 76.7 ps on r27 (598.8 to 675.5 ps) and 86.6 ps on r26 (675.6
to 762.2 ps).

Trial r28: branch ends split
----------------------------

Beside r27's detailed route, trial r28 ran the tree stage with one more
step, up to global route: each branch end whose leaves spread wider than
80 um got a copy at each further group's centre, as the leaf split does one
level down (6 copies). It also removed the three buffers of the branch
that lost all its leaves (``clkbuf_3_7_*``) before the repair, which r27
removes later with the other buffers left without a load. Its code is not
in the tree.

.. list-table::
   :header-rows: 1

   * - CORE_CLK
     - r27
     - r28
   * - balancing: mean, spread at SS (placement)
     - 595.1 ps, 26.1 ps
     - 591.9 ps, 25.0 ps
   * - after the tree repair: setup SS, hold SS, hold FF
     - +1.6, +7.9, -23.9 ps
     - +3.2, +19.7, +10.1 ps
   * - global route before repair: setup SS, hold FF
     - -236.0, -103.0 ps
     - -97.4, -34.8 ps
   * - global route after repair: setup SS, hold FF
     - -59.9, +4.8 ps
     - -90.7, -10.1 ps
   * - top registers' spread at SS on global-route parasitics
     - 76.7 ps
     - 110.9 ps

The long wire only moved up: the repair after the tree put a long-wire
buffer ahead of the copy ``clkbuf_3_4_2_core_root_drive_net_split_0``,
and that stage still took 161.1 ps on global-route parasitics. Its worst
setup path after repair runs from ``rr_ready0`` into ``u_rr0.rr_data``
(-90.7 ps): the port's budget counts from the reference register
``g_ctl[1].rdata[10]``, which the constraints chose as a register at the
mean and which hangs behind that stage and the gated ``g_ctl[1]`` subtree,
so that it reads 739.5 ps on global-route parasitics. r28 was not taken on.

What r26, r27 and r28 show together: about 200 um of clock wire without a
repeater costs 100 to 160 ps at SS on global-route parasitics, and the
balancing stage, which reads placement parasitics, does not see the
difference. The next step on the tree is to level on global-route
parasitics, or to put repeaters on clock wires well under the repair's
length limit; and the port budgets' reference registers should come from
groups whose arrival holds after global routing. None of these was tried.

Detailed route
==============

The first detailed route of r27 was stopped with the session before it
saved a database, at one violation from its 25th iteration on through its
53rd. It ran again from ``5_grt.odb`` at commit be110ca, which stops the
router after 28 iterations (8 threads, 4,062 s): 22,394 violations after
iteration 0, 834 after the 3rd, 54 after the 13th, 6 after the 22nd and 1
from the 24th on, the same counts as the first run. ``5_route_drc.rpt``
keeps that one:

* M3 Metal Spacing between ``u_rr3.u_bank0.rdata[57]`` and VSS, a box
  3 nm wide at x = 691.665 um, y = 112.303 to 112.337 um.
* Read on ``5_route.odb``: the VSS shape is the M3 pad of a via stack from
  an M2 rail up to the straps (x = 691.575 to 691.665 um), and a VDD stack
  stands beside it (x = 691.767 to 691.857 um). M3 has a 36 nm pitch,
  18 nm width and 18 nm spacing, and the wire sits on the track at
  691.677 um. Of the tracks between the two pads only the one at
  691.713 um keeps 18 nm from both, and it is the track over the pin
  ``_24955_/A2`` (an AO221x1, x = 691.704 to 691.722 um), the net's only
  sink besides the SRAM's ``rd_out[57]``.

ECO
===

The ECO stage reads the router's violation report, drops the wires of the
nets that each violation names and routes them with its own edits (commit
be110ca). Its timing before any edit, on the extracted parasitics of
``5_route.odb``:

* CORE_CLK port registers, 1,149: -38.5 to +41.4 ps from their mean at SS
  and -27.0 to +28.9 ps at FF, within the 41.7 ps bound at both corners
  (r24: 69.0 ps at FF).
* Setup -42.0 ps at SS, hold -13.1 ps at FF (99 endpoints under 5 ps), and
  145 pins over their slew limit, the worst ``_29954_/A2`` at 1,295.4 ps on
  ``net13102``, which a BUFx16f long-wire buffer drives about 200 um.
* The plan: 71 delay cells, 48 cells added or resized by slew repair.

First ECO route (commit be110ca):

* Its routing sessions 0 to 2 stopped on DRT-1231, each on the SE pin of a
  scan flop on a scan-enable net that the ECO had not touched
  (``u_rr1.rr_data[230]``, ``u_rr0.g_bank[0].data[33]``,
  ``u_rr1.g_bank[0].data[18]``). The stage drops such a net's wires and
  routes again.
* Session 3 routed: 1,718 violations after iteration 0, 2 after the 3rd,
  1 from the 5th on. The one left was M3 Metal Spacing again, and the stage
  was stopped in its 32nd iteration.
* A trial session loaded ``5_route.odb`` without the ECO's edits, dropped
  the wires of 14 nets at the violation (x = 691 um) and routed again. It
  stopped on the same DRT-1231 at ``u_rr1.rr_data[230]``, at x = 342 um: a
  new routing session finds no access point on pins that the first
  session had reached, so these stops do not come from the ECO's edits.

Second ECO route (commit 7cd319f): the stage also dropped the signal nets
whose M3 guide comes within 0.7 um of the violation, 84 nets (201 with the
ECO's own), and allowed 8 such restarts instead of 3.

* Sessions 0 to 2 stopped on the same three SE pins; session 3 routed.
* Violations: 2,487 after iteration 0, 229 after the 3rd, 24 after the 9th,
  4 from the 16th and 2 from the 29th, M2 shorts. The M3 spacing was not
  among them. It stood at 2 in its 43rd iteration when the session ended.

Third ECO route (commit cfe6ef7). The cell whose pin lies in the
violation's reach moves out of it: ``clear_violations`` in
``flow/top/eco_route.tcl`` puts a placement blockage over the reach
(0.7 um) in the cell's row, legalizes that cell alone and drops the wires of
its nets and of the violation's nets. A route that still ends with
violations gets the same treatment up to twice, and each detailed route of
the edits stops after 28 iterations.

* Trial on ``5_route.odb`` without the ECO's edits: ``_24955_`` moved
  2.5 um to x = 693.900 um, 6 nets dropped with the three SE-pin nets
  above; the route (8 threads) read 592 violations after iteration 0 and
  none after the 7th, in 24 min 44 s.
* The stage: 71 delay cells and 48 cells of slew repair, ``_24955_`` moved
  as in the trial, 123 nets dropped. Sessions 0 to 2 stopped on DRT-1231 on
  the same three SE pins; session 3 routed clean: 2,155 violations after
  iteration 0, 32 after the 5th, 2 after the 9th, none after the 11th (41 min
  37 s, 8 threads). The stage took 6,704 s in all.

``reports/5_eco.rpt``, extracted parasitics, each mode in a session of its
own at both corners (high_rate and low_rate read the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After
   * - Setup at SS
     - -41.96 ps
     - -42.65 ps
   * - Hold at FF
     - -13.07 ps (99 endpoints under 5 ps)
     - -1.42 ps (24 under 5 ps, all in u_rr3)
   * - Pins over the slew limit
     - 145
     - 12, worst ``wire11872/A`` 1,082.3 ps at SS
   * - CORE_CLK port registers from their mean
     - -38.5 to +41.4 ps at SS, -27.0 to +28.9 ps at FF
     - -38.3 to +41.4 ps at SS, -26.9 to +29.0 ps at FF

Setup at SS, read on the ECO's input with its extraction
(``vt_low_rate.odb``):

* The worst path, -42.0 ps into ``u_rr3.drop_count[0]``, starts at the core
  reset's synchronizer ``u_rst_core.sync``. Six buffers follow it within
  4.4 um (hold and rebuffer cells, 86 ps at SS), then long-wire buffers
  across the die. Without those six, the load ``_29954_/A1`` keeps 9.7 ps of
  hold at FF (58.3 ps with them).
* With them bypassed, the worst is -30.7 ps, from the port ``rr_ready0``
  into ``u_rr0.rr_data[161]``. Its capture clock arrives at 520.3 ps at SS,
  behind the gate ``u_rr0.u_out_icg``, while the port's budget counts from
  650.6 ps, the reference register's arrival. The failing endpoints are
  the ``rr_data`` registers of u_rr0 behind that gate (13 leaves), a few of
  u_rr1, the reset's paths into ``u_rr3.drop_count`` and five register-port
  read-data registers ``u_regs.part_rdata``; repair_timing counted 271
  endpoints under its 5 ps margin.
* repair_timing after the bypass took the estimate to -111.4 ps. Each net
  that it touches is estimated on M2 instead of its extracted wire, and the
  misses lie on long-wire nets.

Fix round
=========

The fix round (commit 82bfe8f) now bypasses short buffer runs on the paths
that miss setup at SS and no longer runs repair_timing; its routing shares
the ECO's restarts and violation rounds. ``reports/5_fix.rpt``, extracted
parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure (high_rate and low_rate alike)
     - Before (5_eco.odb)
     - After (5_fix.odb)
   * - Setup at SS
     - -42.6 ps
     - -30.3 ps
   * - Hold at SS and FF
     - +20.5 ps and -1.4 ps
     - +8.3 ps and -1.4 ps
   * - Pins over the slew limit
     - 12
     - 6

* The bypass took the six buffers after ``u_rst_core.sync`` out (4.4 um);
  the load ``_29954_/A1`` read 8.7 ps of hold at FF without them.
* Five repeaters (BUFx16f) split long two-pin scan feeds in the port band.
* Left: ``net24861``, a net of the ECO's slew repair with five loads, reads
  1,082.3 ps at ``wire11872/A``; the round splits only two-pin nets.
* Routing: sessions 0 and 1 stopped on DRT-1231 on the SE pins of
  ``u_rr0.g_bank[0].data[33]`` and ``u_rr1.g_bank[0].data[18]``; session 2
  routed clean. The stage took 3,653 s, the final stage 687 s.

The final layout: ``runs/dqrx_top_r27_route.png`` (the picture of
``make gds-top``, reduced to 128 colours).

Own checks
==========

On the final layout of r27 with partition r25, at the commit that records
this:

* ``make scan-enable-top``: pass (6,850 top scan flops, 231 buffers on
  scan_en; the partition's 8,411 flops, 145 buffers).
* ``make check-floorplan-top``: pass.
* ``make phy-timing``: pass in both rates at SS and FF.
* ``make scan-sim-top``: 36 of 36 chains shift, 30,426 bits compared, no
  mismatch (1,004 s).
* ``scripts/layout_metrics.tcl``: utilization 51.30% against 52%, SLVT
  share 10.08% (4,244 of 42,113 standard cells).
* ``scripts/sram_clock_gates.tcl``: 10 of 10 SRAM clock pins behind a gate.
* ``scripts/hold_buffer_table.tcl``: 9,114 hold buffers and delay cells
  (r24: 7,499).
* ``scripts/flat_timing.sh`` (``make own-checks-top`` fails on it, 4 misses
  at SS and 1 at FF):

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup WNS
       - Hold WNS
       - Core-clock insertion and skew
     * - high_rate and low_rate, SS
       - -33.2 ps (234 endpoints); -8.0 ps on the core reset's
         ``max_delay`` into ``u_ch3/u_ctrl/u_rst_core_flush``
       - +8.3 ps
       - 715.4 ps and 159.4 ps (against 600 ps and 100 ps)
     * - high_rate and low_rate, FF
       - +122.7 ps
       - -21.3 ps (340 endpoints), atom paths from the partitions into
         the banks of the read-return units, such as
         ``u_ch3/u_gearbox/atom_data[239]`` into
         ``u_rr3.g_bank[0].data[239]``
       - 476.5 ps and 98.9 ps
     * - scan_shift, SS and FF
       - pass
       - -16.5 ps (2 endpoints) and -30.9 ps (6 endpoints)
       - n/a

  Word clocks through the hierarchy: 403.3 ps of insertion and 35.4 ps of
  skew at SS, inside 420 ps and 80 ps.
* ``make rate-switch-sim``: SS passes, 50 switches, 458.07 ps at the
  rate-mux output (457.15 ps at the word clock), resume in 24.0 cycles; the
  FF run was stopped after 5 switches and is not judged.
* ``make idle-power`` (top r27, partition r25): idle cell power 10.21% of
  full load (18.412 of 180.354 mW) against 15%; the clock trees up to the
  ICGs, the ICGs and the muxes take 6.91% against their 5%, so the target
  fails on that group (r23 with r19: 9.67% and 6.35%).

Sign-off
========

``signoff run signoff/dqrx_top.toml`` (sign-off 1.6d) read r27's GDS with
partition r25 in ``--only`` runs that split the checks: the function
checks, DRC alone (341 of 1,701 windows, the tool's draw), the rest with
``--record``, and routing, goals and levels again in a short run while the
third was still timing. None of them is a whole run, so none gives a
verdict. The third run was stopped in its routing check, which the short
run passed, before it had read ``faults``, ``goals`` and ``record``: those
three have no r27 result, and ``runs/signoff.csv`` keeps earlier figures.

.. list-table::
   :header-rows: 1

   * - Check
     - r27
   * - lock, design, bench, coverage, mutants, size
     - pass (synth_cells 26,048)
   * - gatesim, equiv, rtl, structure, crossings, placement, grid, power,
       parasitics, corners, ir, lvs, macros, drc
     - pass
   * - ``slack``, setup in high_rate and low_rate
     - -28.7 ps at SS on 177 of 18,351 endpoints (2.086 ns in all),
       ``rr_ready0`` into ``u_rr0.rr_data[161]``; TT +70.7 ps, FF
       +119.5 ps
   * - ``slack``, hold in high_rate and low_rate
     - -0.9 ps at FF on 1 of 18,342 endpoints, ``u_ch3/atom_data[239]``
       into ``u_rr3.g_bank[0].data[239]``; SS +8.3 ps, TT +12.8 ps
   * - ``slack``, scan_shift
     - setup passes; hold +9.2 ps at SS_shift, -7.3 ps at TT_shift (74
       endpoints), -16.2 ps at FF_shift (1,020 endpoints: 1,016 PHY inputs
       of the four partitions, three ``phy_valid`` among them, and
       ``scan_in[33]`` into ``u_rr0.g_bank[0].data[151]``, -8.8 ps)
   * - ``electrical``
     - slew over 320 ps on 6 pins at SS and 5 at TT and FF in every mode,
       the loads of ``net24861`` (``wire11872/A`` 904.5 ps at SS)
   * - ``clocks``
     - the CORE_CLK port registers within the 41.7 ps bound at every corner;
       the run failed only on the pending row of r24's miss, now removed
   * - ``sdc``, ``constrained``
     - open on their ``tool:`` rows, the same items as on r24: the PHY and
       partition scan budgets read as [0.333, 0.683] ns against the mean
       clock arrival at SS in high_rate, and the 54 register-port inputs
       whose hold the shift exception cuts
   * - ``exceptions``, ``routing``, ``levels``
     - pass (routing and levels in a run of their own)
