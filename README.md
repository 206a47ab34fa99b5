# Intarsia-SOVA

Intarsia-SOVA is the soft-output sequence detector of an extended-reach 10-Gb/s twisted-pair Ethernet receiver, in ASAP7 at 800 MHz. Each of the four wire pairs delivers one equalized PAM-16 sample per cycle. One hardened partition, `sova_lane`, detects one pair with a 4-state reduced-state trellis, per-survivor cancellation of three postcursor taps, a 1,024-symbol circular survivor memory in four SRAM macros and a row-wise traceback with reliability update. Four copies of it sit around a spine, `sova_top`, which holds the AHB-Lite register block, the clock-domain crossings, the LLR scaling and saturation, the per-pair counters and the register stations. The LDPC decoder downstream receives four hard bits and four 5-bit LLRs per symbol and pair, aligned across the pairs.

![Routed top: four partitions around the spine](runs/sova_top_route.png)

The design is **not signed off**. Both levels have been taken to GDS and through the whole sign-off run, and every check passes at both levels except DRC (and, at the top, the `levels` check that rests on the partition's DRC). The misses are listed in `signoff/pending`. The RTL is frozen as of commit 4760820.

## Targets and results

Timing, power, IR drop and the check verdicts come from the recorded sign-off runs of both levels (`runs/signoff.csv`, layouts built from commit cf0e354 with the partition's first outline of 127.98 x 66.15 um), with extracted parasitics, 5% on-chip variation and the specification's uncertainties. The bench figures come from the same runs. The partition's outline at freeze (commit 78a2559) has been routed but not yet signed off again.

| target | specification | measured | state |
|---|---|---|---|
| `sym_clk` | 800 MHz, uncertainty 30 / 8 ps | setup +47.7 ps partition, +79.2 ps top (SS); hold +13.3 ps partition, +11.8 ps top (FF) | met in sign-off |
| `fab_clk` | 400 MHz, asynchronous, uncertainty 75 / 8 ps | included in the top's slack check, which passes in both modes at SS, TT and FF | met in sign-off |
| scan shift | 100 MHz | setup +8.75 ns partition, +7.50 ns top; hold as above | met in sign-off |
| flat timing across both levels | clean | setup +46.3 ps, hold +12.5 ps at FF (own check on the routed netlists and parasitics) | met |
| throughput | 3.2 Gsym/s | 3.2 Gsym/s (bench, workload run) | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | 71 cycles at `U = 20`, 67 at `U = 16`, spread 0 over every symbol of every pair | met |
| port budgets | 500 ps in, 560 ps out, AHB-Lite 1.25 ns | sign-off's `sdc` check passes at both levels | met |
| partition starting utilization | 52% | 51.9% at the freeze outline (54.2% on the first outline) | met at freeze |
| channels between partitions | at most 10 um | 2.97 um | met |
| SLVT share | at most 32% of cells | 4.6% partition, 2.1% top (routed) | met |
| static IR drop | 3% per rail | 0.16% partition plus 1.85% top; own sum 1.69% VDD, 2.01% VSS | met |
| DRC | no marker beyond a stock block's | partition: 30 M5 bends (fixed in the flow at freeze, not yet re-signed); top: 723 M6 and 190 V7 markers at the M5 to M8 via stacks | open |
| LVS | clean | passes at both levels | met |
| scan | every chain shifts, no chain mixes clocks | 4 chains in the partition and 8 at the top shift; the partitions' chains are not yet joined to the top's | open |
| crossing plan | routes on M6 over the partitions | 13 crossing nets have short M7 jogs over a partition | open |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; top 28 of 30 and 16 of 20, partition 26 of 30 and 17 of 20 | met |
| partition cells | 22,000 estimated | 20,651 synthesized at `U = 20` | nearest value of `U` |
| top's own cells | 12,000 estimated | 7,497 synthesized | below the estimate |

The outline at freeze is a core of 126.36 x 63.18 um and a die of 130.68 x 67.50 um (8,821 um2) for the partition, for 52% of the floorplan's cells, scan flops, taps and macros (4,144 um2).

## Closed and open

Closed: the specification and interface notes, the bit-accurate reference model and its soft-output bound check, the RTL of both levels (frozen), the self-checking testbench (eleven runs), constraints by mode, the flow of both levels to GDS with hand-off views (abstract LEF, SS, TT and FF Liberty, netlist, SPEF, GDS), and the project's own checks.

Open, each in `signoff/pending` or listed above:

- DRC at the top's via stacks from M5 to M8, which need M6 pads of at most 0.64 um.
- The partition's sign-off on its freeze outline, and the top re-placed around it.
- The partitions' scan chains joined into the top's chains, which needs the top's RTL to connect the partitions' scan ports.
- The short M7 jogs of 13 crossing nets over the partitions.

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
