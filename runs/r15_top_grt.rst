======================================================
r14 and r15 top: acknowledge stage and a wider channel
======================================================

What ran: the top flow on the partition views of build r14, twice, from
synthesis to global route. r14 ran the flow of commit 0be8092 on the RTL of
commit f3a2d6f: the acknowledge and read data registered beside each
partition, the read-data capture by a load enable, the request fields in a
box between the middle banks, and the core reset synchronizer left on its
early leaf. r15 added the changes of commit 16ea264 (floorplan and read-data
box, below) and went on to detailed routing.

On r14 the repair after the tree left setup at -5.5 ps at SS on placement
parasitics, but global route read -501.8 ps before repair. The paths
(a global route of ``4_shift.odb`` in a session of its own) showed long
detours: ``g_ctl[3].rdata`` reached ``u_regs.part_rdata`` through a 199 ps
unbuffered hop into the read mux (-452.2 ps), and the synchronous reset
reached the control stage of ``u_ch3`` through a wire of 831 ps slew
(-435.6 ps). The partitions take every layer up to M6, so the 8 um channel
between them and the banks was the only run for horizontal wires through
the middle rows. r14 was stopped in its global-route repair.

r15 widens that channel to 20 um (the banks move up and the die stays at
804.8 by 196.6 um, which the 52% utilization sets), and captures the read
data in the middle box with the request fields.

.. image:: dqrx_top_r15_grt.png

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - r13
     - r14
     - r15
   * - setup WNS after the tree's repair, placement parasitics
     - n/a
     - -5.5 ps
     - +5.1 ps
   * - CORE_CLK setup WNS at global route, before repair
     - -458.9 ps (r13 flow's own report)
     - -501.8 ps
     - -178.7 ps
   * - setup WNS after the global-route repair (flow's own report)
     - -260.2 ps
     - stopped
     - -43.2 ps (675 endpoints)
   * - hold buffers at global route (``scripts/hold_buffer_table.tcl``)
     - 6,729 after the tree
     - n/a
     - 6,193

Setup endpoints of r15 as read again from ``5_grt.odb`` on global-route
parasitics after the flow's last placement and incremental route::

  u_regs.ctl_wdata[*]/D           -120.1 ps (62 endpoints)
  u_regs.reg_rdata[*]/D           -115.7 ps
  u_regs.ctl_addr[*]/D             -91.7 ps
  u_seq.part_wdata[*]/D            -86.8 ps
  u_rr3.drop_count[*]/D            -44.6 ps
  u_rr2.rr_data[*]/D               -38.4 ps (83 endpoints)

The worst path now runs from ``u_seq.state`` through the partition-request
load decode in the west column to the request fields 400 um east, a decode
and a wire in one cycle. The next step is a registered load enable for the
request fields. The hold buffers are mostly scan inputs inside the
read-return units (2,500) and the atom paths from the partitions (1,000),
against the specification's budget of about 2,000.

Detailed routing of r15 was started to see its timing after extraction and
stopped by hand before its ninth iteration, when the session's time ran out.
It converged slowly, mostly on M2 to M4 (end-of-line keep-out, shorts and
spacing)::

  iteration   0      1      2      3      4      5      6      7
  violations  24329  8228   6992   3473   2957   2795   2412   2035

against r11's 253 at its fourth iteration and 0 at its ninth. No routed
database, ECO or sign-off came from it. Where the violations lie was not
read, because the router writes its report only at the end.
