# Augite-PFP

Augite-PFP is the photon-counting frame processor on the back-end die of one XFEL detector module. It takes the 512 x 1024 frame as eight 32-bit pixel streams, removes the common-mode offset and baseline drift of every 64-column readout group, finds photon clusters in 3x3 windows, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. It is built on ASAP7 with OpenROAD-flow-scripts at 1.05 GHz (952 ps), as eight copies of the hardened partition `pfp_part` (four SRAM macros each) under the top `pfp_top`.

![Routed top, top run 6](doc/images/pfp_top_route.png)

The design is not signed off, and there is no release 1.0. The partition reads SIGNOFF PASS in its first closure and, under the late kit update, after its ECO (`signoff run signoff/pfp_part_eco.toml`, 28 checks): both were rebuilt from a clean checkout by `make signoff` in clean-checkout run 2 (runs/clean-2.rst), with the same figures as partition runs 8 to 10 and partition ECO 1. The top fails on setup only. Its first-closure ECO no longer routes the whole top again from fresh global routes: the changed clock nets are routed first, the trim and repair work on routed clocks, and every unchanged net is routed again on its first-closure guides. That took the loss in the final route from 26 ps to 19 ps of setup, but top run 8 still ends at -13.9 ps setup and +1.2 ps hold in the ECO's own report (runs/top-7.rst, runs/clean-2.rst), because the south row's clock taps come out about 45 ps early after the route: their long feed nets are routed again on the same guides, and the detailed router takes a different path (clk_feed_4_south_net: 28.9 fF extracted before the route, 18.9 fF after). The top's late kit ECO has therefore not been run on a closed first closure.

## Targets and measured results

First closure: `make signoff` from a clean checkout at d74a5a3 (RTL of 5dd8efe, frozen), record runs/clean-1.rst (top run 6). Figures marked run 8 are top run 8 of clean-checkout run 2 (runs/clean-2.rst), judged by `signoff run signoff/pfp_top.toml --only slack,clocks,electrical` only; its other figures were not judged. Post-ECO partition: partition ECO 1 (runs/part-eco-1.rst), which clean-checkout run 2 rebuilt with the same figures and SIGNOFF PASS. Figures marked (typ) rest on the SRAM macros' typical-only views, derated by 10%. Cell counts are the specification's estimates, not limits.

| Target | Required | Partition, first closure | Top, first closure | Partition, post-ECO | Status |
| --- | --- | --- | --- | --- | --- |
| Core clock setup, SS | 952 ps, 29 ps uncertainty, 5% OCV | +10.0 ps (typ) | run 6: -27.4 ps, 11 endpoints; run 8: -13.9 ps, 8 endpoints | +9.0 ps (typ) | top open |
| Hold, SS / TT / FF | 8 ps uncertainty | +20.3 / +12.3 / +2.6 ps (typ) | run 6: -1.1 / +5.7 / -1.2 ps; run 8: +3.6 / +6.7 / +3.1 ps | +29.1 / +16.1 / +7.7 ps (typ) | top met in run 8 |
| Shift mode setup, SS | 10 ns shift clock | +4,115 ps | +687.4 ps | | met |
| Throughput | 72 clocks a row | 72 (`FIGURE row_cycles`) | 72 | | met |
| Cells, placed | about 24,000 and 12,000 (estimates) | 25,182 | 20,258 | 25,251 | reported |
| Whole die, placed cells | about 204,000 (estimate) | | 221,714 (8 x 25,182 + 20,258) | | reported |
| Utilization | 54% in the partition | 53.6% | | | met |
| SLVT share | at most 28% of cells | 18.6% | 20.0% (18.8% of the whole die) | | met |
| Static IR drop | 0.5% partition, 2.0% top | 0.33% | 1.35% | 0.33% | met |
| Port-register skew | 47.6 ps (5% of the period) | | run 6: 28.5 / 20.3 / 21.5 ps at SS / TT / FF; run 8: 42.8 ps | | met |
| Clock pin slew, TT | 60 ps | 20.1 ps | run 6: 56.9 ps; run 8: 55.4 ps | | met |
| Data slew | 320 ps | met | met (0 pins over) | | met |
| Routing layers | partition M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7 | | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, lvs pass | 0 judged markers in 266 windows, lvs pass | 0 judged markers, lvs pass | met |
| Bench, coverage | every run passes, 90% lines and branches | 14 of 14, 99.2% / 98.7% | 15 of 15, 99.6% / 98.9% | | met |
| Mutants | 85% of 30, 70% of 20 control | 90% / 100% | 100% / 95% | | met |
| Flat timing | both corners and modes | | setup -27.4 ps SS, hold -1.1 ps SS and -5.4 ps FF (func); shift setup +687.4 ps | | open |
| Scan shift simulation | every chain | 4 chains, 2,824 flops | 36 chains, 26,282 flops, every flop at its listed place | | met |
| Banned cells after the late kit update | none at any level | 22 AOI221x1 before the ECO | 14 AOI221x1 (top run 4) | 0 (22 rebuilt) | partition met, top open |

## RTL freeze

The RTL is frozen at 5dd8efe. Later RTL changes need a reason from a report, a review or a failing test. The outlines, derived from the first routed pass of the partition (its 50.7% in run 6 corrected to 54%), are:

