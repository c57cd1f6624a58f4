# Appenzell-DQRX

Appenzell-DQRX is the GDDR7 PAM3 read-data receiver of one 32-bit device, built
in ASAP7 for a 1.09 GHz word clock. Four identical channel partitions
(`dqrx_channel`, instances `u_ch0` to `u_ch3`) each take eight DQ pins from the
PHY, decode 11b7s symbols into 256-bit read atoms, adapt two DFE taps, two data
thresholds and the error-slicer level of every pin by sign-sign LMS, and hand
the atoms to the core clock. The top (`dqrx_top`) holds the ping-pong
read-return banks, the state store, the training sweep log, the training
sequencer and the register port.

![Routed partition](runs/dqrx_channel_route.png)

![Routed top](runs/dqrx_top_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the plan's review with its coverage is in
`doc/design_review.rst`. The run records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 924a25b. From there on an RTL change needs a
reason from a report, a review or a failing test. Changes since the freeze:

| Change | Reason |
|---|---|
| The top registers `sts_rate` and `sts_wclk_reset` of every partition before the register port and the sequencer decode them (`rtl/dqrx_top.sv`). | Top sign-off `slack`, high_rate, SS: setup -640.7 ps from `u_ch2/sts_wclk_reset` into the enable of `u_regs.u_ctl_icg`, and -394.6 ps from `u_ch3/sts_rate` into `u_seq.part_addr[0]`. Both cross up to 700 um of the die and then several gate levels in one core-clock cycle. |
| The partition request registers `ctl_we`, `ctl_addr` and `ctl_wdata` of the register port take a load enable on the ungated core clock in place of their own clock gate `u_ctl_icg` (`rtl/dqrx_regs.sv`), as the specification's clock table puts register-port registers on the ungated branch. | Top sign-off `slack`, high_rate, SS, build r09: setup -140.7 ps from `sts_wclk_reset_q[3]` into the enable of `u_regs.u_ctl_icg`, whose clock pin sits near the root of the tree and so takes the enable several hundred ps before the registers' leaves. |
| The top registers every partition's control inputs (`ctl_req`, `ctl_we`, `ctl_addr`, `ctl_wdata`, `ctl_rate`, `ctl_wclk_reset_clear`) once more beside its pins, in `g_ctl[0]` to `g_ctl[3]` (`rtl/dqrx_top.sv`), which adds one core cycle to each partition access. | Top sign-off `slack`, high_rate, SS, build r11: setup -90.4 ps from `u_regs.ctl_addr[4]` into `u_ch3` (`ctl_wdata[58]` -73.7 ps, 59 endpoints) and -60.2 ps from `u_seq.ctl_rate[3]` into `u_ch3`, about 640 um of wire in the part of the cycle that the partition's 400 ps input budget leaves. |
| The sequencer registers its reload decision (`u_seq.reload_pending`, `rtl/dqrx_seq.sv`). | Top flow timing at global route, partial build r12e, SS: setup -160.5 ps from `sts_wclk_reset_q[3]` through `u_seq.reload_want` and `ctl_load` into the load enable of the 71 `u_regs.ctl_*` registers, 410 ps of it spent distributing the enable. |
| The read-return unit writes every landing atom into its free skid entry and opens the output clock gate whenever an atom waits, with `rr_ready` choosing load or hold at the register's D (`rtl/dqrx_rr.sv`). | Top sign-off `slack`, high_rate, SS, build r11: setup -73.0 ps from `rr_ready3` into the enable of `u_rr3.g_skid[0].u_skid_icg` (-71.4 ps `g_skid[1]`, -63.6 ps `u_out_icg`), because a gate's clock pin sits 240 to 290 ps ahead of its registers. |
| The read-return unit counts a dropped atom one cycle after it arrives (`u_rrN.dropped`, `rtl/dqrx_rr.sv`). | Top build r11: setup -124 ps at global route (-5.4 ps at sign-off, SS) from `u_ch3/atom_valid` into `u_rr3.drop_count`, about 640 um from `u_ch3`. |
| The register port steers the shared store and log pins by its own access flags `reg_store_ce` and `reg_log_ce` instead of `u_seq.busy` (`rtl/dqrx_regs.sv`). | Top sign-off `slack`, high_rate, SS, build r11: setup -32.5 ps from `u_seq.busy` into `u_state_ram.u_ram/wd_in[41]`, and -46.4 ps from `u_seq.busy` into `u_regs.ctl_req[0]`; `busy` selected every bit of the store, log and request muxes. |

## Status

The design is not signed off. Both levels are routed and streamed to GDS by
`make`. The partition (build r08, rebuilt unchanged as r10,
`runs/r08_channel_eco.rst`, `runs/r10_top_balance.rst`) passes its whole
`signoff run` in all three modes (SIGNOFF PASS, with `record`); its remaining
misses are targets that sign-off does not judge. The top (build r11,
`runs/r11_top_trunk.rst`) had one whole `signoff run --record` on its final
layout, in all three modes; its results are below. Every item found failing
stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, lowest channel | at least 32.9 atoms per 32 word-clock cycles | 33.001 | testbench `+test=workload` |
| Adaptation loop, sample to code | at most 7 edges | 5 edges | testbench `+test=adapt_model` |
| Rate switch, freeze to restored update | at most 64 new word-clock cycles | 17 | testbench `+test=rate_switch` |
| Coverage of the RTL from the testbench | 90% of lines and branches | 97.9% and 97.5% | sign-off `coverage` |
| Partition cells | 52,000 ceiling | 59,952 after synthesis, 72,063 routed | `runs/r01_sizing.rst`, `runs/r08_channel_eco.rst` |
| Partition utilization | at most 58% | 60.5% | `scripts/layout_metrics.tcl` |
| Partition setup and hold WNS | at least 0 | +17.3 ps (SS), +5.0 ps (FF) | sign-off `slack` |
| Partition clock-pin slew, TT | at most 60 ps | 55.7 ps | sign-off `clocks` |
| Partition IR drop | at most 1% | 0.31% | sign-off `ir` |
| Word-clock insertion and skew in the partition, SS | under 420 ps and 80 ps | 539.2 ps and 42.6 ps | `scripts/clock_tree_report.tcl` |
| Rate-mux low phase, SS | at least 458 ps | 448.8 ps | `scripts/rate_mux_pulse.tcl` |
| Top utilization | at most 52% | 53.5% | `scripts/layout_metrics.tcl` |
| Top setup WNS, SS, functional modes | at least 0 | -90.4 ps (100 endpoints); TT +64.3 ps, FF +137.2 ps | sign-off `slack` |
| Top hold WNS, functional modes | at least 0 | +0.1 ps (FF), +9.0 ps (SS), +10.0 ps (TT) | sign-off `slack` |
| Top scan_shift | at least 0 | setup -3.77 ns (4 endpoints), hold -463.2 ps (SS_shift) | sign-off `slack` |
| Top hold buffers | about 2,000 | 5,750 and 331 ECO delay cells | `runs/r11_top_trunk.rst` |
| Top signal slew, SS | at most 320 ps | 338.5 ps (5 pins) | sign-off `electrical` |
| Top IR drop | at most 2% | 1.19% (VDD), 1.16% (VSS) | sign-off `ir` |
| Top DRC and LVS | no violation | pass (r11) | sign-off `drc`, `lvs` |
| Core-clock insertion and skew through the hierarchy, SS | under 600 ps and 100 ps | 708.7 ps and 124.0 ps | `scripts/flat_timing.sh` |
| SLVT share | at most 25% | 0.19% (partition), 9.6% (top) | `scripts/layout_metrics.tcl` |
| Scan chains shifted on the final netlists | every chain | 8 of 8 (partition), 36 of 36 (top) | `scripts/scan_shift_sim.sh` |
| SRAM clock pins behind a clock gate | all 10 | 10 | `scripts/sram_clock_gates.tcl` |

The partition's figures come from the flow of commit 4966fbe on the RTL of
commit 924a25b; its scan shift views, which the top's sign-off reads in
scan_shift, come from `flow/channel/shift_view.tcl` of commit ceb3066 on
that layout. The top's figures come from the flow of commit 1b06ba2 on the
RTL of commit 4a5ef19, timed by the sign-off configuration of commit
ceb3066.

The top's flow at the head of this tree has three changes that no build has
yet taken to GDS, so none of the figures above comes from them: a slew limit
of 320 ps on every pin in the top's constraints, the partitions' and SRAMs'
pins included (their views set none, and the top left the nets into `u_ch3`
unbuffered over their last 230 um); a trunk for the partitions' scan clock
pins beside the core clock's, rooted at the top's scan-clock NAND
(`flow/top/trunk.tcl`); and a scan-clock balancing stage after repair
(`flow/top/shift_balance.tcl`, database `4_shift.odb`) that moves each
partition's scan clock, by delay at its pin or ahead of the top's
scan-clock NAND, to the point where the worst scan_shift hold slack of the
paths leaving the partition and of those entering it is best at SS and FF.
A trial of that stage alone on build r11's repaired database (its scan clock
pins still on the port's net), on placement parasitics, took the worst
scan_shift hold per partition from -578.3, -319.1, -30.2 and -1.2 ps to
-73.4, -24.2, +20.3 and +8.1 ps (u_ch0 to u_ch3), with 48 buffers at the
pins and one ahead of the NAND. Before any move the two sides' slacks at FF
summed to +1.9, +24.4, +51.8 and +19.8 ps, and the on-chip-variation derates
on the delay added to one side's clock take from that sum, so balancing
alone cannot pass u_ch0; hold buffers on one side will be needed. A partial
build of this flow, which stopped after this stage, left -32.0, -15.4, -2.4
and -4.3 ps on placement parasitics (`runs/r12_shift_balance_trial.rst`).

The top's whole run (``signoff run signoff/dqrx_top.toml -j 8 --record``)
passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, grid, routing, power, ir, drc, lvs, corners,
parasitics, macros, constrained, exceptions and levels, and judged goals
(33.001 atoms per 32 word-clock cycles) and record (`runs/signoff.csv`
written by that run). It left open `slack` (setup at SS and scan_shift),
`clocks` (CORE_CLK port skew 51.2 ps at SS, 53.6 ps at FF against 41.7 ps),
`electrical` (5 pins) and `sdc` (a `tool:` row). Its verdict was SIGNOFF
FAIL only because the pending rows for goals and record, written for r10,
no longer had a failing item under them; those rows are now removed.

Closed: the specification, the reference model, the RTL at full size, the
testbench with its 12 runs and the mutant bar at both levels, coverage (lines
and branches, in CI), TAPS set from the first cell count, the four-state
simulation, routing and GDS at both levels with no violation left by the
router, the partition's whole sign-off (with an ECO stage on the routed
database), the scan shift simulation of every chain at both levels, ECO
stages at both levels, and at the top: hold in the functional modes at every
corner, DRC, LVS, routing, grid, IR, crossings, power, macro, constraint,
exception and netlist checks.

