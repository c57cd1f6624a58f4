==========================
Appenzell-DQRX integration
==========================

You instance one block, ``dqrx_top``. It holds the four channel partitions
(``u_ch0`` to ``u_ch3``, one hardened ``dqrx_channel`` placed four times),
the ten SRAMs and the top's own logic, on one supply domain. The PHY abuts
its south edge, the fabric's read-return ports leave on the north edge, and
the register port and the test pins enter on the west edge. The top of
build r20 is 804.82 by 207.36 um (specification, Floorplan).

Port behaviour and the registers are specified in the interface document.
This guide covers what you need to place, clock, reset, test, power and
time the block. Release 1.0 contains partition build r19 and top build r23.
Build r23 is the routed layout of build r20 with a fix round for setup and
slew added, and it keeps r20's die, ports, clocks and floorplan. Every
figure below names its build. Where r23 has no figure of its own yet, the
figure of r20 is given.


Instancing
==========

.. list-table:: Ports by edge
   :header-rows: 1
   :widths: 30 10 12 48

   * - Ports
     - Edge
     - Pins
     - Placement
   * - ``phy_sample<n>``, ``phy_valid<n>``, ``phy_code<n>``, ``wclk_f<n>``,
       ``wclk_h<n>``, ``rst_wclk_n<n>``
     - south
     - 4 x 788
     - M5, each pin straight below the partition pin that it feeds, channel 0
       at the west end
   * - ``rr_data<n>``, ``rr_valid<n>``, ``rr_ready<n>``
     - north
     - 4 x 258
     - M5, centred above the gap between channel n's two banks
   * - ``core_clk``
     - north
     - 1
     - M5, in the middle of the edge, between channels 1 and 2
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``rst_core_n``, ``reg_*``
     - west
     - 159
     - M4, centred on the edge

Pin counts follow the port widths of the interface document (Top ports).
Every output is registered. The top's netlist reads ``dqrx_channel`` as a
macro, so a simulation or LVS netlist of the whole block needs the
partition's netlist as well (see Views).

Abutment to the PHY
-------------------

The four partitions stand in a row on the south edge, above a band of about
6 um that holds the port buffers of the PHY ports (specification,
Floorplan). The partitions are less than 12 um apart, and the banks stand
less than 12 um above them. Each PHY pin of the
top sits exactly below the partition pin that it feeds, so your PHY's pins
line up with the partitions' pin slices, eight slices per channel in DQ
order. The partition's sample pins, code pins and ``phy_valid`` (785 a
channel) are on M5 and M3 inside the partition (specification, Floorplan).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 26 26

   * - Clock
     - Port
     - Period
     - Source
     - Insertion budget, SS
   * - WCLK_F<n>
     - ``wclk_f0`` .. ``wclk_f3``
     - 916.6 ps
     - PHY, one per channel
     - under 420 ps, skew 80 ps
   * - WCLK_H<n>
     - ``wclk_h0`` .. ``wclk_h3``
     - 1833.3 ps
     - PHY divider, 2:1 synchronous with WCLK_F<n>
     - under 420 ps, skew 80 ps
   * - CORE_CLK
     - ``core_clk``
     - 833.3 ps
     - fabric PLL
     - under 600 ps, skew 100 ps
   * - SCAN_CLK
     - ``scan_clk``
     - 10 ns
     - test pin, scan shift only
     - none

Periods, budgets and the uncertainty (25 ps for setup, 45 ps on WCLK_H,
10 ps for hold) are from the specification (Clocks, Clock budgets). The word
clocks of different channels are asynchronous to each other and to
CORE_CLK. Inside each partition a glitch-free rate mux picks WCLK_F or
WCLK_H, so the PHY sees only the edges that the mux delivers. During a rate
switch the word clock stops for 1.5 to 2.5 periods of the new clock
(specification, Clock roots).