| Outline | Width | Height | Area |
| --- | --- | --- | --- |
| Partition die (`pfp_part`) | 91.80 um | 109.89 um | 10,088 um2 |
| Partition core | 90.72 um | 108.81 um | 9,871 um2 |
| Top die (`pfp_top`) | 503.28 um | 251.64 um | 126,645 um2 |
| Top core | 501.12 um | 249.48 um | 125,019 um2 |

Both outlines are fixed numbers in the floorplan settings (flow/pfp_part/floorplan.mk and flow/pfp_top/floorplan.mk), and the specification's limits hold them as goals on the die area. The top's netlist of run 4 was synthesized from the RTL of 9222569. Commit 5dd8efe rewrote one loop of pfp_status as a generate loop, with the same logic and register names, so that Icarus elaborates it. `signoff`'s equivalence and RTL checks passed against the frozen RTL.

## Using the repository

The test command, which CI runs, is:

    make test

It runs the reference model's self-test, checks the committed vectors against their generator, runs `signoff` on the RTL (lock, design, bench, coverage, mutants) at both levels, takes the partition through global placement with the flow's own checks, and runs `signoff run --early` on the placed partition.

Other entry points:

| Command | What it does |
| --- | --- |
| `make part-place` | partition from RTL through detailed placement |
| `make part-cts` | partition clock tree |
| `make top-place` | top level through detailed placement |
| `make vectors` | regenerate the bench vectors from the reference model |
| `make -f flow/Makefile part-views` | partition from RTL to GDS and its hand-off views |
| `make -f flow/pfp_top/Makefile final` | top from RTL to the merged GDS, ECO included |
| `make signoff` | builds the first closure of both levels and their late kit ECO, then runs `signoff` on all four and every own check below (`SIGNOFF_FLAGS=--record` records the figures) |
| `make kit-update` | the late kit release as generated files in build/kit_update (banned cells, raised-capacitance rules) |
| `make eco-part`, `make eco-top` | the late kit ECO of each level on its first closure, a database after each stage |
| `make eco-banned-check`, `make eco-floorplan-check` | banned instances at every level, and the post-ECO floorplan against the first closure |
| `make handoff-first`, `make handoff-eco` | hand-off views of both levels for each build in build/handoff |
| `make bench-probes` | baseline loop latency at 1, 2 and 4 units and the crossing handshake checks, in Verilator |
| `make scan-sim-part`, `make scan-sim-top` | scan shift simulation through every chain of the routed netlists |
| `make fourstate` | four-state reset simulation of both levels in Icarus |
| `make flat-timing` | flat timing across the hierarchy in sta, both corners and modes, on sign-off's netlists and parasitics |
| `make vt-mix`, `make part-targets-routed`, `make top-targets-routed` | SLVT share, utilization, channels, keep-out, pin sides and layers |

## Tools

The project needs the tools installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; rtl/sram_models/ has the macro behavioural models |
| tb/ | self-checking top-level testbench and its generated vectors |
| model/ | Python reference model, vector generator and model self-test |
| flow/ | ORFS configuration, constraints and hook scripts of both levels |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, integration notes, design review, layout pictures |
| runs/ | run table and run records |

## Status

- Closed: DRC at both levels (the partition's macro-grid vias and a pdngen sliver were the causes of top run 4's 2,872 markers), clock slew (42.8 ps worst), port buffers on every scan port, slew on the bank nets that cross the south row (a repeater at least every 100 um in the top's ECO), the hold buffer count (4,029 in top run 4, 1,236 in top run 5), fully annotated flat timing with its hold misses at the partition boundary, and scan simulation that checks every flop's place in its chain.
- Open at the top (signoff/pending): setup after the ECO's route. The ECO of 68bd276 routes the changed clock nets before repair (their arrivals then came within 3 ps of the estimates, 10.7 ps at most), trims and repairs on routed clocks (+5.1 ps setup, +10.0 ps hold), locks the clock drivers and routes every unchanged net on its first-closure guides (0 router violations), and still loses 19 ps of setup in that route (top run 8: -13.9 ps setup, +1.2 ps hold), with the south row's taps about 45 ps early, since their long feed nets come out of the detailed router with less capacitance on the same guides (clk_feed_4_south_net 28.9 fF before, 18.9 fF after). Next: keep the clock nets' wires through the ECO's route. Flat timing was last run on top run 6 and fails on the same kind of paths.
- Open for the late kit update: the top's ECO on a closed first closure, the post-ECO sign-off of the top, the banned-cell and floorplan comparisons across both levels, and the hand-off views of the post-ECO build. The partition's side passes from a clean checkout (clean-checkout run 2).
- `make signoff` now runs independent steps side by side (SIGNOFF_JOBS, default 3) and lists every failed step in build/signoff/failed.txt. The top's stage stamps held the sign-off settings that `make signoff` passes down, so a direct call of a top stage built the top again (clean-checkout run 2 lost its synthesis this way); they are now left out of the stamps, which changes every top stamp once.
- Found by the bench and not fixed, because the RTL is frozen: within three register clocks of a core reset, the status handshake can copy a snapshot that the core rewrites in the same register clock, and copies can come out of order (design review, closure case C7).
- The specification's size limits name 48,000 cells for the partition and 24,000 for the top, twice the statement of work's 24,000 and 12,000. The size check is therefore looser than the estimate.
