=========================================================
r09: top with chains by clock leaf and split clock leaves
=========================================================

The top was rebuilt from synthesis by the flow of commit ed1c626 on the
RTL of commit b23088f, with the partition views of build r08. Each change
answers a miss of build r07:

- The partitions' status registers are placed beside their loads in the
  register port and the sequencer (r07: setup -233.5 ps at SS into the enable
  of ``u_regs.u_ctl_icg``).
- The SRAMs' clock gates are ICGx3 (r07: 471.7 ps of slew at the output of an
  ICGx1 at SS).
- The tree stage splits clock leaves wider than 45 um (12 copies) and saves
  ``4_tree.odb``; repair runs in a session of its own (r07: 141.3 ps of
  clock-pin slew at TT on 53 pins).
- The four top chains are reordered after the tree so that the registers of
  one clock leaf follow each other (about 100 leaves a chain).
- In scan shift the resets take no clock and keep the 800 ps bound without a
  hold check (r07: removal -106.8 ps at SS).

.. image:: dqrx_top_route.png

Tried and dropped
=================

A first pass of this build put each SRAM clock gate at the SRAM's clock pin.
The SRAMs were then clocked about 180 ps after the bank registers that feed
them: before repair 5,166 hold endpoints at FF, 1,671 of them SRAM write-data
inputs at -180 ps, and the second hold round needed 9,546 buffers and stopped
at the resizer's limit. The run was stopped at global routing, and the gates
were left where the placer puts them, beside the bank registers, at the
larger size.

Scan chains by leaf
===================

On the first pass's tree before repair (a session of the flow's own at both
corners, placement parasitics), 5,166 endpoints were under 0 ps of hold at
FF. About 100 were scan inputs. The rest were data inputs: 1,671 SRAM
write-data inputs (the dropped gate placement), 1,283 registers of
``u_rr1`` to ``u_rr3`` fed by the top's registers and SRAMs, 503 fed by the partitions'
atoms, 1,372 PHY and scan inputs of the partitions (left out of the flow's
hold repair, see the constraints), and the register port's inputs
(``reg_wdata`` into ``u_regs.wdata_q``, whose clock arrives late against the
mean of the core clock's port registers). On the final pass the first repair
round found 5,560 endpoints, against 6,790 in r07, so ordering the chains by
leaf took the scan inputs out of the hold repair but left the count of hold
buffers about where it was.

======================  =============
Stage                   Hold buffers
======================  =============
Repair after the tree   7,959 (stopped at the resizer's limit) and 4,323
Global route, repair    862
Total                   13,144 (r07: 11,448)
======================  =============

The router left no violation. The final database has 40,662 standard cells
(5,190.5 um2).

Sign-off
========

Two runs on the final layout: ``signoff run signoff/dqrx_top.toml --only``
every group but drc and lvs (``-j 6``), and ``--only drc,lvs`` (``-j 2``),
started together.

======================  ===========================================================
Check                   Result
======================  ===========================================================
lock, design, bench,    pass
coverage, mutants,
gatesim, size, equiv,
rtl, structure,
crossings, placement,
macros, grid, power,
corners, parasitics
lvs                     pass (metal and vias traced to the cells' and blocks' pins)
ir                      both drops pass; failed only on the pending row of the
                        r05 VSS drop, which this build no longer has
slack                   setup -140.7 ps at SS on 73 endpoints
                        (``sts_wclk_reset_q[3]`` into the enable of
                        ``u_regs.u_ctl_icg``); hold -68.6 ps at FF on 80
                        endpoints and -25.2 ps at TT on 1 (``reg_wdata[12]``
                        into ``u_regs.wdata_q[12]``); scan_shift: setup -3.86 ns,
                        output setup -2.76 ns and hold -292.2 ps, timed against
                        the partitions' functional clocks (a ``tool:`` row)
electrical              104 pins over 320 ps at SS, worst 351.5 ps at
                        ``place11198/A``; 65 at TT and 78 at FF. The SRAM clock
                        gates pass.
======================  ===========================================================

Later in the same runs: routing, constrained, exceptions, goals and drc pass
(drc in 8,074 s). ``clocks`` is open on CORE_CLK port skew only (172.0 ps at
SS against 41.7 ps, 610 of 1,148 port registers; ``u_regs.wdata_q[12]`` at
923.9 ps against a mean of 751.9 ps); clock-pin slew passes. ``sdc`` is open
on the PHY and partition scan budgets (a ``tool:`` row). ``levels`` failed
only on the pending row for the partition's whole run, which now passes, and
``record`` is open. The first run's verdict was SIGNOFF FAIL (21 passed;
failed ir and levels on removed rows).

Own scripts
===========

==========================================  ===============  ==================
Figure                                      Limit            Measured
==========================================  ===============  ==================
Utilization                                 at most 52%      53.7%
SLVT share of cells                         at most 25%      9.4%
SRAM clock pins behind their own gate       all 10           10
Scan shift, 36 chains                       every chain      36 of 36 pass
Flat setup, SS (high_rate, low_rate)        at least 0       -140.7 ps
Flat hold, FF (high_rate, low_rate)         at least 0       -75.8 ps
Core-clock insertion, flat, SS              under 600 ps     983.5 ps
Core-clock skew, flat, SS                   under 100 ps     261.6 ps
Word-clock insertion, flat, SS              under 420 ps     549.9 ps
Flat scan_shift, SS                         at least 0       setup -584.8 ps,
                                                             hold -425.8 ps
==========================================  ===============  ==================

Flat hold also reads -349.6 ps at SS and -205.4 ps at FF on the partitions'
WCLK_H to WCLK_F rate-switch crossing into ``u_ctrl/u_sync_rate_wclk/meta``,
whose hold the partition's constraints skip and the top's, read flat, do not.
Flat setup in scan_shift misses on the 800 ps reset bound, which the
constraints of this build apply in shift as well; flat hold in scan_shift
misses from the partitions' atoms into the bank registers, between the two
levels' SCAN_CLK trees.
