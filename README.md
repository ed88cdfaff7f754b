# Augite-PFP

Augite-PFP is the photon-counting frame processor on the back-end die of one XFEL detector module. It takes the 512 x 1024 frame as eight 32-bit pixel streams, removes the common-mode offset and baseline drift of every 64-column readout group, finds photon clusters in 3x3 windows, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. It is built on ASAP7 with OpenROAD-flow-scripts at 1.05 GHz (952 ps), as eight copies of the hardened partition `pfp_part` (four SRAM macros each) under the top `pfp_top`.

![Routed top, top run 9 (clean-checkout run 3)](doc/images/pfp_top_route.png)

The design is not signed off, and there is no release 1.0. One `make signoff` from a clean checkout (clean-checkout run 3, runs/clean-3.rst) built both levels, their late kit ECO and every own check:

- The partition reads SIGNOFF PASS in its first closure and after its late kit ECO, with `--release` as well, and passes its own checks.
- The top's first closure (top run 9) passes 27 of its 28 checks, drc, lvs, ir, clocks and electrical among them. It fails setup at one endpoint by 39.6 ps, and flat timing fails on the same path. The top's late kit ECO fails slack (-42.8 ps) and the TT clock pin slew limit (60.03 ps against 60), and passes its 27 other checks. The banned-cell count (zero at every level), the floorplan comparison and both scan simulations pass.
- The cause of the first closure's miss is the ECO's repeater spacing. It put 785 buffers on 760 routed nets, which the repair then judged on placement estimates: +9.6 ps at repair, -39.6 ps after the route. That rule is now gone from both ECOs. Setup that the route leaves short is now mended by cell flavour, which moves no wire. A trial by hand on run 9's clock-routed database read +16.0 ps of setup in the flow's report and passed sign-off's slack check. Its electrical check still failed on one net. The net into wire8141 ended at 335 ps of slew, and at 324 ps at SS after its driver's swap, against 320. These fixes have not run in a `make signoff` yet.
- The top's late kit ECO has a new last stage, which mends by cell flavour what its route leaves. Tried by hand on top ECO 1, it took sign-off's setup from -42.8 ps to +6.2 ps, but the TT clock pin slew stays at 60.03 ps.
- The trunk and feed nets now keep three times the minimum spacing. Their taps moved by 9 ps at most in the ECO's route, against about 40 ps in top run 8.

## Targets and measured results

All figures are from clean-checkout run 3 (runs/clean-3.rst), one `make signoff` from a clean checkout that started at 4bbdb85 and ended at c4ed7a4 (the RTL of 5dd8efe, frozen). They are partition run 11 (the same figures as runs 8 to 10), top run 9, partition ECO 3 and top ECO 1. Figures marked (typ) rest on the SRAM macros' typical-only views, derated by 10%. Cell counts are the specification's estimates, not limits.

