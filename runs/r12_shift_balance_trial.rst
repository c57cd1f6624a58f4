================================================
r12 trial: scan-clock balancing on r11's database
================================================

What ran: ``flow/top/shift_balance.tcl`` as committed with this record, alone,
on build r11's ``4_cts.odb`` (after the tree, balancing and repair; the
partitions' scan clock pins still on the net that repair built from the
``scan_clk`` port, since r11 had no scan-clock trunk), with the partitions'
shift views ``dqrx_channel_shift_SS.lib`` and ``dqrx_channel_shift_FF.lib``
and the top's ``scan_shift`` constraints, on placement parasitics. Nothing
was routed and no sign-off was run on the result; the top flow with the
trunk and this stage has not yet reached GDS.

Side A is the worst hold slack of the scan_shift paths that start at a
partition's pins, side B of those that end at them, in ps. For r11 sign-off
read on its final layout, at SS_shift, A -463.2 / -264.1 / -83.9 / -0.4 ps
and B +511.7 / +363.3 / +150.6 / +100.2 ps (u_ch0 to u_ch3), so these
placement figures differ from sign-off's by up to about 130 ps.

Findings:

- The first try with BUFx2 chains, kept out of the port band by its fence,
  met 53 ps a buffer against a guess of 20 ps. With the chains in the band
  and BUFx4 at the pins the rounds measured 20 to 42 ps a buffer at SS, and
  the FF corner's delay at 0.41 to 0.57 of SS.
- The two sides' sum at FF before any move is +1.9, +24.4, +51.8 and +19.8 ps
  (u_ch0 to u_ch3), and the derates on the delay added to one side's clock
  take from it: u_ch0 ends at -73.4 ps (B at SS) and -48.2 ps (A at FF).
  Balancing alone cannot pass u_ch0 and u_ch1; hold buffers on one side of
  them will be needed.

