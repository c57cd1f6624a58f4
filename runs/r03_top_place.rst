==================================
r03: top placed at the real clocks
==================================

The top (TAPS = 2) was synthesized with the partitions and SRAMs as black
boxes and taken through the project's own stages (``make place-top``): the
floorplan with the four partitions from their abstract, the ten SRAMs, the
port-buffer band, scan swap and stitching of the top's own four chains, the
grid to M7 and placement. Timing is at SS for setup and FF for hold, with 5%
derates, 10% on the SRAMs, ideal clocks and the partitions read from their
placed-database views.

Floorplan
=========

The core is 823.39 x 198.72 um. It is wider than the plan's 615 um because
each partition came out at 177 x 89 um rather than 132 x 66 um (see r01). The
four partitions stand in a row on the south edge above the port-buffer band,
each with its two banks above it facing inward, and the register port, the
sequencer, the store and the log sit in the west column.

.. image:: dqrx_top_place.png

Results
=======

==========  ==============  ==============  =========================
Mode        CORE_CLK setup  word clocks     worst hold at FF
==========  ==============  ==============  =========================
high_rate   +2.7            +0.2            -32.0 (partition atom to
                                            the bank register)
low_rate    +2.7            +0.2            as high_rate
==========  ==============  ==============  =========================

Slacks in ps; TNS is 0 in both functional modes. The word-clock figure is the
bound on ``rst_core_n`` into ``u_ch3``; the PHY ports have +275.8 ps. The
CORE_CLK path runs from the register port's channel select into the
partition read data.

Not closed
==========

``scan_shift`` is not closed: its report in this run predates the final scan
stitching and shows large negative slack on ``scan_en`` and on the resets in
shift mode. The floorplan check (``make check-floorplan-top``) fails on the
chains (it finds no flop on chains 0 to 3, while the stitching report lists
the top's own chains on ports 32 to 35), on its utilization
figure (it counts the partitions' area as free) and on the aspect target, so
those targets are unchecked at the top. Hold is not repaired. The partition
views are estimates from the placed, ideally clocked partition.
