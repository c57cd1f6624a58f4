=========================================================
r24 top: scan shift timed as sign-off times it
=========================================================

What ran: ``make gds-top`` on the partition views of build r19, from the
scan-clock balancing stage (``4_shift``) on. The stages up to the tree and
its repair (``4_cts.odb``) are r20's: their stamps now leave out
``scan_shift.sdc``, which none of them reads, and their other inputs are
unchanged, so their databases were kept. Routing ran at 8 threads, the
other stages at 4.

Changes against r23
===================

Scan shift constraints
  The top's ``scan_shift`` constraints take the hold check off the D pin of
  every top scan flop (``SDFH*``). In shift each of them loads SI, since
  ``scan_en`` reaches its SE pin through buffers only and is held at 1. The
  kit's Liberty gives the conditional hold checks of D the condition !SE,
  and OpenSTA keeps the cell's unconditional default check under case
  analysis. ``scripts/scan_enable_check.py`` checks the premise on a
  netlist: every scan flop's SE net leads back to ``scan_en`` through
  non-inverting buffers, and with SE at 1 the next state does not depend on
  D. On r23's netlists it passes for the top (6,847 flops, 237 buffers) and
  the partition (8,411 flops, 146 buffers), and it fails on
  ``tests/cases/scan_enable_inverted.v``, whose second flop takes SE
  through an inverter.

Flow shift sessions
  The balancing stage and the ECO's shift sessions held ``test_mode`` and
  ``scan_en`` at their ports. That holds the clock gates' test enable
  (``test_mode | scan_en``) at 1, and OpenSTA then leaves every register
  behind a clock gate untimed. ``flow/top/shift_case.tcl`` now holds test
  mode at the scan-clock NAND pins and the scan enable at each scan flop's
  SE pin and each partition's ``scan_en`` pin, and takes no path from the
  two ports.

Results along the flow
======================

Scan-clock balancing at placement (``reports/4_shift_balance.rpt``): before
any move, the worst hold of the paths that leave each partition (A) and
that enter it (B) at SS and FF; after the stage, the worst of the four.

.. list-table::
   :header-rows: 1

   * - Reading
     - r20, kept by r23 (scan_en held at the port)
     - r24
   * - side A before balancing, SS
     - +161.3 to +224.4 ps, ending at D pins of the top's scan flops
     - +226.0 to +227.6 ps, ending at ``phy_code`` ports
   * - side B before balancing, SS
     - -117.4 to -119.3 ps
     - -117.4 to -119.3 ps
   * - worst of both sides and corners after the last round, by partition
     - -24.9 to -22.5 ps (round 3)
     - +9.3 to +12.2 ps (round 2; round 3 had nothing to move)
   * - buffers ahead of the scan-clock NAND, at each partition's pin
     - 10, 1
     - 12, 0

The ECO's scan shift session on the routed layout, which now times the
gated registers, read the ``scan_in`` hops into the first flops of two top
chains at -93.4 ps at SS and -69.4 ps at FF, and a third SI hop, into
``u_regs.reg_rdata[31]``, at -55.6 ps. It planned 12 delay cells (5 on
``g_ctl[0].rdata[34]/SI``, 6 on ``u_regs.reg_rdata[31]/SI``, 1 on
``u_rr1.g_bank[0].data[199]/SI``) and moves of the partitions' scan clocks,
after which its plan read every side at +2.6 ps or more at both corners
(``eco/before_shift_mend.tsv``). On the routed ECO result
(``eco/after_shift.tsv``) the shift session read every side at +4.7 ps or
more at FF and +15.9 ps or more at SS, except u_ch0's PHY inputs at
-0.3 ps at FF.

The ECO's own reading of its result (``reports/5_eco.rpt``): setup -17.2 ps
at SS and hold -2.8 ps at FF in both functional modes, 5 pins over the slew
limit. The hold misses are the register port's input registers
``u_regs.wdata_q`` (9 endpoints under 5 ps), which sit on the late leaf of
the west column (below).

Fix round
=========

The fix round of r23 did not run through on this ECO result. Each attempt
below but r23's own is a commit of ``flow/top/eco_fix.tcl``; the round's sessions before
the edits read the same figures each time (setup -17.2 ps at SS, hold
-2.8 ps at FF).

