=============================================
r14 partition: clock-root fixes, SIGNOFF PASS
=============================================

What ran: the partition flow of commit 3e24296 (RTL of commit 924a25b,
unchanged) from the floorplan to GDS and views, then
``signoff run signoff/dqrx_channel.toml -j 4 --record`` and the own scripts
on the final layout. Against r13 the flow connects the two rate-mux trim
loads to the supplies before it keeps them from change, gives the core mux
its own test_mode inverter in its fence, makes the test_mode buffer a
BUFx12f, and puts the rate-switch handshake flops behind a BUFx2 of their
own beside the mux.

.. image:: dqrx_channel_route.png

The first sign-off run failed ``grid``, ``ir``, ``electrical`` and
``clocks`` only because their pending rows from r13 had nothing left to
fail. With the rows removed (commit that followed), the second run gave
**SIGNOFF PASS**, 27 checks passed (the record row in ``signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
     - Target
   * - standard cells (no fill, no taps)
     - 63,004
     - 62,600
     - 52,000 ceiling
   * - standard-cell area, utilization
     - 8,863 um2, 56.5%
     - 8,832.9 um2, 56.3%
     - at most 58%
   * - hold buffers (``scripts/hold_buffer_table.tcl``)
     - 4,013
     - 3,634
     - about 5,000
   * - word-clock insertion and skew, SS (``scripts/clock_tree_report.tcl``)
     - 418.3 and 40.6 ps
     - 396.0 and 47.0 ps
     - under 420 and 80 ps
   * - core clock from the pin, SS, latest and skew
     - 321.3 and 29.9 ps
     - 296.5 and 32.5 ps
     - 330 and 50 ps
   * - rate-mux low phase, SS and FF (``scripts/rate_mux_pulse.tcl``)
     - 458.11 and 458.26 ps
     - 456.46 and 456.53 ps
     - at least 458 ps
   * - setup and hold WNS (sign-off ``slack``)
     - +1.3 and +5.3 ps
     - +63.1 ps (SS) and +5.2 ps (FF, low_rate)
     - at least 0
   * - IR drop (sign-off ``ir``)
     - not measured
     - 0.36% (2.49 mV)
     - at most 1%
   * - cell power on the workload, TT (sign-off ``power``)
     - n/a
     - 24.9 mW, of which 5.8 mW clock
     - n/a

Hold buffers by step: 3,297 in the repair after the tree, 299 in shift, 35
at global route. The largest groups::

  u_adapt                      u_adapt                      SI        319     0     319
  u_ctrl (logic)               u_ctrl                       D         180     1     181
  u_ctrl                       u_ctrl (logic)               other     157     0     157
  port ctl_wdata               u_ctrl (logic)               other     138     0     138
  u_ctrl                       u_ctrl                       SI         77     0      77
  u_train                      u_train                      SI         46     0      46
  u_ctrl                       u_adapt                      SI         45     0      45
  u_ingress                    u_adapt                      SI         44     0      44

The rate-mux pulse misses again. The tree that the new root drives moved
the mux stages' edges, and the two trim loads were sized before the tree
was built. At SS the stages read::

  u_clkroot/u_rate_f/u_nand/Y    high phase 464.5 ps  distortion +6.1 ps
  u_clkroot/u_rate_out/u_nand/Y  high phase 458.7 ps  distortion +0.4 ps
  u_clkroot/u_func_w/u_nand/Y    high phase 464.0 ps  distortion +5.7 ps
  u_clkroot/u_test_w/u_nand/Y    high phase 460.2 ps  distortion +1.9 ps

so the low phase is 457.9 ps at the rate-mux output and 456.4 ps behind the
test mux. The rate-switch netlist simulation judges the rate-mux output
alone. The scan shift simulation of the final netlist passes (8 chains,
3,269 bits, no mismatch).

Not run on this build: flat timing with the top, because no top was built
on it to the final layout.