Insertion counts from the top's port to the registers. The budget is
shared by level as the specification gives it (Clock budgets):

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Part
     - Budget
     - Measured, SS
     - Source
   * - word clock, top port to partition pin
     - 10 ps
     - not measured
     - 
   * - word clock, partition pin to registers
     - 410 ps, skew 80 ps
     - 397.9 ps, skew 47.9 ps
     - build r19
   * - word clock, top port to registers
     - 420 ps, skew 80 ps
     - 401.4 ps, skew 47.9 ps
     - build r23 with r19, flat timing
   * - core clock, top port to each partition pin
     - 250 ps
     - not read since r11
     - 
   * - core clock, partition pin to registers
     - 330 ps, skew 50 ps
     - 295.2 ps, skew 30.7 ps
     - build r19
   * - core clock, through the hierarchy
     - 600 ps, skew 100 ps
     - 645.6 ps, skew 153.1 ps
     - build r23 with r19, flat timing

At FF the core clock reads 420.3 ps of insertion and 87.7 ps of skew
through the hierarchy, and in low_rate the word clock reads 393.7 ps at SS
(build r23 with r19, flat timing). The word clocks meet their budget at
both levels, and the core clock through the hierarchy is a listed miss
(see Open items).


Resets
======

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer in each clock that it resets. Hold each reset for at
least 16 ns with every clock running (specification, Minimum reset length).
That length covers a word-clock reset at the low rate, including the rate
mux's hand-over to WCLK_F and the crossings into the core clock.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Also
   * - ``rst_wclk_n<n>``
     - the word-clock side of channel n: sample port, decoders and error
       counters, adaptation (frozen, codes at 64), training counters,
       partition registers, FIFO write side
     - flushes the FIFO read side and the gearbox, forces the rate mux to
       WCLK_F while low, sets the channel's ``sts_wclk_reset``
   * - ``rst_core_n``
     - the core side of every partition and the whole top, including the
       state store, which the sequencer clears after the reset (about 130
       core cycles)
     - flushes every FIFO write side, sets every ``sts_wclk_reset``, returns
       every channel to the high rate

With AUTO_RELOAD at its reset value a channel's codes are reloaded from the
state store after its word-clock reset. A core reset alone clears that
store, so every channel is then reloaded with codes of 64 (specification,
Reload after a word-clock reset). No port accepts a transfer while the
logic behind it is in reset. The functional constraints bound every reset
from its pin to the synchronizers and time no hold on it.


Scan
====

Synthesis puts a scan flop in place of every functional flop, and the flow
stitches the chains. The reset synchronizers and the rate-mux flops are not
in any chain, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Bits of ``scan_in``, ``scan_out``
     - Chains
     - Clock of their flops in function
   * - [8n+6:8n]
     - 7 of ``u_ch<n>``
     - word clock of channel n
   * - [8n+7]
     - 1 of ``u_ch<n>``
     - CORE_CLK
   * - [35:32]
     - 4 of the top
     - CORE_CLK

Shift as follows:

1. Hold ``rst_core_n`` and every ``rst_wclk_n<n>`` inactive (high) during
   shift and capture.
2. Set ``test_mode`` high. Every test mux then gives its registers SCAN_CLK,
   the reset synchronizers pass their inputs through and every clock gate
   opens.
3. Set ``scan_en`` high to shift and low to capture.
4. Run SCAN_CLK at 10 ns. Every port but the resets has a 2.5 ns budget
   outside the block in shift, at both levels (specification, Port
   budgets).

Only shift is a timed mode. In the functional modes ``test_mode`` and
``scan_en`` must be low. A shift simulation on the final netlists passed
every chain, 36 of 36 at the top (build r20, 30,393 bits compared) and 8 of
8 in the partition (build r19, 3,269 bits compared).


Port budgets
============

