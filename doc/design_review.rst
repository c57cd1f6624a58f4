=====================
Design review results
=====================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every finding below came with a failing case, and
each fix is part of the specification. A second review of the plan, after the
first fixes, found five more cases, which are listed in the second table.

Tests are named by their runs of the top-level testbench (``+test=NAME``).
Layout results come from the partition's build r08
(``runs/r08_channel_eco.rst``), rebuilt unchanged as r10, and the top's build
r11 (``runs/r11_top_trunk.rst``). Items still marked *not run* have no run
behind them.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With the bank write winning over the read, reads run at the write rate,
       so with ``rr_ready`` low 1 cycle in 100 a backlog never drains and atoms
       are dropped.
     - serious
     - The read wins. The write waits beside the bank and a read of a waiting
       atom is served from there. The two-entry queue of this fix was later
       replaced (second review, case 1).
     - ``stall``, ``workload``
   * - 2
     - A stage clocked only on its input valid can never clear its own valid,
       so the last word repeats, the 33rd atom of a burst stays in the gearbox
       and the skid entry freezes.
     - serious
     - Valid, pointer, flush, skid-valid and handshake flops are ungated. A
       gate opens on input valid, own valid or reset, and the gearbox and bank
       gates include their residue and occupancy.
     - ``bursts`` (32 and 64 words give exactly 33 and 66 atoms, no code
       change over 2,000 idle cycles)
   * - 3
     - From an unknown start an ICG latches a stale enable during a
       synchronous reset, so decode, adaptation, the FIFO write pointer and
       the gearbox residue keep their start values.
     - serious
     - Every gate's enable contains its domain's reset, flush logic is
       ungated, and the minimum reset length counts edges after the gate.
     - ``resets``, four-state simulation (``scripts/four_state_sim.sh``:
       no control output unknown after reset, 6,917 samples)
   * - 4
     - Half a WCLK_F period is 458.3 ps against the 458 ps bound, and an AND/OR
       mux shortens every low phase by about 9 ps at SS.
     - serious
     - The rate mux is two matched NAND2 stages with no non-inverting cell
       before its output, hand-instantiated and left alone by repair.
     - ``scripts/rate_mux_pulse.tcl`` on the routed partition (r08): the
       high phase at the mux output widens by 9.5 ps at SS and 1.1 ps at FF,
       so the low phase (448.8 ps at SS) is under the 458 ps bound. The first
       NAND stage drives the larger load. Open. The 50-switch netlist
       simulation is not run.
   * - 5
     - Freezing and then saving and restoring 64 store entries through one
       port takes about 73 WCLK_F cycles against the limit of 64.
     - serious
     - The new rate's state is preloaded into the shadow registers before the
       freeze, the live state is saved in one cycle and the store is written
       after the switch.
     - ``rate_switch``; the 50-switch netlist simulation is not run
   * - 6
     - Through the rate mux, test mux and two gates the code register path
       reads about 440 ps from the clock port against a 350 ps budget.
     - none
     - Not a fault: budgets count from the mean clock arrival at the port
       registers. The port registers of each clock are also placed on one
       ungated branch.
     - Partition sign-off in all three modes (r08, SIGNOFF PASS): the port
       registers of each clock lie within the port-register window at every
       corner (20.1 ps on WCLK_F and 12.3 ps on CORE_CLK at SS), and
       ``clocks`` passes every item. At the top (r11) the core clock's port
       registers lie up to 51.2 ps from their mean at SS, 53.3 ps at TT and
       53.6 ps at FF against 41.7 ps (r10: 48.1 ps at SS and 66.7 ps at FF;
       r09: 172.0 ps). At the
       top the PHY budgets count from
       the partitions' own mean register arrival, which their view sessions
       write, because the top's timer sees the partitions only through their
       Liberty; sign-off's ``sdc`` check cannot judge budgets that count from
       registers inside a block, so flat timing stands in (a ``tool:`` row in
       ``signoff/pending``).
   * - 7
     - The kit's SRAM model charges every clock edge, so ten ungated macros
       take about 34 mW at idle and can break the 15% idle ratio alone.
     - serious
     - Every SRAM clock pin has its own ICG, enabled by an access.
     - ``scripts/sram_clock_gates.tcl`` on the top's final netlist (r11):
       all 10 SRAM clock pins are driven straight from their own ICG (ICGx3
       since r09, for the slew at the pin). The idle-power
       measurement is not run.
   * - 8
     - Tap 5 on symbols 0 and 1 needs symbols 16 and 17 of the previous word,
       which a three-decision history lacks.
     - minor
     - The history holds the last TAPS decisions.
     - TAPS=5 model comparison (``scripts/run_taps5.sh``), ``adapt_model``
   * - 9
     - 14,197 of the 16,384 comparator patterns of a group (those with a
       bubble) have no defined decode, so RTL and netlist may disagree.
     - minor
     - A bubble is a code error and is taken as level 0 for decoding and
       adaptation.
     - ``decode_errors``
   * - 10
     - A 100 ps core-clock skew from the gearbox to the banks needs about
       12,700 hold buffers on the 2,112 bank inputs.
     - minor
     - The atom is re-registered beside the banks, and about 2,000 hold
       buffers are budgeted at the top.
     - Open. The top took 9,077 hold buffers in r05, 11,448 in r07,
       13,144 in r09, 7,847 in r10 and 5,750 in r11, plus 331 delay cells in
       r11's ECO stage (58 in r10). In r11 the partitions hang on a trunk of
       their own and the tree builder adds no delay buffer, so the top's
       registers sit about 620 ps from the port at SS instead of about 1 ns;
       the balancing stage brings them within 23.9 ps of each other and the
       partitions' mean register arrival within 3.2 ps of theirs, and hold
       repair keeps setup slack. Sign-off's hold then passes at every corner
       in both functional modes (+0.1 ps at FF, +9.0 ps at SS;
       ``runs/r11_top_trunk.rst``), but the buffer count stays well over the
       budget of about 2,000.