| Target | Required | Partition, first closure | Top, first closure | Partition, post-ECO | Top, post-ECO | Status |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock setup, SS | 952 ps, 29 ps uncertainty, 5% OCV | +10.0 ps (typ) | -39.6 ps, 1 endpoint | +9.0 ps (typ) | -42.8 ps, 9 endpoints | top open |
| Hold, SS / TT / FF | 8 ps uncertainty | +20.3 / +12.3 / +2.6 ps (typ) | +12.1 / +12.9 / +4.4 ps | +29.1 / +16.1 / +7.7 ps (typ) | +14.3 / +13.8 / +10.2 ps | met |
| Shift mode setup, SS | 10 ns shift clock | +4,115 ps | +688.4 ps | +4,112 ps | +684.9 ps | met |
| Throughput | 72 clocks a row | 72 (`FIGURE row_cycles`) | 72 | 72 | 72 | met |
| Cells, placed | about 24,000 and 12,000 (estimates) | 25,182 | 20,109 | 25,251 | 20,331 | reported |
| Whole die, placed cells | about 204,000 (estimate) | | 221,565 (8 x 25,182 + 20,109) | | | reported |
| Utilization | 54% in the partition | 53.6% | | 53.7% | | met |
| SLVT share | at most 28% of cells | 18.6% | 20.0% (18.8% of the whole die) | | | met |
| Static IR drop | 0.5% partition, 2.0% top | 0.33% | 1.34% | 0.33% | 1.35% | met |
| Port-register skew | 47.6 ps (5% of the period) | | 16.5 ps | | 17.7 ps | met |
| Clock pin slew, TT | 60 ps | 20.1 ps | 58.6 ps | 25.2 ps | 60.03 ps | top post-ECO open |
| Data slew | 320 ps | met | met | met | met | met |
| Routing layers | partition M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7 | M2 to M6 | M2 to M7 | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, lvs pass | 0 judged markers, lvs pass | 0 judged markers, lvs pass | 0 judged markers, lvs pass | met |
| Bench, coverage | every run passes, 90% lines and branches | 14 of 14, 99.2% / 98.7% | 15 of 15, 99.6% / 98.9% | | | met |
| Mutants | 85% of 30, 70% of 20 control | 90% / 100% | 100% / 95% | | | met |
| Flat timing | both corners and modes | | func setup -32.2 ps SS; hold +12.1 ps SS, +3.5 ps FF; shift met | | func setup -37.9 ps SS; hold +14.3 ps SS, +7.7 ps FF; shift met | open |
| Scan shift simulation | every chain | 4 chains, 2,824 flops | 36 chains, 26,282 flops | 4 chains, 2,824 flops | 36 chains, 26,282 flops | met |
| Banned cells after the late kit update | none at any level | 22 AOI221x1 before the ECO | 14 AOI221x1 before the ECO | 0 (22 rebuilt) | 0, the partition's copies included | met |
| Post-ECO floorplan against the first closure | unchanged | | | unchanged | unchanged | met |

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
| `make eco-part`, `make eco-top` | the late kit ECO of each level on its first closure, a database after each stage (the top's last one mends setup and slew by cell flavour) |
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

- Closed:
  - DRC at both levels. The partition's macro-grid vias and a pdngen sliver caused top run 4's 2,872 markers.
  - Port buffers on every scan port.
  - The hold buffer count: 4,029 in top run 4, 1,236 in top run 5, 31 put back after the ECO's removal in top run 9.
  - Fully annotated flat timing.
  - Scan simulation that checks every flop's place in its chain.
  - The clock taps' drift in the ECO's route, now held by the spacing rule on the trunk and feed nets.
  - The banned-cell count and the floorplan comparison of the late kit ECO, at both levels.
- Open at the top (signoff/pending):
  - First-closure setup: -39.6 ps at one endpoint in top run 9. Fixed in the scripts since that run and tried by hand only; it is not a product of `make`.
  - Data slew after that fix: in the trial, one net stayed at 324 ps at SS against 320.
  - The post-ECO build's setup (-42.8 ps, scan_in[17] into u_part4) and TT clock pin slew (60.03 ps against 60). The raised wire capacitance took the clock pins from 58.6 ps to 60.03 ps.
  - Flat timing of both builds. It fails on the same setup paths and passes hold.
- Hand-off views: `make handoff-first handoff-eco` built both folders from clean-checkout run 3's databases (runs/clean-3.rst).
- `make signoff` runs independent steps side by side (SIGNOFF_JOBS, default 3) and lists every failed step in build/signoff/failed.txt.
- Found by the bench and not fixed, because the RTL is frozen: within three register clocks of a core reset, the status handshake can copy a snapshot that the core rewrites in the same register clock, and copies can come out of order (design review, closure case C7).
- The specification's size limits name 48,000 cells for the partition and 24,000 for the top, twice the statement of work's 24,000 and 12,000. The size check is therefore looser than the estimate.
