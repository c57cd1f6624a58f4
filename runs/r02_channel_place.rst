========================================
r02: partition placed at the real clocks
========================================

The partition (TAPS = 2) was taken from ORFS synthesis through the project's
own stages: floorplan, scan swap, power grid, global placement, then scan
stitching, repair and detailed placement (``make place-channel``), with the
slow-corner libraries, 5% derates, the specification's uncertainty and ideal
clocks with placement parasitics.

Floorplan
=========

The core is 177.12 x 88.56 um (2:1, long edge south). It was sized from
7,322 um2 of synthesized cells without synthesis buffers, plus 613 um2 for the
scan flops and a 15% margin, at 58%. Placement ended at 52.8% utilization with
58,818 cells (8,275.5 um2), so the margin for the clock tree and repair is
still unused. The floorplan check (``scripts/check_floorplan.tcl``) passed
every item: the pins sit in eight slices in DQ order on M5 along the south
edge, the clocks and resets at the south centre beside the fenced clock root,
and the eight chains hold 7 x 1,028 to 1,030 word-clock flops and 1,203
core-clock flops, each within one domain.

.. image:: dqrx_channel_place.png

Results
=======

===========  ========  ========  ==========  ==========
Mode         WCLK_F    WCLK_H    CORE_CLK    SCAN_CLK
===========  ========  ========  ==========  ==========
high_rate    +141.7    +289.3    +79.8       n/a
low_rate     +288.8    +289.3    +79.8       n/a
scan_shift   +288.8    +289.3    n/a         +155.8
===========  ========  ========  ==========  ==========

Setup WNS in ps at SS; TNS is 0 in every mode. Hold with ideal clocks at FF is
+5.7 ps (+13.5 ps in ``scan_shift``) and has not been repaired. The worst
setup paths run from the FIFO's read-start mark into the gearbox residue
(+79.8 ps, 9 levels) and from the decode error flags into the error counters
(+141.7 ps, 9 levels). The accumulate-and-saturate stage has +249 ps.

Decisions
=========

SLVT is left out of synthesis. With it, 29% of the synthesized cells were
SLVT, above the 25% limit, and placed timing without it is still positive.
WCLK_F is written as 916.65 ps so that it and the 1833.3 ps WCLK_H share a
common period and are timed as synchronous.

Guiding each DQ pin's registers into its own slice region was tried and
dropped. The placer treats such regions as blocked to all other cells
(GPL-0301), so the slice structure holds at the pins, chains and clock root
only, and one DQ pin's logic spreads over several slices.

Not checked
===========

No clock tree, no routing and no extracted parasitics. Hold is unrepaired.
The Liberty views written for the top are from this placed, ideally clocked
database, so their figures are estimates.