Second review
=============

Each case held for the plan as fixed by the first review. The fixes are now
part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the banks nearly empty and ``rr_ready`` toggling, writes run at
       half rate and the two-entry shared write queue loses an atom.
     - serious
     - Each bank has its own one-entry holding register, and both banks can
       write in one cycle.
     - ``stall``
   * - 2
     - Nothing realigned the 33-to-32 packing after a reset or a partial read.
     - serious
     - The read-start mark travels through the FIFO. The gearbox discards its
       leftover bits at the mark, and after a flush discards words until the
       next mark.
     - ``partial_read``, ``resets``
   * - 3
     - A word-clock reset alone lost the trained codes, and the next rate
       switch stored bad ones.
     - serious
     - After a word-clock reset the stored live state or baseline is reloaded
       automatically, with adaptation frozen until then. The save register is
       marked invalid and is never written to the store.
     - ``wclk_reset_reload``
   * - 4
     - The top's IR budget left out the current that the partitions draw.
     - serious
     - The top's IR analysis carries each partition's full-load power at its
       M6 supply connections, and the M7 straps are sized for the total.
     - Sign-off's IR check at the top, with each partition at the 26.71 mW
       of its own run: 1.19% on VDD and 1.16% on VSS against 2% (r11, as r10). The
       partition alone drops 0.31%.
   * - 5
     - Ungated wide port registers keep about a third of the flop clocking
       running at idle.
     - serious
     - The code, atom, skid and read-return data registers sit behind ICGs on
       the port branch. The specification budgets idle power by register
       group.
     - The idle-power measurement is not run.

Review of the changes from the routed builds
============================================

