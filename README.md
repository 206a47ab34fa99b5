# Intarsia-SOVA

Intarsia-SOVA is the soft-output sequence detector of an extended-reach 10-Gb/s twisted-pair Ethernet receiver, in ASAP7 at 800 MHz. Each of the four wire pairs delivers one equalized PAM-16 sample per cycle. One hardened partition, `sova_lane`, detects one pair with a 4-state reduced-state trellis, per-survivor cancellation of three postcursor taps, a 1,024-symbol circular survivor memory in four SRAM macros and a row-wise traceback with reliability update. Four copies of it sit around a spine, `sova_top`, which holds the AHB-Lite register block, the clock-domain crossings, the LLR scaling and saturation, the per-pair counters and the register stations. The LDPC decoder downstream receives four hard bits and four 5-bit LLRs per symbol and pair, aligned across the pairs.

![Placed top: four partitions around the spine](runs/sova_top_place.png)

The design is **not signed off**. Both levels are placed at full size; clock trees, routing, GDS and the full sign-off run are the next stage.

## Targets and results

Figures come from commit 4760820 (`U = 20`), from the runs in [runs/](runs/index.rst) and the sign-off command's bench check. Slack is at SS with 5% on-chip variation and the specification's uncertainties, after placement with ideal clocks.

| target | specification | measured | state |
|---|---|---|---|
| `sym_clk` | 800 MHz, setup uncertainty 30 ps | WNS +61.3 ps partition, +72.9 ps top (placed) | open until routed and signed off |
| `fab_clk` | 400 MHz, setup uncertainty 75 ps | WNS +439.1 ps (placed) | open until routed and signed off |
| scan shift | 100 MHz | constrained, not yet timed in the flow | open |
| throughput | 3.2 Gsym/s | 3.2 Gsym/s (bench, workload run) | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | 71 cycles at `U = 20`, 67 at `U = 16`, spread 0 | met |
| west inputs, east outputs, AHB-Lite | 500 ps, 560 ps, 1.25 ns | in the constraints; early sign-off SDC check passes | met in the constraints |
| partition starting utilization | 52% | 52.0% at the first synthesis, 55% placed | met |
| channels between partitions | at most 10 um | 2.97 um | met |
| SLVT share | at most 32% of cells | 8.4% partition, 2.2% top (placed) | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not yet measured | open |
| partition cells | 22,000 estimated | 20,655 synthesized at `U = 20` | nearest value of `U` |
| top's own cells | 12,000 estimated | 7,508 synthesized | below the estimate |

## Closed and open

Closed: the specification and interface notes, the bit-accurate reference model and its soft-output bound check, the RTL of both levels, the self-checking testbench (nine runs, all passing), constraints by mode, and the flow through placement at both levels, with the placed partition proved equal to its RTL.

Open: clock trees, routing, GDS and hand-off views from routed data; the full sign-off run of each level; the project's own scripts for flat timing, scan shift, four-state reset, SLVT, channels, IR sum and crossings; coverage and mutant scores; RTL freeze. Misses that the sign-off command reports are listed in `signoff/pending` and `tb/pending`.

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
make lane              # partition: synthesis, floorplan, placement, abstract
make top               # top: synthesis, floorplan, placement
make ci                # the test command: model, vectors, bench, mutants, flow, equivalence, early sign-off
```

The test command is `make ci`, which `.ci/run` calls. Build results go to `build/`.