Open:

- Top setup, -90.4 ps at SS on 100 endpoints: the register port's request
  registers `u_regs.ctl_addr` and `ctl_wdata` in the west column into the
  pins of `u_ch3`, the farthest partition (flat timing reads about 500 ps of
  slew where the top's net enters the partition, since the partition's view
  sets no slew limit on its inputs); `rr_ready` into the enables of the
  read-return skid and output clock gates, whose clock pin sits about 240 ps
  ahead of their registers; and, in the flow's own timing, `u_ch3/atom_valid`
  into `u_rr3.drop_count`, which the placer put in the west column beside
  the register port's read mux, 640 um from the partition's pin.
- Top scan_shift, now timed on corners of its own with the partitions' shift
  views: `rst_wclk_n` into the partitions' rate-mux synchronizers (-3.77 ns
  at SS_shift), which the word clocks clock in shift too while the reset
  carries the 2.5 ns SCAN_CLK budget, with no bound in shift; and hold from
  the partitions into the top (-463.2 ps, output hold -246.2 ps on
  `phy_code`), since the partitions' SCAN_CLK reaches their pins straight
  from the port while the top's passes the core-clock mux and tree. The scan
  shift simulation of every chain passes.
- Core-clock insertion through the hierarchy is 708.7 ps at SS against
  600 ps (r10: 1,101.0 ps): the partitions' trunk reaches their pins in about
  300 ps and their registers sit 321.4 ps further in; skew 124.0 ps against
  100 ps on the final parasitics.