Four changes were reviewed against the plan's corrections from the routed
builds: the partition's core clock on its north edge with the top's new
trunk, the control stage ``g_ctl[n]`` with the registered reload decision,
the read-return skid rule, and the resets held in ``scan_shift``. The
read-return cases were simulated on ``dqrx_rr`` alone with Icarus (random
and fixed patterns of ``atom_valid`` and ``rr_ready``, five seeds, about
24,000 atoms each). The handshake cases were worked by hand and checked
against the top-level testbench (``signoff run --only lock,design,bench``,
24 of 24 items passed on the changed RTL). No layout was built for this
review, so the clock figures below rest on r08 and r11.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The atom's launch and capture clocks still share no path. The
       partitions' trunk starts at a root buffer on the ``core_clk`` port
       net, beside the top's clock mux, while the atom registers beside the
       banks (the holding registers in ``u_rr<n>``) hang on the top's tree
       behind ``u_core_nand_out``. The two paths part at the port, so a
       spine running beside those registers adds no common path, and the
       5% derate acts on both whole insertions. At r11's flat insertion at
       FF (462.7 ps) that is about 0.05 x 2 x 462.7 = 46 ps of hold
       pessimism on each of the 2,048 holding-register data inputs, before
       the 10 ps uncertainty. At 600 ps and SS it costs about 60 ps of setup.
     - serious
     - Drive the partitions' trunk from the top's clock mux output, and
       clock each channel's holding registers from the spine tap above its
       partition, through a delay matched to the partition's insertion from
       its ``core_clk`` pin. The common point of the atom path then moves
       to that tap. The scan-clock trunk must meet the same tap arrival in
       shift.
     - Flat timing on the next top build, with the common point of the
       worst atom hold paths reported, and the hold-buffer table grouped by
       launch and capture registers. Open
   * - 2
     - The clock budgets are not shared out between the levels, although
       the plan's corrections say the specification does so. Its clock
       budget table gives only the totals, so neither level has a figure of
       its own to meet. The figures that exist miss the total: the
       partition's core-clock insertion was 379.6 ps in r08 and r11's trunk
       reached the partitions' pins 304.3 ps after the port, 683.9 ps in
       all. Flat, r11 measured 708.7 ps and 124.0 ps of skew at SS against
       600 ps and 100 ps. The move shortens both parts, because the trunk
       no longer crosses the die twice and the partition's core mux now
       sits beside its core registers. Whether it fits is unknown.
     - serious
     - Write each level's share as a limit that its own run checks. For
       example: partition, from ``core_clk`` through its mux to every
       core register, at most 330 ps with 50 ps of skew; top, from the port
       to each partition pin, at most 250 ps, with the four pins within
       10 ps; the top's own registers within 20 ps of the partitions'
       register window on either side. The totals are then 580 ps and
       100 ps. The word clock crosses the top on one unbranched wire per
       channel, so give the top 30 ps of the 420 ps and all 80 ps of skew
       to the partition. This change does not affect the word clock.
     - The partition's own clock report from its ``core_clk`` pin, the
       top's trunk report at each pin, and flat timing for the totals.
       Open
   * - 3
     - SCAN_CLK reaches the core mux from the south pin across the
       partition's height (about 88.6 um). In shift, the core chain's
       registers now get SCAN_CLK later than the word chains' registers by
       that run, and the partition's shift view gives one ``scan_clk`` pin
       for both groups. The top's scan-trunk balancing and the ECO's hold
       delay on ``scan_in[7]`` (r10: -34.5 ps at FF into ``u_ch0``) were set
       against the old arrival. Every shift path between a partition and
       the top (atoms, status and control) starts or ends at a core
       register. ``scan_in[7]`` and ``scan_out[7]`` now sit at the north
       centre, up to about 700 um of route from the west-edge ports for
       ``u_ch3``.
     - minor
     - Balance the top's scan trunk against the SCAN_CLK arrival at the
       partition's core registers, which the shift view must report
       separately from the word registers. Place a buffer on the run to
       the core mux in the floorplan script, so its delay does not depend
       on repair.
     - Sign-off's hold at ``SS_shift`` and ``FF_shift`` at the top, flat
       ``scan_shift`` timing, and the 36-chain scan shift simulation on the
       rebuilt netlists. Open
   * - 4
     - The control stage was worked for a write and a read. ``take`` is
       high in core cycle T, ``sts_ack`` in T+1, ``u_regs`` drops
       ``ctl_req`` at the end of T+1 and ``g_ctl[n]`` at the end of T+2. The
       partition therefore sees the request in T+1 and T+2. In T+2
       ``ack_seen`` still shows ``ack_level`` as sampled at the end of T, and
       ``ack_level`` can fall only after the request has been seen low in the
       word clock. A second accept is therefore impossible, whatever the
       clock ratio. The fastest next request (sequencer in S_SAVE) reaches
       the partition in T+5. A word-clock reset during an access blocks
       ``accept`` and ``take`` through ``core_flush_n``. The request stays in
       ``g_ctl[n]`` and completes after the reset. A core reset clears
       ``g_ctl[n]`` with the register port and the sequencer. Back-to-back
       accesses load the request fields while the request is high, and
       ``ctl_load`` never falls in a cycle with a request up.
     - not a fault
     - None. The rate switch stopped adaptation for at most 19.0 new-clock
       cycles over 10 switches with the stage (64 allowed), which matches
       the specification's estimate of about 20. Add a testbench assertion
       that ``accept`` never rises in the two cycles after ``sts_ack``.
     - ``regs``, ``resets``, ``rate_switch``, ``wclk_reset_reload`` (pass)
   * - 5
     - The store and log selects now favour the register port when both
       ``ce`` are high (``reg_store_ce ? port : sequencer``). The
       specification gives the sequencer priority. The two cannot meet.
       ``reg_store_ce`` is set only in S_DECODE with ``seq_busy`` and
       ``reload_want`` low, the sequencer can start only from the port's own
       command or a reload in that cycle, and ``reg_claim`` holds a reload
       off for the next two. Nothing checks this, so a later change to
       either state machine would let a sequencer write fall silently to
       the port's address.
     - minor
     - Add a testbench assertion that ``reg_store_ce`` and
       ``seq_store_ce`` (and the two log enables) are never high together.
     - ``regs``, ``training``, ``rate_switch`` with the assertion. Open
   * - 6
     - ``reload_pending`` lags the status by one cycle. Suppose a write
       clearing AUTO_RELOAD is performed at the end of cycle D and a
       channel's status sets in D. A reload then starts in D+1, the cycle
       in which ``reg_ack`` reports the write. In the same way a RATE or
       TRAIN_START write decoded in D is accepted, and its procedure runs
       ahead of the reload. Neither order is visible to a master, since the
       word-clock reset is asynchronous. Still, the collision table has no
       row for AUTO_RELOAD. A reload of a wrong channel from a stale
       ``reload_pending`` cannot occur, because a channel's status clears
       four cycles after its reload starts and a reload lasts far longer.
     - minor
     - Add a row to the interface's collision table: an AUTO_RELOAD write
       and a channel's ``sts_wclk_reset`` setting in one cycle leave the
       order free.
     - A ``wclk_reset_reload`` case that clears AUTO_RELOAD around a
       word-clock reset. Open
   * - 7
     - Read-return skid, simulated. Of about 24,000 landings per seed,
       none found the skid full, so the tail entry is free whenever an atom
       lands, as the credit rule implies. All combinations of 0 or 1 skid
       entries with ``rr_ready`` low or high at a landing were covered, and
       2 entries with either ``rr_ready``. Every run kept atom order and
       held ``rr_valid`` and ``rr_data`` until the transfer, with
       ``rr_ready`` held, toggled every cycle, at 60% and at 99%. With
       ``rr_ready`` low and an atom every cycle, 131 atoms were accepted
       and the 132nd dropped. OVERFLOW counted it at the end of the cycle
       after arrival. After a reset in mid-stall no stale atom came out.
     - not a fault
     - None. Note that every landing now clocks one 256-bit skid entry,
       and that the output gate stays open through a stall with the skid
       occupied. That raises full-load power but leaves idle power
       unchanged. Add the free-tail check to the testbench as an assertion.
     - ``stall``, ``workload`` (pass), idle-power measurement (not run)
   * - 8
     - ``rr_valid`` has a synchronous reset. It therefore stays high until
       the first ``core_clk`` edge after ``rst_core_n`` asserts (seen in the
       simulation above). The interface says it is low while
       ``rst_core_n`` is active. This predates the skid change.
     - minor
     - State in the interface that ``rr_valid`` is low from the first
       ``core_clk`` edge after ``rst_core_n`` asserts.
     - ``resets``
   * - 9
     - Resets in ``scan_shift``. The reason that the specification gives
       does not hold. A scan flop's synchronous reset sits in front of D,
       which ``scan_en`` deselects, so a reset that toggles during shift
       clears no chain register. In shift a reset reaches only the rate-mux
       select flops on the raw PHY clocks, whose output the test mux
       blocks, the bypassed reset synchronizers and ICG enables that
       ``test_en`` holds open. The case analysis therefore removes only
       paths that cannot disturb shift, among them the -3.77 ns path from
       ``rst_wclk_n`` to the rate-mux select. Nothing depends on resets
       toggling. The scan shift simulation ties every reset to 1 at both
       levels, and the partitions' shift views and the top hold them at 1
       alike. Capture is not one of the three modes and is not timed. In
       capture, the bypassed synchronizers make each reset pin a
       combinational input to every synchronous reset and gate enable of
       its domain.
     - minor
     - Correct the reason in the specification's Scan section. Extend the
       rule to the whole of test mode (shift and capture), and state that
       capture is not timed.
     - Scan shift simulation (resets at 1), sign-off's ``sdc`` and
       ``constrained`` checks at both levels in ``scan_shift``

