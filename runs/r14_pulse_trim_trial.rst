============================================
r14 rate-mux pulse: trim loads on the layout
============================================

The partition's pulse target (every phase at the rate-mux output at least
458 ps, half the 916.6 ps WCLK_F period being 458.3 ps) has had three
attempts: matched NAND2 stages (r08, low phase 448.8 ps), two trim loads
chosen from the Liberty tables before the tree (r13, 458.11 and 458.26 ps;
r14, whose new root moved the stages' edges, 456.46 and 456.53 ps), and,
as the third, trim loads chosen on the routed layout from the extracted
parasitics at SS and FF. This record is the third attempt, tried on a copy
of build r14 and not in the flow.

What ran: ``flow/channel/trim.tcl`` timed 50,653 combinations of cells on
the two existing trim positions and a new one at the test mux output
(none, INVx1 to INVx6 and BUFx2 to BUFx6f in SL, L and R), one corner a
session on ``6_final.odb`` with its SPEF, and merged both corners' tables
into a choice. ``flow/channel/trim_apply.tcl`` applied the best choice to a
copy of ``5_eco.odb``, the ECO stage's routing session re-routed the three
nets (no violation) and the final stage re-extracted them.

.. list-table::
   :header-rows: 1

   * - Figure (``scripts/rate_mux_pulse.tcl``)
     - r14
     - r14 with the chosen trim loads
   * - low phase, SS
     - 456.46 ps
     - 457.70 ps
   * - low phase, FF
     - 456.53 ps
     - 457.58 ps
   * - ``u_rate_out`` high and low, SS
     - 458.73 and 457.92 ps
     - 458.95 and 457.70 ps
   * - ``u_test_w`` high and low, SS
     - 460.19 and 456.46 ps
     - 457.81 and 458.84 ps

The choice was INVx5 SL on ``u_rate_f``, INVx4 R on ``u_rate_out`` and a new
INVx6 L on ``u_test_w``. The timer's estimate before re-extraction was
within 0.02 ps on the swapped cells and 0.15 ps on the new one. Word-clock
insertion grew by 18.7 ps at SS.

Each stage's share of the high phase on r14 (SS and FF): ``u_rate_f`` +6.1
and +3.7 ps, ``u_rate_out`` -5.7 and -3.8 ps, ``u_func_w`` +5.3 and +3.7 ps,
``u_test_w`` -3.8 and -1.8 ps. The first pair cancels. In the second pair
``u_test_w`` cancels only 72% of ``u_func_w`` at SS and 49% at FF, because
it takes the clock on pin B while the other three stages take it on pin A,
and no load cancels it at both corners alike: a load on the word-clock net
moves the SS phase about three times as far as the FF phase. With the clock
on pin A of ``u_test_w`` (a trial on an edited SPEF, not routed), the search
reached 458.22 ps at both corners, with 0.22 ps of margin against an
estimation error of up to 0.15 ps.

The miss stays in ``signoff/pending`` with 457.70 ps as its best figure.
The next step is the clock on pin A of the test-mux NAND (``dqrx_clkroot``)
together with this search in the ECO stage. The 50-switch netlist
simulation judges the rate-mux output and was not run on this trial.
