# Intarsia-SOVA

Intarsia-SOVA is the soft-output sequence detector of an extended-reach 10-Gb/s twisted-pair Ethernet receiver, in ASAP7 at 800 MHz. Each of the four wire pairs delivers one equalized PAM-16 sample per cycle. One hardened partition, `sova_lane`, detects one pair with a 4-state reduced-state trellis, per-survivor cancellation of three postcursor taps, a 1,024-symbol circular survivor memory in four SRAM macros and a row-wise traceback with reliability update. Four copies of it sit around a spine, `sova_top`, which holds the AHB-Lite register block, the clock-domain crossings, the LLR scaling and saturation, the per-pair counters and the register stations. The LDPC decoder downstream receives four hard bits and four 5-bit LLRs per symbol and pair, aligned across the pairs.

![Routed top: four partitions around the spine](runs/sova_top_route.png)

The design is **not signed off** as a whole. The partition `sova_lane` gives SIGNOFF PASS. The top `sova_top` passes every check of its whole sign-off run but DRC, where the deck finds 12 M4 spacing markers inside one partition instance, in windows that the partition's own run does not sample. That miss is listed in `signoff/pending`. The RTL is frozen as of commit 4760820.

## Targets and results

The figures come from the last whole sign-off run of each level, both on commit b566586 (`runs/signoff.csv`, `runs/sova_lane_signoff.txt`, `runs/sova_top_signoff.txt`), with extracted parasitics, 5% on-chip variation and the specification's uncertainties at SS, TT and FF. Flat timing, scan shift, SLVT share, floorplan figures, IR sum and crossings come from the project's own checks (`make own-checks`) on the same layouts.

| target | specification | measured | state |
|---|---|---|---|
| `sym_clk` | 800 MHz, uncertainty 30 / 8 ps | partition setup +60.5 ps (SS), hold +10.5 ps (FF); top setup +116.7 ps (SS), hold +12.7 ps (FF) | met |
| `fab_clk` | 400 MHz, asynchronous, uncertainty 75 / 8 ps | in the top's slack check, which passes in both modes at every corner | met |
| scan shift | 100 MHz | setup +8.77 ns partition, +7.42 ns top | met |
| flat timing across both levels | clean | setup +56.2 ps, hold +10.5 ps (FF), both modes | met |
| throughput | 3.2 Gsym/s | 3.2 Gsym/s (bench, workload run) | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | 71 cycles at `U = 20`, 67 at `U = 16`, spread 0 over every symbol of every pair | met |
| port budgets | 500 ps in, 560 ps out, AHB-Lite 1.25 ns | sign-off's `sdc` check passes at both levels | met |
| partition starting utilization | 52% | 51.9% of the floorplan (cells, scan flops, taps, macros) | met |
| channels between partitions | at most 10 um | 3.78 um | met |
| SLVT share | at most 32% of cells | 4.7% partition, 3.0% top | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | 0.155% partition, 1.61% top; sum 1.64% VDD, 1.76% VSS | met |
| DRC | no marker beyond a stock block's | partition clean in its sampled windows; top: 12 M4 spacing markers inside `u_lane0` and `u_lane2`, at one place of the partition | open |
| LVS | clean | passes at both levels | met |
| scan | every chain shifts, no chain mixes clocks | 4 chains of 823 flops in the partition, 8 at the top with 14,683 flops through the partitions | met |
| crossing plan | buses on M6 over the partitions, stations as planned, no feedthrough ports | every bus matches (`doc/crossing_plan.rst`) | met |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; top 28 of 30 and 16 of 20, partition 26 of 30 and 17 of 20 | met |
| partition cells | 22,000 estimated | 20,651 synthesized at `U = 20` | nearest value of `U` |
| top's own cells | 7,500, corrected from the first estimate of 12,000 after the first synthesis | 7,476 synthesized | met |

The outline at freeze is a core of 126.36 x 63.18 um and a die of 130.68 x 67.50 um (8,820.9 um2) for the partition, and a die of 293.328 x 144.720 um (42,450.4 um2) for the top.

## Closed and open

Closed: the specification and interface notes, the bit-accurate reference model and its soft-output bound check, the RTL of both levels (frozen), the self-checking testbench (eleven runs), constraints by mode, the flow of both levels to GDS with hand-off views (abstract LEF, SS, TT and FF Liberty, netlist, SPEF, GDS), the crossing plan and the budgets, and the project's own checks.

Open, in `signoff/pending`: the M4 spacing markers that the top's DRC finds inside the partition instances at the pin edge of the fourth memory macro, which the partition's flow must clear and its own run did not sample.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | implementation plan, detector algorithm, interface, design review, flow and top floorplan notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the memory macro and the clock-gate cell |
| `model/` | reference model, vector generator and soft-output check |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated test vectors and the flow checks' broken inputs |
| `sdc/` | constraints of both levels, functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan and placement scripts by level |
| `tools/` | the tool set-up: which tool runs each step, and their scripts and options |
| `signoff/` | sign-off configuration and locked limits of each level |
| `designs/` | design descriptions for the sign-off command |
| `checks/` | the project's own checks |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the installed synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, Verilator, Python 3.11 and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS counts as signed off.

## Building and testing

```sh
make lane              # partition: synthesis to the routed abstract and timing views
make top               # top: synthesis, floorplan, placement
make signoff-lane      # partition to GDS and its whole sign-off run
make signoff-top       # top to GDS and its whole sign-off run
make own-checks        # flat timing, scan shift, reset check, SLVT, floorplan figures, IR sum, crossings
make ci                # the test command: model, vectors, bench, mutants, flow, equivalence, early sign-off
```

The test command is `make ci`, which `.ci/run` calls. Build results go to `build/`.