A port budget is the time spent outside the block. It counts from the mean
clock arrival at the port registers of that clock, as sign-off measures it,
and the PHY aligns its side to that arrival (specification, Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Ports
     - Budget
     - Clock
   * - ``phy_sample<n>``, ``phy_valid<n>`` in, ``phy_code<n>`` out
     - 350 ps each way
     - WCLK_F<n> (high_rate), WCLK_H<n> (low_rate)
   * - ``rr_data<n>``, ``rr_valid<n>`` out, ``rr_ready<n>`` in
     - 420 ps
     - CORE_CLK
   * - ``reg_*``
     - 375 ps each way
     - CORE_CLK
   * - every port in scan shift
     - 2.5 ns
     - SCAN_CLK

The PHY ports' registers sit inside the partitions. Their mean arrival is
325.0 ps at SS and 195.6 ps at FF for WCLK_F, counted from the partition
pin (build r19). The top's share from its port to the partition pin is
budgeted at 10 ps, so the PHY views align to 335.0 ps at SS and 205.6 ps
at FF (PHY channel views, Timing views). Sign-off puts the mean of the
top's CORE_CLK port registers at 342.0 ps at FF, with 17 of 1,149
registers more than 41.7 ps from it (build r20, see Open items).


Power
=====

The block has one supply domain, VDD and VSS. Its supply pins are the M7
straps that cross the whole die. They join each partition's M6 grid and
the SRAMs' M4 pins (specification, Floorplan). Connect your grid to every
M7 strap.

Static IR drop adds up across the levels, so the budget is shared out
between them (specification, Power and cells). The drops are counted from
the top's M7 pins, so the drop of your own grid down to them comes on top.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - Budget
     - Measured
     - Source
   * - partition
     - 1.0% (6.3 mV)
     - passes (0.36% on build r14)
     - build r19
   * - top
     - 2.0% (12.6 mV)
     - 1.09% (VDD), 1.06% (VSS)
     - build r20
   * - total
     - 3%
     - 1.45% (0.36% and 1.09% added)
     - builds r14, r20

The top's analysis assumes 5 mW for each bank and 2 mW for the store and
the log, 44 mW in all, and carries each partition's own full-load current
at its M6 connections (specification, Power and cells). On the testbench
workload each partition takes about 36.6 mW of cell power at TT in
high_rate, without SRAMs (partition r19 in top r20, run record r22, Idle
power).


Views
=====

``make views`` builds both levels up to their final layout, writes the
views that the layout stages do not keep and collects them in
``build/views/``, one folder a level and one for the PHY. It ends by
checking that every file in the table below is there and not empty.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - ``dqrx_channel/``
     - ``dqrx_top/``
   * - GDS
     - ``dqrx_channel.gds``
     - ``dqrx_top.gds``, the partitions' layout merged in
   * - LEF abstract
     - ``dqrx_channel.lef``
     - ``dqrx_top.lef``
   * - Liberty, functional
     - ``dqrx_channel_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``dqrx_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Liberty, scan shift
     - ``dqrx_channel_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``dqrx_top_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - netlist
     - ``dqrx_channel.v``, and ``dqrx_channel_pg.v`` with supply pins
     - ``dqrx_top.v``, and ``dqrx_top_pg.v`` with supply pins
   * - parasitics
     - ``dqrx_channel_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``dqrx_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - constraints
     - ``dqrx_channel_high_rate.sdc``, ``_low_rate.sdc``, ``_scan_shift.sdc``
     - ``dqrx_top_high_rate.sdc``, ``_low_rate.sdc``, ``_scan_shift.sdc``

``phy/`` holds the PHY channel's abstract, its late and early Liberty views
at each corner, its simulation model and its guide. They are generated from
the top's final layout and the partition views that the top was built with.
The committed views come from top r20 and partition r19, and build r23
keeps r20's ports and pin positions. With these views every PHY pin faces
its port, and the top meets the PHY's timing in both rates at SS and FF
(top r20 with partition r19, PHY channel views, Timing check). That check
was not run on r23.

The corners are the kit's SS, TT and FF. SS at 0.63 V and 100 C is the
corner of record (specification). Each Liberty view is written in a session
that loads only its own corner, from constraints without port drivers, and
carries no on-chip-variation derate. The functional views hold the arcs of
both word clocks, so one view a corner serves high_rate and low_rate. In
high_rate stop WCLK_H<n> at the block's ``wclk_h<n>`` pin, and in low_rate
WCLK_F<n> at ``wclk_f<n>``, as the top does at its partitions. The shift
views hold the block in scan shift with SCAN_CLK alone. The kit has one set
of extraction rules, so the three SPEF files of a level hold the same
parasitics.

Each SDC file is one mode's constraints as the timer read them on the final
layout, at SS and FF together. It names only ports, clocks, library cells
and leaf pins, and every port budget that counts from a register's clock
arrival names that register's clock pin as its reference, so you can read
it without the sign-off procedures or the partition's arrival files. Note
that the top's PHY budgets take the partition's arrival at SS for their
late side and at FF for their early side.

Note the following before you use the views:

- The top's GDS has no SRAM layout, because the kit gives the SRAMs as
  abstracts only. Merge your own SRAM layouts.
- The SRAMs have a typical timing view only, and every SRAM timing figure
  carries a 10% derate (specification, Power and cells). The top's Liberty
  views leave that derate out, together with the 5% on every cell.
- The top's netlist reads ``dqrx_channel`` as a macro. A simulation or LVS
  netlist of the whole block needs ``dqrx_channel.v`` as well.

Open items
==========

The block is not signed off. The partition passes its whole sign-off
(build r19, SIGNOFF PASS, 27 checks). The top's last recorded verdict is
that of build r20, SIGNOFF OPEN with 25 checks passed, and r23's sign-off
figures are not yet recorded. The items below are the misses in the
pending list of sign-off, each with its latest figure.

.. list-table::
   :header-rows: 1
   :widths: 40 22 24 14

   * - Item
     - Target
     - Measured
     - Build
   * - Top setup, SS, functional modes (the core reset's tree from
       ``u_rst_core.sync`` in the west column to ``u_rr2.drop_count``)
     - at least 0
     - -11.1 ps, 2 endpoints in high_rate and in low_rate
     - r20
   * - Top scan_shift hold (atom paths from ``u_ch2`` into ``u_rr2``'s
       bank registers at SS_shift, ``rr_ready1`` into ``u_rr1.rr_data`` at
       FF_shift)
     - at least 0
     - -114.3 ps at SS_shift (3,381 endpoints), -90.1 ps at TT_shift,
       -76.8 ps at FF_shift
     - r20
   * - CORE_CLK port-register skew, FF, functional modes
     - 41.7 ps
     - 47.2 ps, 17 of 1,149 registers over
     - r20
   * - Top signal slew
     - at most 320 ps
     - 382.7 ps at SS, 5 pins in every mode and corner
     - r20
   * - Core-clock insertion and skew through the hierarchy, SS
     - under 600 ps and 100 ps
     - 645.6 ps and 153.1 ps
     - r23 with r19
   * - Flat setup, SS, CORE_CLK
     - at least 0
     - +0.2 ps in both functional modes, met (r20 with r19: -26.5 ps)
     - r23 with r19
   * - Flat scan_shift hold
     - at least 0
     - -233.9 ps at SS (3,694 endpoints), -136.0 ps at FF (5,599
       endpoints)
     - r23 with r19
   * - Rate-mux low phase behind the test mux, STA
     - at least 458 ps
     - 456.43 ps (SS), 456.47 ps (FF)
     - r19
   * - Partition cells
     - 52,000
     - 62,599 routed
     - r19
   * - Top hold buffers and ECO delay cells
     - about 2,000
     - 7,590
     - r23
   * - Idle power of the clock trees up to the ICGs, the ICGs and the
       muxes, TT
     - 5% of full load
     - 6.35%
     - r19 with r20

The fix round of build r23 is aimed at the first and the fourth item. Its
own report reads +0.3 ps of setup at SS once the changed nets are routed
and extracted, with no pin over the slew limit (run record r23, Causes and
fixes). Flat timing of r23 with r19 meets setup with +0.2 ps at SS. Until
r23's sign-off is recorded, the sign-off items in the table carry r20's
figures. The scan_shift hold needs a full rebuild, which r23 does not
contain (run record r23, Scan shift hold, read again).

At the rate-mux output itself the 50-switch netlist simulation passes,
with 458.09 ps at SS and 458.22 ps at FF (partition r19 in top r20, run
record r22, Rate switch). The whole idle-power ratio is 9.67% of full load
against 15% (partition r19 with top r20), so only the clock group's share
is over.

Sign-off cannot judge the PHY and partition scan budgets at the top, which
count from registers inside the partitions. Flat timing stands in for
them. Flat hold in the functional modes passes (+6.1 ps at FF, build r23
with r19). Utilization is met at both levels, 56.31% in the partition
(build r19) and 51.22% at the top (build r23).
