======================================================
r13 partition: north core clock, designed word tree
======================================================

What ran: the partition flow of commit 20f8e4a (RTL of commit 924a25b,
unchanged), from floorplan to GDS and views, then the whole
``signoff run signoff/dqrx_channel.toml -j 6 --record`` and the own scripts
on the final layout. The changes against r08/r10:

- ``core_clk``, ``rst_core_n`` and the core chain's scan pins on the north
  edge, the core-clock mux fenced below them, the clock-root cells placed
  by hand and fixed through global placement (two fences left to the placer
  made it diverge, GPL-0307).
- The scan chains restitched by clock leaf after the tree (leaf changes
  along the chains 6,239 to 1,345, chain wire 23,278 to 23,176 um).
- The word-clock tree built to a budget: FIFO store and tap-history gates
  copied per region of their registers, every gate an ICGx2 LVT placed at
  its registers' centre, a gate trunk of BUFx12f under two BUFx24, the tree
  builder's buffers on the word-clock pins and its delay buffers removed,
  a root buffer beside the last mux stage, and two INVx3 trim loads on the
  rate-mux stage outputs.

Results, final layout with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08/r10
     - r13
     - Target
   * - standard cells (no fill, no taps)
     - 72,063
     - 63,004
     - 52,000 ceiling
   * - standard-cell area, utilization
     - 9,473 um2, 60.5%
     - 8,863 um2, 56.5%
     - at most 58%
   * - hold buffers (``scripts/hold_buffer_table.tcl``)
     - 13,072
     - 4,013
     - about 5,000
   * - word-clock insertion and skew, SS (``scripts/clock_tree_report.tcl``)
     - 539.2 and 42.6 ps
     - 418.3 and 40.6 ps
     - under 420 and 80 ps
   * - core clock from the pin, SS, latest and skew
     - 379.6 ps (r08)
     - 321.3 and 29.9 ps
     - 330 and 50 ps (share)
   * - rate-mux low phase, SS and FF (``scripts/rate_mux_pulse.tcl``)
     - 448.8 ps at SS
     - 458.11 and 458.26 ps
     - at least 458 ps
   * - setup and hold WNS (sign-off ``slack``)
     - +17.3 and +5.0 ps
     - +1.3 and +5.3 ps
     - at least 0
   * - SLVT share
     - 0.19%
     - 0.35%
     - at most 25%

Hold buffers by step: 3,515 in the repair after the tree (r10: 11,856),
425 in shift, 58 at global route, none in the ECO (7 in the ECO of the trial
build that had the first tree change alone). The largest groups now are the
PHY sample inputs into the ingress logic (1,467) and FIFO scan inputs (559)::

  launch                       capture                      pin    total
  port phy_sample              u_ingress (logic)            other   1467
  u_fifo                       u_fifo                       SI       559
  u_ingress (logic)            u_ingress                    D        493
  u_adapt                      u_adapt                      SI       246
  u_ctrl (logic)               u_ctrl                       D        222

The worst setup path is the input budget of ``ctl_wdata[41]`` into
``u_ctrl/req_wdata[41]`` (+1.3 ps at SS). The scan shift simulation of the
final netlist passes (8 chains, 3,269 bits, no mismatch).

Sign-off: SIGNOFF FAIL, 23 passed; failed ``grid``, ``ir``,
``electrical`` and ``clocks``, each on a cell that this build added:

- grid and ir: the trim loads were kept from change before
  ``global_connect``, which then skipped them, so their four supply pins
  are on no net and sign-off cannot count their current.
- electrical: the test_mode inverter at the south drives ``u_func_c`` at
  the north (343.8 ps at SS), and the test_mode buffer reaches ``u_scan_c``
  and the core reset bypass with 322 ps; ``wclk_f`` and ``wclk_h`` meet the
  rate mux with no port buffer, because the specification forbids a
  non-inverting cell ahead of the mux output.
- clocks: the rate-switch handshake flops hang straight on the word-clock
  pins ("drives 2 registers with no tree between").

The flow at commit 3e24296 fixes the first three causes (supplies connected
before ``dont_touch``, an inverter of its own for the core mux, a BUFx12f
test_mode buffer, a BUFx2 for the handshake flops); a run to the tree stage
shows them in place, but the partition has not been rebuilt with them. The
port-buffer item stays open against the rule on the mux.

Not run on this build: flat timing with the top (the top built on it had
not reached GDS when this was written).
