==================================================
r13 top: new trunk and RTL, stopped at global route
==================================================

What ran: the top flow of commit ef2175e on the RTL of commit 3a04ee0 (the
control stage ``g_ctl``, the registered reload decision and the read-return
skid change), with the partition views of build r13, from synthesis to
global route. The first two attempts stopped in the balancing stage, on its
own check of the latest register (21.7 ps over 10 ps, now recorded instead)
and then on EST-0104 (inconsistent parasitics state) in the new
port-register step, which was taken out. The third ran to ``5_grt.odb``.
Detailed routing was stopped after four minutes, because global route left
setup at -260.9 ps at SS on 1,136 endpoints, far from met, and no figure of
this build went to sign-off.

.. image:: dqrx_top_r13_grt.png

The read-return logic now stands between its banks and each ``g_ctl`` stage
in the band between its partition and its banks (``3_global.log``: 376 of
376 cells of ``g_ctl[3]`` and its logic moved into their box). The core
trunk reaches the partitions' north-edge pins at about 295 ps at SS, and the
balancing stage then added three BUFx4 at each pin to meet the top's mean
register arrival.

Figures from the flow's own reports (placement or global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - hold buffers in the repair after the tree
     - 5,507
     - 6,729
   * - hold buffers at global route
     - n/a
     - 169
   * - setup WNS at SS after global-route repair
     - -88.8 ps
     - -260.2 ps (1,136 endpoints)
   * - hold WNS at SS on WCLK_F, at global route before its repair
     - n/a
     - -43.9 ps

Setup endpoints at global route, worst first, as read from a report on
``5_grt.odb`` with global-route parasitics::

  u_regs.u_rdata_icg.u_icg/ENA              -353.9 ps
  g_ctl[3].wdata[32]/D                      -207.2 ps (32 g_ctl endpoints)
  u_rr2.u_bank0.u_icg.u_icg/ENA             -160.3 ps
  u_regs.part_done/D                        -143.1 ps
  u_regs.part_rdata[39]/D                   -136.8 ps (46 endpoints)
  u_rrN.rr_data[*]/D                     to -46.7 ps (182 endpoints)
  u_rrN.drop_count[*]/D                  to -41.2 ps

Causes read from the paths:

- ``u_ch3/sts_ack`` into the enable of ``u_regs.u_rdata_icg``: the partition
  launches the acknowledge about 500 ps after its ``core_clk`` pin (180 ps
  of slew at its output pin), the path crosses about 640 um to the register
  port and through four gates, and the gate's clock pin sits at about
  390 ps, ahead of the registers. This is the kind of path that the
  read-return change took out for ``rr_ready`` (r11: -11.9 ps); it needs the
  same treatment, an acknowledge registered beside each partition or a
  capture of ``sts_rdata`` without a clock gate.
- ``u_regs.ctl_wdata`` into ``g_ctl[3]``: the launch leaf in the register
  port was raised by eleven balancing buffers to 639 ps while the capture
  leaf beside ``u_ch3`` sits at 532 ps (106 ps against setup), and the
  650 um route ends in a 242 ps unbuffered hop into a NAND2x1 of the stage's
  load mux. The stage's full cycle is lost to the skew and the wire.
- ``part_rdata`` and ``part_done``: ``sts_rdata`` and ``sts_ack`` from the
  far partitions, launched late by the partitions' delayed pins.
- ``rr_data``: ``rr_ready`` now selects 256 register inputs per channel from
  the port's 420 ps budget, a fanout that the flow buffers at a cost of up
  to 47 ps.
- The hold buffers grew (6,729 against the trial's 3,763 on the same
  partition views with the RTL of r11), mostly on the atom paths from the
  partitions into ``u_rrN`` (1,168) and on ``u_rr1`` into its SRAMs
  (1,659), which was not read further.

Next: a registered acknowledge and read data beside each partition (or no
clock gate on the read-data capture), a balancing target that does not
raise the register port's leaves above the ``g_ctl`` leaves, and the atom
re-registers clocked from the partitions' trunk, as the design review of the
changes from the routed builds (finding 1) proposes.