- Top signal slew: 5 pins over 320 ps at SS (worst 338.5 ps), inputs of
  long-wire buffers.
- Sign-off cannot judge the PHY and partition scan budgets at the top, which
  count from registers inside the partitions (a `tool:` row in
  `signoff/pending`, retried on sign-off 1.6d with the same result); flat
  timing stands in.
- The partition is 15% above its 52,000-cell ceiling, both levels are over
  their utilization limits, and the word-clock insertion is 119 ps over its
  limit in the partition and 130 ps through the hierarchy.
- The rate mux widens the high phase by 9.5 ps at SS, so the low phase at its
  output (448.8 ps) is under the PHY's 458 ps bound. The 50-switch netlist
  simulation is not built.
- The idle-power ratio is not measured.
- A core reset alone returns every channel to the high rate and clears the
  state store, so every channel is reloaded with codes of 64 (the
  specification states this behaviour).

## Tools

The project needs the machine's `signoff` command (its sign-off), with
OpenROAD-flow-scripts at `$FLOW_HOME` (ASAP7 platform), OpenROAD and OpenSTA
(`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. CI installs pytest itself.

The sign-off command does not judge a few targets of the specification, so
own scripts stand in for them: `scripts/layout_metrics.tcl` (utilization
against 58% and 52%, SLVT share), `scripts/clock_tree_report.tcl` (word-clock
insertion and skew), `scripts/flat_timing.sh` (flat timing of the top with
each partition's netlist and parasitics, and clock insertion through the
hierarchy), `scripts/rate_mux_pulse.tcl` (pulse at the rate-mux output),
`scripts/sram_clock_gates.tcl` (a clock gate in front of every SRAM),
`scripts/four_state_sim.sh` (no control output unknown after reset) and
`scripts/scan_shift_sim.sh` (shift through every chain of the final netlist).
A miss of one of them stands in `signoff/pending` under a key without a
colon.

## Test command

```
make -j 3 --output-sync=target ci
```

This runs the model's self-checks, the five-tap model comparison
(`scripts/run_taps5.sh`), `signoff run --only lock,design,bench,mutants` at
both levels, sign-off's coverage check on the testbench, the four-state
simulation, the partition's synthesis and placement with the floorplan and
scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` on the
placed partition and on the synthesized top.

## Building

| Target | Result |
|---|---|
| `make synth-channel`, `make place-channel` | partition netlist and placed database in `build/dqrx_channel/` |
| `make cts-channel`, `make route-channel`, `make final-channel` | clock trees, routed and final databases, netlist and parasitics |
| `make gds-channel`, `make abstract-channel` | partition GDS, abstract LEF, Liberty at SS, TT and FF (one session a corner) and picture |
| `make shift-views-channel` | the partition's Liberty in scan_shift at SS, TT and FF, which the top's sign-off reads on its scan_shift corners |
| `make synth-top` to `make final-top`, `make gds-top` | the same stages for the top in `build/dqrx_top/` |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, and the own scripts |
| `make check-floorplan-channel`, `make check-floorplan-top` | floorplan and scan targets on the placed design |

`build/` may be a link to a folder elsewhere. Every stage is rebuilt when the
content of its inputs changes.