The stage's report (``reports/4_shift_balance.rpt``)::

  before balancing (placement parasitics)
    u_ch0 SS A   -578.3 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 SS B    641.3 ps  phy_sample0[201] -> u_ch0/phy_sample[201]
    u_ch0 FF A   -415.2 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 FF B    417.1 ps  phy_sample0[442] -> u_ch0/phy_sample[442]
    u_ch1 SS A   -319.1 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 SS B    457.4 ps  phy_sample1[201] -> u_ch1/phy_sample[201]
    u_ch1 FF A   -261.6 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 FF B    286.0 ps  phy_sample1[442] -> u_ch1/phy_sample[442]
    u_ch2 SS A     11.7 ps  u_ch2/atom_valid -> u_rr2.hold_valid[0]$_SDFF_PN0_/D
    u_ch2 SS B    148.3 ps  phy_sample2[201] -> u_ch2/phy_sample[201]
    u_ch2 FF A    -30.2 ps  u_ch2/atom_valid -> u_rr2.hold_valid[0]$_SDFF_PN0_/D
    u_ch2 FF B     82.0 ps  phy_sample2[442] -> u_ch2/phy_sample[442]
    u_ch3 SS A     82.8 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 SS B     60.0 ps  phy_sample3[201] -> u_ch3/phy_sample[201]
    u_ch3 FF A     21.0 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 FF B     -1.2 ps  phy_sample3[442] -> u_ch3/phy_sample[442]
  round 1: u_ch0 moves +396.0 ps at SS for a worst slack of -19.2 ps
  round 1: u_ch1 moves +269.4 ps at SS for a worst slack of 7.8 ps
  round 1: u_ch2 moves +55.8 ps at SS for a worst slack of 25.6 ps
  round 1: u_ch3 moves -10.8 ps at SS for a worst slack of 9.6 ps
  round 1: 0 buffers ahead of the scan-clock NAND, at the pins u_ch0 16, u_ch1 11, u_ch2 2, u_ch3 0
  after round 1
    u_ch0 SS A   -179.8 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 SS B    194.6 ps  phy_sample0[201] -> u_ch0/phy_sample[201]
    u_ch0 FF A   -183.7 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 FF B    158.1 ps  phy_sample0[442] -> u_ch0/phy_sample[442]
    u_ch1 SS A    -36.5 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 SS B    140.5 ps  phy_sample1[201] -> u_ch1/phy_sample[201]
    u_ch1 FF A    -97.6 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 FF B    102.4 ps  phy_sample1[442] -> u_ch1/phy_sample[442]
    u_ch2 SS A    160.9 ps  u_ch2/phy_code[110] -> phy_code2[110]
    u_ch2 SS B     40.0 ps  phy_sample2[201] -> u_ch2/phy_sample[201]
    u_ch2 FF A     19.7 ps  u_ch2/atom_valid -> u_rr2.hold_valid[0]$_SDFF_PN0_/D
    u_ch2 FF B     25.8 ps  phy_sample2[442] -> u_ch2/phy_sample[442]
    u_ch3 SS A     81.8 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 SS B     59.9 ps  phy_sample3[201] -> u_ch3/phy_sample[201]
    u_ch3 FF A     20.2 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 FF B     -1.2 ps  phy_sample3[442] -> u_ch3/phy_sample[442]
  round 1: 41.7 ps a buffer at SS, FF at 0.50 of SS
  round 2: u_ch0 moves +252.0 ps at SS for a worst slack of -58.1 ps
  round 2: u_ch1 moves +159.0 ps at SS for a worst slack of -18.5 ps
  round 2: u_ch2 moves +6.0 ps at SS for a worst slack of 22.7 ps
  round 2: u_ch3 moves -22.0 ps at SS for a worst slack of 9.3 ps
  round 2: 1 buffers ahead of the scan-clock NAND, at the pins u_ch0 7, u_ch1 5, u_ch2 1, u_ch3 0
  after round 2
    u_ch0 SS A    -39.4 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 SS B     29.5 ps  phy_sample0[201] -> u_ch0/phy_sample[201]
    u_ch0 FF A   -101.5 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 FF B     62.9 ps  phy_sample0[442] -> u_ch0/phy_sample[442]
    u_ch1 SS A     57.1 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 SS B     27.8 ps  phy_sample1[201] -> u_ch1/phy_sample[201]
    u_ch1 FF A    -42.5 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 FF B     37.3 ps  phy_sample1[442] -> u_ch1/phy_sample[442]
    u_ch2 SS A    135.9 ps  u_ch2/sts_ack -> u_regs.part_done$_SDFF_PN0_/D
    u_ch2 SS B     30.6 ps  phy_sample2[201] -> u_ch2/phy_sample[201]
    u_ch2 FF A     21.4 ps  u_ch2/atom_valid -> u_rr2.hold_valid[0]$_SDFF_PN0_/D
    u_ch2 FF B     20.3 ps  phy_sample2[442] -> u_ch2/phy_sample[442]
    u_ch3 SS A     60.5 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 SS B     76.1 ps  phy_sample3[201] -> u_ch3/phy_sample[201]
    u_ch3 FF A      8.7 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 FF B      8.2 ps  phy_sample3[442] -> u_ch3/phy_sample[442]
  round 2: 22.7 ps a buffer at SS, FF at 0.57 of SS
  round 3: u_ch0 moves +83.0 ps at SS for a worst slack of -54.1 ps
  round 3: u_ch1 moves +45.0 ps at SS for a worst slack of -17.2 ps
  round 3: u_ch2 moves -1.0 ps at SS for a worst slack of 20.9 ps
  round 3: u_ch3 moves +0.0 ps at SS for a worst slack of 8.2 ps
  round 3: 0 buffers ahead of the scan-clock NAND, at the pins u_ch0 4, u_ch1 2, u_ch2 0, u_ch3 0
  after round 3
    u_ch0 SS A     52.4 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 SS B    -73.4 ps  phy_sample0[201] -> u_ch0/phy_sample[201]
    u_ch0 FF A    -48.2 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 FF B      3.3 ps  phy_sample0[442] -> u_ch0/phy_sample[442]
    u_ch1 SS A    169.4 ps  u_ch1/sts_wclk_reset -> sts_wclk_reset_q[1]$_SDFF_PN1_/D
    u_ch1 SS B    -24.2 ps  phy_sample1[201] -> u_ch1/phy_sample[201]
    u_ch1 FF A    -15.5 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 FF B      7.1 ps  phy_sample1[442] -> u_ch1/phy_sample[442]
    u_ch2 SS A    135.9 ps  u_ch2/sts_ack -> u_regs.part_done$_SDFF_PN0_/D
    u_ch2 SS B     30.5 ps  phy_sample2[201] -> u_ch2/phy_sample[201]
    u_ch2 FF A     21.4 ps  u_ch2/atom_valid -> u_rr2.hold_valid[0]$_SDFF_PN0_/D
    u_ch2 FF B     20.3 ps  phy_sample2[442] -> u_ch2/phy_sample[442]
    u_ch3 SS A     60.5 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 SS B     76.0 ps  phy_sample3[201] -> u_ch3/phy_sample[201]
    u_ch3 FF A      8.7 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 FF B      8.1 ps  phy_sample3[442] -> u_ch3/phy_sample[442]
  round 3: 39.5 ps a buffer at SS, FF at 0.41 of SS
  buffers ahead of the scan-clock NAND: 1
  buffers at the partitions' scan clock pins: u_ch0 27, u_ch1 18, u_ch2 3, u_ch3 0

Partial build with the trunk
============================