.. list-table::
   :header-rows: 1

   * - Attempt
     - What stopped it
   * - r23's round with the leaf move below
     - ``repair_timing`` stopped with GRT-0703 (no segment of a net's
       stored route reaches a pin) while incremental global routing was
       open; the leaf move had spent about an hour weighing candidates
       for three leaves first
   * - the same without the leaf move, with hold cells at FF
     - the same GRT-0703, so the leaf move was not its cause
   * - incremental global routing opened after all edits, each changed
       net marked by reconnecting a pin
     - the edits ran; the routing session stopped on 15 unrouted nets,
       all created before incremental routing opened (8 repeaters, the
       hold cell, repair's buffers)
   * - sizing only before incremental routing opens, new cells after
     - a segmentation fault in the global router's callback on the first
       master swap (``GRouteDbCbk::instItermsDirty``)
   * - r23's round as it is (the file of this tree), run last
     - GRT-0703 in ``repair_timing``, as in the second attempt
   * - all edits first, then a whole global route for the guides
     - the edits ran (20 cells added or resized) and the global route gave
       guides to all 41 nets without wires; the routing session then
       reported unrouted nets, with no routing violation

The extraction of the ECO result already warns that eight of the ECO's
long-wire buffers (``wire12947``, ``wire18777``, ``wire18781``,
``wire18783``, ``wire20856``, ``wire20857``, ``wire20859``,
``wire20860``) are not connected to the nets that their stored wires reach. So the ECO result itself holds routes that
no longer match its connectivity, which would explain all six stops; this
was not traced further. The round's file is back at r23's, the attempts
stay in the history (commits 14b86c5 to 9a0dd00), and the top's flow at
this tree stops in the fix round on these inputs. Build r24 has no final
database, so sign-off and the own checks did not run on it.

On the hold misses, a trial on the ECO result with the round's hold step
found that one BUFx2 in front of ``u_regs.wdata_q[8]/D`` costs about 17 ps
of its 21.1 ps of setup at SS, so a 5 ps setup guard kept no cell; the
guard is now that setup stays met.

Port-register skew
==================

Sign-off held the CORE_CLK port registers of r23 within 41.7 ps of the
mean at SS and missed at FF (46.8 ps). On r24's ECO result the same leaf,
``clknet_leaf_75_core_root_drive_net``, reads +41.6 ps at SS and +68.7 ps
at FF (read with both corners loaded, as the round's main session reads),
and two more leaves hold port registers over 30 ps at SS (leaf_3 +33.7 ps,
leaf_30 +30.8 ps). The leaf is fed from ``clkbuf_3_4_2`` in the middle of
the die through three long-wire buffers, about 450 um of M5.

Two repairs were tried on r23's fix result in sessions of their own,
without routing:

* Moving single port registers to the leaves beside the late one (6 to
  22 um away, +2 to +5 ps from the mean at both corners): every move was
  refused, since the scan hops between neighbours on the late leaf have
  17.5 to 29 ps of hold at FF and a move makes the launching register
  about 42 ps earlier.
* Moving the whole leaf: its buffer takes its clock from another net of
  the same ungated tree within 30 um, tried on estimated parasitics. Of 85
  candidates, 4 kept every path that leaves or enters the leaf within the
  margins. The best, a tap of a balancing chain 25.7 um away, was
  predicted at +25.1 ps at SS and +22.6 ps at FF, and freed the three
  long-wire buffers. The step was taken out of the round with the first
  attempt above; it is not the cause of GRT-0703, but it costs about
  20 minutes a leaf in the round.

What r24 shows and what it does not
===================================

* In the flow's own readings the shift fix works: the balancing stage
  ends every partition's sides at +9.3 ps or more at placement, and the
  ECO's shift session, which now times the gated registers, padded three
  SI hops and read every side at +4.7 ps or more on the routed layout,
  except u_ch0's PHY inputs at -0.3 ps at FF.
* Sign-off has not read the new constraints on any layout: r23's layout
  predates them, and r24 has no final database.
* The functional hold miss on ``u_regs.wdata_q`` at FF (-2.8 ps) and the
  port-register skew come from the same late leaf, whose registers sit
  +41.6 ps at SS and +68.7 ps at FF from the mean on this ECO result.