After the review, the specification's Scan section took the corrected reason
and rule of finding 9, its sequencer paragraph and the interface's collision
table took findings 5 and 6, and the interface states the ``rr_valid`` reset
behaviour of finding 8. Findings 1, 2 and 3 stay open until a build of both
levels with the changes is timed flat, and the assertions proposed in
findings 4, 5 and 7 are not yet in the testbench.

Review of the acknowledge stage
===============================

The control stage ``g_ctl[n]`` was extended to register ``sts_ack`` and
``sts_rdata`` beside each partition and to drop its request on the
partition's own acknowledge, after global route on build r13 read -353.9 ps
at SS from ``u_ch3/sts_ack`` into the register port's read-data clock gate.
The change was read against the requirements, the specification and the
partition's handshake, and the cases were worked cycle by cycle and traced
in the top-level testbench (``signoff run --only
lock,design,bench,coverage,mutants``: bench 24 of 24, lines 97.977% and
branches 97.613%, mutants 28 of 30 and 18 of 20 of the control set). In a
scratch copy of the testbench seven checks were written, and each was seen
to fire on a bad input and stay quiet on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - #
     - Case and result
     - Severity
     - Action
   * - 1
     - A register-port write and read. The partition's request is low from
       the cycle after ``sts_ack``, ``part_done`` comes one cycle later than
       before and ``part_rdata`` holds the data given with ``sts_ack``.
     - not a fault
     - None.
   * - 2
     - The sequencer's save and restore accesses back to back. The next
       ``ctl_load`` comes two or more cycles after ``ctl_ack``, and the
       partition's synchronized acknowledge stays high about eight cycles
       after ``sts_ack``, so the new request waits in the stage.
     - not a fault
     - None.
   * - 3
     - ``ctl_load`` in the cycle of ``ctl_ack`` on the same channel would
       hold ``acked`` high with the request up and stall the channel (seen
       with a forced load in a scratch bench). It cannot happen:
       ``seq_part_start`` comes two cycles after ``part_done`` at the
       earliest, and the register port loads only while ``seq_busy`` and
       ``reload_want`` are low.
     - note
     - The specification states the rule that a request is loaded only
       while every ``ctl_req`` bit is low.
   * - 4
     - A word-clock reset during an access, and a core reset. The stage
       keeps its request through a flush and the access completes after it
       (``resets`` run, resets 0 to 7 cycles into a write). Every new
       register resets on ``rst_n``.
     - not a fault
     - None.
   * - 5
     - The rate switch stops adaptation for 21.0 new-clock cycles (19.0
       before), against 64.
     - not a fault
     - None.
   * - 6
     - The acknowledge still crosses about 640 um to the register port's
       read-data capture, now from a top register. A clock gate there takes
       its enable well ahead of the registers.
     - note
     - The read-data capture takes a load enable instead of a clock gate.
       Report the stage's acknowledge and read data into ``u_regs`` at
       global route.
   * - 7
     - The checks cannot stay in the testbench. Sign-off's design check
       rejects a testbench that reaches inside the design, and its mutant
       build, which flattens the design, no longer compiles with them.
     - note
     - Move the checks into the RTL as assertions, once they are seen to
       fire in sign-off's own simulator build. Not done.