A build of the top flow at commit 223822d (constraints as committed at
a0ccd20, over a synthesis whose scan_shift constraints still held a false
path that was taken out before the commit) ran from placement through the
tree, balancing, repair and this stage; it stopped there with the session,
so nothing was routed and sign-off did not run. With the partitions' scan
clock pins on the trunk, the four partitions came out alike, 100 to 180 ps
late at SS against the top's registers (A high, B low), and the stage put 11
buffers ahead of the scan-clock NAND and 7 at the pins. Worst scan_shift hold
per partition afterwards, placement parasitics: -32.0, -15.4, -2.4 and
-4.3 ps (u_ch0 to u_ch3, all at FF).

The build then finished global routing before the session ended. Its repair
there ended at setup -141.2 ps at SS (start -182.9 ps at
u_regs.ctl_req[3]; worst at the end u_regs.ctl_wdata[57], 109 endpoints),
against -88.8 ps at the same point of r11. The paths were not read before the
session ended, so it is not yet known whether the slew limit, the synthesis
difference or the new stage caused the change.

The stage's report of that build::

  before balancing (placement parasitics)
    u_ch0 SS A    120.7 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 SS B   -104.3 ps  phy_sample0[201] -> u_ch0/phy_sample[201]
    u_ch0 FF A     50.5 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 FF B    -93.2 ps  phy_sample0[442] -> u_ch0/phy_sample[442]
    u_ch1 SS A    263.7 ps  u_ch1/sts_wclk_reset -> sts_wclk_reset_q[1]$_SDFF_PN1_/D
    u_ch1 SS B   -102.2 ps  phy_sample1[201] -> u_ch1/phy_sample[201]
    u_ch1 FF A    139.3 ps  u_ch1/phy_code[110] -> phy_code1[110]
    u_ch1 FF B    -91.3 ps  phy_sample1[442] -> u_ch1/phy_sample[442]
    u_ch2 SS A    282.1 ps  u_ch2/phy_code[110] -> phy_code2[110]
    u_ch2 SS B   -104.7 ps  phy_sample2[201] -> u_ch2/phy_sample[201]
    u_ch2 FF A    141.3 ps  u_ch2/phy_code[110] -> phy_code2[110]
    u_ch2 FF B    -93.6 ps  phy_sample2[442] -> u_ch2/phy_sample[442]
    u_ch3 SS A    280.0 ps  u_ch3/phy_code[110] -> phy_code3[110]
    u_ch3 SS B   -102.2 ps  phy_sample3[201] -> u_ch3/phy_sample[201]
    u_ch3 FF A    139.3 ps  u_ch3/phy_code[110] -> phy_code3[110]
    u_ch3 FF B    -91.4 ps  phy_sample3[442] -> u_ch3/phy_sample[442]
  round 1: u_ch0 moves -72.0 ps at SS for a worst slack of -21.5 ps
  round 1: u_ch1 moves -115.2 ps at SS for a worst slack of 23.9 ps
  round 1: u_ch2 moves -117.6 ps at SS for a worst slack of 23.7 ps
  round 1: u_ch3 moves -115.2 ps at SS for a worst slack of 23.8 ps
  round 1: 5 buffers ahead of the scan-clock NAND, at the pins u_ch0 2, u_ch1 0, u_ch2 0, u_ch3 0
  after round 1
    u_ch0 SS A     66.7 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 SS B    -69.5 ps  phy_sample0[201] -> u_ch0/phy_sample[201]
    u_ch0 FF A     21.3 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 FF B    -73.1 ps  phy_sample0[442] -> u_ch0/phy_sample[442]
    u_ch1 SS A    163.2 ps  u_ch1/sts_wclk_reset -> sts_wclk_reset_q[1]$_SDFF_PN1_/D
    u_ch1 SS B    -15.6 ps  phy_sample1[201] -> u_ch1/phy_sample[201]
    u_ch1 FF A     34.9 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 FF B    -40.8 ps  phy_sample1[442] -> u_ch1/phy_sample[442]
    u_ch2 SS A    191.0 ps  u_ch2/sts_ack -> u_regs.part_done$_SDFF_PN0_/D
    u_ch2 SS B    -18.0 ps  phy_sample2[201] -> u_ch2/phy_sample[201]
    u_ch2 FF A     92.1 ps  u_ch2/phy_code[110] -> phy_code2[110]
    u_ch2 FF B    -43.0 ps  phy_sample2[442] -> u_ch2/phy_sample[442]
    u_ch3 SS A    194.8 ps  u_ch3/phy_code[110] -> phy_code3[110]
    u_ch3 SS B    -15.5 ps  phy_sample3[201] -> u_ch3/phy_sample[201]
    u_ch3 FF A     90.2 ps  u_ch3/phy_code[110] -> phy_code3[110]
    u_ch3 FF B    -40.8 ps  phy_sample3[442] -> u_ch3/phy_sample[442]
  round 1: 18.3 ps a buffer at SS, FF at 0.67 of SS
  round 2: u_ch0 moves -70.0 ps at SS for a worst slack of -25.9 ps
  round 2: u_ch1 moves -56.0 ps at SS for a worst slack of -3.0 ps
  round 2: u_ch2 moves -100.0 ps at SS for a worst slack of 24.4 ps
  round 2: u_ch3 moves -97.0 ps at SS for a worst slack of 24.5 ps
  round 2: 5 buffers ahead of the scan-clock NAND, at the pins u_ch0 1, u_ch1 2, u_ch2 0, u_ch3 0
  after round 2
    u_ch0 SS A     -6.2 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 SS B    -11.3 ps  phy_sample0[201] -> u_ch0/phy_sample[201]
    u_ch0 FF A    -18.1 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 FF B    -41.3 ps  phy_sample0[442] -> u_ch0/phy_sample[442]
    u_ch1 SS A     54.5 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 SS B     16.2 ps  phy_sample1[201] -> u_ch1/phy_sample[201]
    u_ch1 FF A      9.6 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 FF B    -24.7 ps  phy_sample1[442] -> u_ch1/phy_sample[442]
    u_ch2 SS A     54.8 ps  u_ch2/atom_valid -> u_rr2.hold_valid[0]$_SDFF_PN0_/D
    u_ch2 SS B     65.8 ps  phy_sample2[201] -> u_ch2/phy_sample[201]
    u_ch2 FF A     17.2 ps  u_ch2/atom_valid -> u_rr2.hold_valid[0]$_SDFF_PN0_/D
    u_ch2 FF B      3.7 ps  phy_sample2[442] -> u_ch2/phy_sample[442]
    u_ch3 SS A     38.6 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 SS B     68.3 ps  phy_sample3[201] -> u_ch3/phy_sample[201]
    u_ch3 FF A     -7.4 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 FF B      5.9 ps  phy_sample3[442] -> u_ch3/phy_sample[442]
  round 2: 28.2 ps a buffer at SS, FF at 0.49 of SS
  round 3: u_ch0 moves -23.0 ps at SS for a worst slack of -30.1 ps
  round 3: u_ch1 moves -35.0 ps at SS for a worst slack of -7.6 ps
  round 3: u_ch2 moves -14.0 ps at SS for a worst slack of 10.3 ps
  round 3: u_ch3 moves +14.0 ps at SS for a worst slack of -1.0 ps
  round 3: 1 buffers ahead of the scan-clock NAND, at the pins u_ch0 0, u_ch1 0, u_ch2 1, u_ch3 1
  after round 3
    u_ch0 SS A    -25.2 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 SS B      5.4 ps  phy_sample0[201] -> u_ch0/phy_sample[201]
    u_ch0 FF A    -28.6 ps  u_ch0/sts_wclk_reset -> sts_wclk_reset_q[0]$_SDFF_PN1_/D
    u_ch0 FF B    -32.0 ps  phy_sample0[442] -> u_ch0/phy_sample[442]
    u_ch1 SS A     35.4 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 SS B     32.9 ps  phy_sample1[201] -> u_ch1/phy_sample[201]
    u_ch1 FF A     -1.0 ps  u_ch1/atom_valid -> u_rr1.hold_valid[0]$_SDFF_PN0_/D
    u_ch1 FF B    -15.4 ps  phy_sample1[442] -> u_ch1/phy_sample[442]
    u_ch2 SS A     59.1 ps  u_ch2/atom_valid -> u_rr2.hold_valid[0]$_SDFF_PN0_/D
    u_ch2 SS B     56.4 ps  phy_sample2[201] -> u_ch2/phy_sample[201]
    u_ch2 FF A     20.4 ps  u_ch2/atom_valid -> u_rr2.hold_valid[0]$_SDFF_PN0_/D
    u_ch2 FF B     -2.4 ps  phy_sample2[442] -> u_ch2/phy_sample[442]
    u_ch3 SS A     42.7 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 SS B     59.2 ps  phy_sample3[201] -> u_ch3/phy_sample[201]
    u_ch3 FF A     -4.3 ps  u_ch3/atom_valid -> u_rr3.hold_valid[0]$_SDFF_PN0_/D
    u_ch3 FF B     -0.0 ps  phy_sample3[442] -> u_ch3/phy_sample[442]
  round 3: 19.1 ps a buffer at SS, FF at 0.55 of SS
  buffers ahead of the scan-clock NAND: 11
  buffers at the partitions' scan clock pins: u_ch0 3, u_ch1 2, u_ch2 1, u_ch3 1
