# Appenzell-DQRX

Appenzell-DQRX is the GDDR7 PAM3 read-data receiver of one 32-bit device, built
in ASAP7 for a 1.09 GHz word clock. Four identical channel partitions
(`dqrx_channel`, instances `u_ch0` to `u_ch3`) each take eight DQ pins from the
PHY, decode 11b7s symbols into 256-bit read atoms, adapt two DFE taps, two data
thresholds and the error-slicer level of every pin by sign-sign LMS, and hand
the atoms to the core clock. The top (`dqrx_top`) holds the ping-pong
read-return banks, the state store, the training sweep log, the training
sequencer and the register port.

![Placed partition](runs/dqrx_channel_place_small.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the plan's review with its coverage is in
`doc/design_review.rst`. The run records are in `runs/`.

## Status

The design is not signed off. Both levels are synthesized and placed on their
designed floorplans at the real clocks. Clock trees, routing, GDS and the
sign-off run in all modes belong to the first full pass, which has not been
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest channel | at least 32.9 atoms per 32 word-clock cycles | 33.00 | testbench `+test=workload` |
| Adaptation loop, sample to code | at most 7 edges | 5 edges | testbench `+test=adapt_model` |
| Rate switch, freeze to restored update | at most 64 new word-clock cycles | 17 | testbench `+test=rate_switch` |
| Partition cells (TAPS = 2) | 26,000 estimated, 52,000 ceiling | 59,952 after synthesis (over the ceiling) | `runs/r01_sizing.rst` |
| Top cells, own | 14,000 estimated, 28,000 ceiling | 21,920 after synthesis | `runs/r01_sizing.rst` |
| Partition placed WNS, WCLK_F, SS | within about 5% of 916.6 ps | +141.7 ps | `runs/r02_channel_place.rst` |
| Partition placed WNS, CORE_CLK, SS | within about 5% of 833.3 ps | +79.8 ps | `runs/r02_channel_place.rst` |
| Top placed WNS, CORE_CLK, SS | within about 5% of 833.3 ps | +2.7 ps (high_rate, low_rate); scan_shift not closed | `runs/r03_top_place.rst` |
| Partition utilization | 58% | core sized for 58%, 52.8% placed | `runs/r02_channel_place.rst` |
| Top outline | 615 x 160 um at 52% | 823.39 x 198.72 um core; utilization not measured | `runs/r03_top_place.rst` |

Every figure above comes from the RTL as of commit 924a25b (the last RTL change). The testbench
figures were printed by `signoff run signoff/dqrx_top.toml --only bench` with the testbench of
commit 951ecb2, the partition's placed figures by the flow of commit ccdf9fa, and the top's by the
flow of commit 5734106 with the placement script of the commit that follows it.

Closed: the specification, the reference model, the RTL at full size, the
testbench with its 12 runs and the mutant bar at both levels, TAPS set from
the first cell count, and placement of both levels in the functional modes.

Open:

- The partition is 15% above its 52,000-cell ceiling (59,952 cells after
  synthesis), and the top's outline grows to match.
- The top's `scan_shift` mode is not closed at placement, its floorplan check
  fails on the chain, utilization and aspect items, and hold is not repaired
  at either level.
- Clock trees, routing, GDS, views, the full `signoff run` in all modes, the
  scan shift simulation, the four-state simulation, flat timing, the 50-switch
  netlist simulation and the idle-power ratio are not run yet.
- A core reset alone returns every channel to the high rate and clears the
  state store, so every channel is reloaded with codes of 64 (the
  specification states this behaviour).

The cell counts are far above the plan's estimates, because the adaptation
loops, the FIFO storage and the sample, code and atom registers alone hold
about 9,000 flip-flops per partition.

## Tools

The project needs the machine's `signoff` command (its sign-off), with
OpenROAD-flow-scripts at `$FLOW_HOME` (ASAP7 platform), OpenROAD, Yosys with
`read_slang`, Verilator and Python 3 with pytest. CI installs pytest itself.

## Test command

```
make -j 3 --output-sync=target ci
```

This runs the model's self-checks, the five-tap model comparison
(`scripts/run_taps5.sh`), `signoff run --only lock,design,bench,mutants` at
both levels, the partition's synthesis and placement with the floorplan and
scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` on the
placed partition and on the synthesized top.

## Building

| Target | Result |
|---|---|
| `make synth-channel`, `make place-channel` | partition netlist and placed database in `build/dqrx_channel/` |
| `make abstract-channel` | the placed partition's LEF, timing models and picture |
| `make synth-top`, `make place-top` | top netlist and placed database in `build/dqrx_top/` |
| `make check-floorplan-channel`, `make check-floorplan-top` | floorplan and scan targets on the placed design |

`build/` may be a link to a folder elsewhere. Every stage is rebuilt when the
content of its inputs changes.
