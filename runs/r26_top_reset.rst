==================================================================
r26 top: the reset repairs and a channel to the banks under 12 um
==================================================================

What ran: ``make gds-top`` at commit 16b6856 on partition build r25's
views: the top RTL with the SRAM wrappers' ``ce`` off the core reset and
the sequencer's reload and sweep repairs, and the floorplan that places the
banks' row at most 11.9 um above the partitions (it was 20 um from r15 to
r24). Beside it, trial r26w ran the same commit with the 20 um channel up
to global route, to judge the narrower channel there.

Floorplan
=========

The die is r24's, 804.816 by 207.360 um. The partitions stand 10.80 um
apart, and the banks' row sits 10.22 um above them (r24: 20 um). The core
is sized for 51.5% after routing, 50.0% after synthesis.

Clock tree
==========

The balancing stage left the top's CORE_CLK registers at a mean of
664.0 ps at SS with 50.1 ps of spread (r26w: 628.9 ps and 24.9 ps). The
latest leaf, ``clkbuf_leaf_29_core_root_drive_net`` at x = 62 um in the
west column, holds 20 sequencer and register-port registers at 703 ps;
none of them is a port register. Before balancing the latest register was
at 672.5 ps (r26w: 637.8 ps).

After the repair that follows the tree (placement parasitics), from the
flow's ``4_cts.rpt``:

.. list-table::
   :header-rows: 1

   * - CORE_CLK
     - r26
     - r26w
   * - setup WNS, SS
     - -0.8 ps
     - +1.8 ps
   * - hold WNS, SS
     - -11.7 ps
     - +19.0 ps
   * - hold WNS, FF
     - -34.7 ps
     - -13.2 ps

Global route
============

.. image:: dqrx_top_r26_grt.png

The channel was judged at global route, from the flow's first repair after
global routing (``5_grt.log``, setup at SS on global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Setup at SS
     - r26 (10.22 um)
     - r26w (20 um)
   * - before repair: WNS, TNS, endpoints
     - -114.5 ps, -8,907 ps, 516
     - -122.0 ps, -15,526 ps, 591
   * - after repair: WNS, TNS, endpoints
     - -30.7 ps, -1,381 ps, 206
     - -48.8 ps, -3,520 ps, 307

Both start from ``g_ctl[3].u_rdata_icg`` (the gate enable of channel 3's
control-stage read data) and end on ``u_regs.part_rdata``, the read data's
run from the middle of the die to the west column. The narrower channel
did no harm at this stage, so r26 went on and r26w was stopped.

The first r26 run of the stage was stopped with r26w, 23 minutes in, in its
hold repair: both makes were in one process group. The stage was run again
from ``4_shift.odb`` and took 74 minutes (r24: 33 minutes), because its two
hold repairs each spent about 20 minutes on 900 and 1,840 endpoints and left
the worst, the register port's input registers, unrepaired
(``RSZ-0064``). The whole stage, from ``5_grt.rpt``:

.. list-table::
   :header-rows: 1

   * - CORE_CLK, global-route parasitics
     - before repair
     - after the first repair
     - after the last repair
   * - setup WNS, SS
     - -114.5 ps
     - -36.9 ps
     - -19.6 ps
   * - hold WNS, SS
     - -17.1 ps
     - -7.2 ps
     - -2.3 ps
   * - hold WNS, FF
     - -80.5 ps
     - -71.4 ps
     - -71.4 ps

WCLK_F3 ends at +3.6 ps of setup at SS, and every other word clock with
more.

Register-port inputs late at FF
===============================

The hold misses at FF start at the register port's data input ports and
end on ``u_regs.wdata_q[0]`` and its neighbours. Their clock comes late at
FF only. Read on ``5_grt.odb`` with the balancing stage's measure (top
registers, midway between early and late), the 17 ``u_regs.wdata_q``
registers sit on two leaves at the west edge of the die, which stand level
with the mean at SS and late at FF:

.. list-table::
   :header-rows: 1

   * - Leaf (position)
     - registers
     - SS, mean 667.4 ps
     - FF, mean 426.0 ps
   * - ``clkbuf_leaf_76_core_root_drive_net`` (5.9, 81.5 um)
     - 4
     - 676.8 ps (+9.4)
     - 481.6 ps (+55.6)
   * - ``clkbuf_leaf_75_core_root_drive_net`` (10.6, 80.5 um)
     - 13
     - 668.6 ps (+1.2)
     - 453.4 ps (+27.4)

This is the class of r24's late west-column leaf. The balancing stage
levels the leaves at SS with chains of buffers, whose delay shrinks at FF,
while the west edge's branch is mostly wire, whose delay does not, so that
branch comes out late at FF alone. With the port's hold budget counted from
the mean arrival, its input registers then miss hold at FF. Sign-off's
``clocks`` check allows a port register 41.7 ps from the port registers'
mean, which the 55.6 ps leaf is likely to exceed at FF; sign-off has not
read r26. The cure belongs in the balancing stage: level the
branches at both corners, for example by buffering the west edge's long
branch so that its delay is carried by cells, or by taking the port
registers' target from both corners. It was not tried in this build.

Detailed route
==============

Detailed routing started again from ``5_grt.odb`` in a later session
(the stop had ended the first run). Its violation counts fell from 23,980
after the first iteration to 480 after the 4th and 6 after about the 20th,
and stayed at 6 for the next 20 iterations. It was stopped in its 41st
iteration, without a database, because build r27 (``r27_top_tree.rst``)
mends the west leaves' cause in the tree stage and took the machine. The
ECO, the fix round, the final stage, sign-off and the own checks have not
run on r26.