Review of the request pipeline
==============================

The partition request was given one more register stage in the middle of the
die (``ctl_req_pipe``, ``ctl_we_pipe``, ``ctl_addr_pipe``,
``ctl_wdata_pipe``), and the read data and done flag a second stage beside
the register port's read mux and the sequencer (``part_done_pipe``,
``part_rdata_pipe``), after global route on build r15 read -120.1 ps into
``u_regs.ctl_wdata`` and -115.7 ps into ``u_regs.reg_rdata`` at SS. The
change was read against the requirements, the plan, the specification, the
interface, the partition's side of the handshake and the sequencer. The
cases were worked by hand and then traced in a scratch testbench around
``dqrx_top`` (Icarus, RTL, each channel at its own clock phase, no PHY
traffic), once on the changed RTL and once on the RTL before the change. It
ran register-port accesses to every channel at both rates, a word-clock
reset of ``u_ch3`` in each core cycle from 0 to 24 of a partition write,
eleven rate switches and a partition read issued during a switch. Over 1,373
partition requests it checked that none was loaded while a ``ctl_req`` bit
was high and that none reached a control stage with ``acked`` set. Cycle
numbers count from the cycle in which ``reg_req`` is first high (cycle 0),
or from the cycle of the partition's ``sts_ack`` (A), and hold for the clock
phases of that testbench. The top-level testbench, the four-state and scan
simulations and the layout flow were not run for this review.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - #
     - Case and result
     - Severity
     - Action
   * - 1
     - A register-port write and read of ``GAIN`` on each channel. The port
       loads the request in cycle 2, ``ctl_req`` is high from cycle 3 and
       ``ctl_req_pipe`` from cycle 4, and the partition accepts in cycle 5.
       The word side performs the access in cycle 10 and ``sts_ack`` follows
       in cycle 14 (A). ``ctl_ack`` is high in A+1, ``part_done`` in A+2,
       ``part_done_pipe`` in A+3 and ``reg_ack`` in A+4. ``reg_ack`` came in
       cycle 17 or 18 at the high rate (15 or 16 before the change) and in
       cycles 21 to 23 at the low rate (20 or 21 before), with the right
       data. The requirements give the register port no latency, and the
       interface's Register port rules say that an access can wait many
       cycles and that the port has no timeout.
     - not a fault
     - None.
   * - 2
     - A rate switch makes 19 partition accesses a channel (eight SHADOW
       writes, FREEZE_SAVE, LOAD_RELEASE, eight SAVE reads and
       INVALIDATE_SAVE), 76 in all, as ``ctl_load`` counted in each of ten
       switches. Only the acknowledge of FREEZE_SAVE and the request of
       LOAD_RELEASE lie inside the 64-cycle window. The window therefore
       gains two core cycles (1.67 ns, 1.8 WCLK_F cycles), and up to one
       WCLK_H period more when the later ``ctl_rate`` misses a falling edge
       of the rate mux synchronizer. From the FREEZE_SAVE command to the
       LOAD_RELEASE command at the partition the trace measured 22.0 to 23.0
       WCLK_F cycles on a switch to the high rate (19.0 to 20.0 before) and
       13.0 to 14.5 WCLK_H cycles on a switch to the low rate (12.5 to 13.5
       before). The first update comes one edge after the load, so the
       window as the specification counts it is 23 to 24 cycles against 64.
       The specification's estimate of about 22 is therefore at the low end.
       A switch kept the sequencer busy for 1,510 core cycles on average
       (1,415 before), less than the two cycles an access would add, because
       an early request can wait at the partition's pins for its acknowledge
       synchronizer anyway. Register accesses wait for the
       switch, which the interface allows. The training window stays within
       the specification's 6,800-cycle advice, since its open and close
       accesses add only two cycles to it.
     - not a fault
     - Give the estimate in the specification's Rate switch section as 22
       to 24 cycles. The 50-switch netlist simulation is still not run.
   * - 3
     - Back-to-back accesses, to one channel and to different channels. Over
       1,373 requests ``ctl_req`` was low in the two cycles before every load
       and in the load cycle, no request was loaded with a ``ctl_req`` bit
       high, and no request reached a control stage with ``acked`` set. On
       one channel the next request reaches the partition in A+7 at the
       earliest, as the interface says, and ``acked`` has cleared in A+4. A
       stale acknowledge cannot be taken, because ``ctl_ack`` needs
       ``ctl_req`` of ``ctl_channel``, which is low from A+2, and
       ``ctl_channel`` changes only on a load. On another channel the old
       control stage stops loading fields once its ``ctl_req_pipe`` falls in
       A+3, and the new fields reach ``ctl_*_pipe`` in A+6 at the earliest.
       The rule that keeps ``acked`` from holding a request low still rests
       only on the timing of the two state machines (the registered
       ``seq_part_start`` and the port's wait on ``seq_busy``).
     - not a fault
     - Put both checks into the RTL as assertions: no ``ctl_load`` while a
       ``ctl_req`` bit is high, and no rising ``ctl_req_pipe[n]`` while
       ``g_ctl[n].acked`` is set.
   * - 4
     - A word-clock reset of ``u_ch3`` in cycles 0 to 5 of a high-half
       ``GAIN`` write met the request before the partition accepted it, in
       cycles 6 to 12 after the accept, and from cycle 13 after the take.
       Every write completed after the reset and read back its value, or
       0x666 where the reset came after the write. A reset in cycles 10 to
       12 found the write performed, and it was performed again, as the
       interface's collision table says. A core reset clears the request
       bits of the pipeline at its first edge, and the fields without reset
       take the register port's reset values one edge later, long before
       the store init lets any partition access start. The testbench's
       ``resets`` run asserts its word-clock resets only 0 to 7 cycles into
       a partition write. With the pipeline, six of its eight cases fall
       before the partition sees the request (five before the change), and
       none falls between the word-side access and the take (cycles 10 to
       13 here, later at the low rate), where a write is performed twice.
       The requirements ask for a reset in each cycle of a transfer between
       clocks.
     - serious (testbench)
     - Sweep the reset from cycle 0 to the ``reg_ack`` cycle at both rates,
       and count how often the write is performed.
   * - 5
     - A PART read issued 40 cycles into a rate switch waited in S_DECODE
       for about 1,450 cycles, was loaded only after ``seq_busy`` fell, with
       ``ctl_req`` low for at least three cycles before it, and returned the right
       value. ``reg_claim`` is still low in the S_DECODE cycle of a port
       load, but ``reload_want`` is then low as well, because it is part of
       ``shared_free``. A reload therefore cannot start in that cycle, and
       from the next one ``reg_claim`` holds it off until
       ``part_done_pipe``. The store and log selects are unchanged.
     - not a fault
     - None.
   * - 6
     - Clocks, scan and power. Every new register is on ``core_root``, so it
       shifts on SCAN_CLK in test mode and adds no crossing. The port
       registers (``req_q``, ``reg_ack``, ``reg_rdata``) and the control
       stages are unchanged, so no port budget moves. 135 of the 140 new
       flops have no reset. Each holds a defined value two edges into a core
       reset, because its source is reset, and a scan cell needs no reset, so
       shift and the four-state check are not affected (neither was rerun
       here). All 140 are clocked every cycle on the ungated branch. At build
       r14's idle figure for ungated flops (2.022 mW over 1,364 flops, TT)
       they add about 0.21 mW, 0.12% of full load, which leaves the idle
       ratio near 9.2% against 15%, while the clock-tree group is already
       over its share. Placement boxes the middle stages but leaves
       ``u_regs.ctl_we``, ``ctl_addr``, ``ctl_wdata``, ``part_done_pipe``
       and ``part_rdata_pipe`` free. If one of them settles beside its
       partner in the middle, its hop is short with no logic and takes hold
       buffers, and the logic in the west gets the 400 um wire again, as in
       r15.
     - minor
     - Box the register port's request fields and the second read-data
       stage in the west column. Report both hops, their hold buffers and
       the setup into the pipeline at the next global route.
   * - 7
     - Documents against the RTL. The specification's Crossings section says
       that each wire between the west column and the middle has a cycle
       with no logic. That does not hold for the acknowledge. ``part_rdata``,
       boxed in the middle, is loaded by ``ctl_ack``
       (``sts_ack_q[ctl_channel] & ctl_req[ctl_channel]``) and selected by
       ``ctl_channel``, and ``ctl_req`` and ``ctl_channel`` are register-port
       registers left free to settle in the west. ``g_ctl[n].ack`` also reaches ``ctl_req`` and
       ``part_done`` through that mux from beside each partition, up to
       650 um away. These 69 endpoints follow the pattern that failed in
       r15, and no run has timed them since the change. The Resets section
       says that every other flop has a synchronous reset, and the Scan
       section that every functional flop has one. The 135 new flops have
       none, and neither have the holding, skid and output data registers of
       ``dqrx_rr``. The Idle gating table does not list the pipeline stage.
     - minor
     - Report the 69 endpoints at the next global route. If they fail,
       capture in the middle from signals that are already there: load
       ``part_rdata`` when ``sts_ack_q[n] & ctl_req_pipe[n]`` for some n,
       select by that one-hot bit and register ``part_done`` beside it.
       ``ctl_req`` must still be low for a cycle before the next load, which
       can come in A+4, or ``acked`` holds the next request low. Correct the
       Crossings, Resets, Scan and Idle gating text.

No finding shows a functional fault in the RTL. Finding 4 needs a wider
reset sweep in the testbench, findings 6 and 7 need placement boxes, a
report at the next global route and corrections to the specification, and
finding 7 may need the local capture if those endpoints fail.

Follow-up on build r18
----------------------

Build r18 (``runs/r18_top.rst``) is the first layout of the pipeline RTL.

- Finding 3. Both checks are assertions in the testbench, bound into the
  register port (``tb/dqrx_handshake_checks.sv``). Sign-off's bench rejects
  a bind into the design, so ``make bench-checks`` runs all twelve bench
  runs with them, in CI. No run has fired either of them.
- Finding 4. The ``resets`` run now asserts the word-clock reset of one
  channel in every core cycle of a high-half ``GAIN`` write, from the
  request to ``reg_ack``, at both rates, and checks each outcome against the
  collision table. With seed 2 the write was performed twice in 2 of 19
  cases at the high rate and 2 of 24 at the low rate, as the table allows.
  Reads, commands, sequencer accesses and core resets are not swept, and
  the sweep runs with the reload after a reset switched off.
- Finding 6. The request fields, ``part_rdata_pipe`` and ``part_done_pipe``
  are boxed at the west end of the channel beside the sequencer. At global
  route they settled at a mean x of 59 to 72 um. The second stage's worst
  setup was +75.0 ps and its worst hold +128.8 ps.
- Finding 7. At global route the 64 middle-capture endpoints read -1.8 ps
  at worst (one under 0), ``ctl_req`` +54.2 ps and ``ctl_channel``
  +6.2 ps. After the ECO the flow's own report on the routed layout reads
  +5.6 ps of setup at SS over every endpoint, so the local capture was not
  built. The sign-off run of r18 did not finish. On build r20 sign-off
  reads setup -11.1 ps at SS on 2 endpoints, both on the core reset's tree,
  and none on the request and read-data paths. The Crossings and Resets
  sections of the specification were corrected.
