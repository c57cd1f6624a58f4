==============================
r01: first cell count and TAPS
==============================

Both levels were synthesized with the project's ORFS settings
(``flow/channel/config.mk`` and ``flow/top/config.mk``: WC corner, LVT, RVT and
SLVT, no adder map, hierarchical netlist) as soon as the RTL elaborated. The
partition was run at TAPS = 3, then at TAPS = 2 from a copy of the same RTL
with only the package changed.

Results
=======

==============================  ==========  ==========
Partition (``dqrx_channel``)    TAPS = 3    TAPS = 2
==============================  ==========  ==========
cells                           66,481      60,689
chip area, um2                  8,525       7,764
==============================  ==========  ==========

The top was synthesized at TAPS = 2 with the partitions and SRAMs as black
boxes. It has 21,934 cells, of which 21,920 are its own (the rest are the four
partitions and the ten SRAMs), and 6,136 flip-flops.

TAPS = 2 gives the partition count nearest the 26,000-cell estimate, so TAPS is
set to 2 in ``rtl/dqrx_pkg.sv``. TAPS = 4 and 5 were not synthesized because
every added tap adds about 6,000 cells. After the RTL settled, the partition at
TAPS = 2 synthesized to 59,952 cells. By unit:

===================  ======
Unit                 Cells
===================  ======
``dqrx_adapt``       25,340
``dqrx_decode``       9,424
``dqrx_afifo``        7,492
``dqrx_gearbox``      6,290
``dqrx_train_cnt``    6,275
``dqrx_chan_ctrl``    3,278
``dqrx_ingress``      1,577
``dqrx_clkroot``          8
===================  ======

Diagnosis
=========

The counts are far from the plan's 26,000 and 14,000. The partition holds
about 8,500 flip-flops: the 504-bit sample register, the 280-bit code register,
the adaptation pipeline (partial sums, increments and 17-bit accumulators of 40
codes), shadow, save and override registers of 64 bits per pin, the 8-entry
265-bit FIFO, the gearbox residue and atom registers, and the counters. Each
ASAP7 ``DFFHQNx1`` needs an inverter on its output, and the sign-sign sums of
every code are about 400 cells. No function was cut or padded to approach the
estimate. The partition is above the plan's ceiling of 52,000 cells (twice the
estimate) by 15%, and stays below the 78,000 cells (1.5 times the ceiling) that
sign-off's size check allows for the synthesized netlist. The top is below its
28,000-cell ceiling.

Not checked
===========

TAPS = 4 and 5 were not synthesized, so their counts are extrapolated, not
measured.
