# Augite-PFP

Augite-PFP is the photon-counting frame processor on the back-end die of one XFEL detector module. It takes the 512 x 1024 frame as eight 32-bit pixel streams, removes the common-mode offset and baseline drift of every 64-column readout group, finds photon clusters in 3x3 windows, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. It is built on ASAP7 with OpenROAD-flow-scripts at 1.05 GHz (952 ps), as eight copies of the hardened partition `pfp_part` (four SRAM macros each) under the top `pfp_top`.

![Routed top, top run 10 (clean-checkout run 4)](doc/images/pfp_top_route.png)

The design is not signed off, and there is no release 1.0. One `make signoff` from a clean checkout (clean-checkout run 4, runs/clean-4.rst) built both levels, their late kit ECO and every own check:

- The first closure is signed off at both levels. The partition reads SIGNOFF PASS (27 checks), and the top SIGNOFF PASS (28 checks, top run 10), with setup +17.5 ps, hold +5.6 ps at FF and a clock pin slew of 32.7 ps at TT. `signoff run --release` reads SIGNOFF PASS on both (28 and 29 checks). Flat timing across the hierarchy passes at both corners in both modes, and so do the scan simulations, four-state reset and the floorplan and SLVT checks.
- The partition's late kit ECO reads SIGNOFF PASS (28 checks; `--release` 29). The banned-cell count (zero at every level, the eight copies included), the floorplan comparison at both levels and the post-ECO scan simulation pass.
- The top's late kit ECO fails sign-off. Setup, hold, clocks and frozen pass. Electrical fails on two pins over the 320 ps slew limit (place5448/A at 337.8 ps and wire7476/A at 322.6 ps at SS), which cell flavour could not mend and for which the late kit ECO has no buffer repair after its route yet. Routing, lvs and drc fail because the ECO's flavour session wrote its database after extracting in the same session, which dropped the router's patches. That session is now split in two (99bbc1a). Run by hand with the split on this run's routed database, the flavour and final stages passed sign-off's routing, lvs and drc checks, and electrical still failed on the same two pins (runs/clean-4.rst).
- What closed the top's first closure: the ECO no longer spaces repeaters on routed nets, mends the setup that its route leaves by cell flavour, gives a buffer half way along its route to a net whose slew flavour cannot mend (one net of 200 um routed length in this run), and moves a clock leaf driver whose pins reach 55 ps of slew at the slow corner to the centre of its pins (design review C9 to C11).

## Targets and measured results

All figures are from clean-checkout run 4 (runs/clean-4.rst): one `make signoff` from a clean checkout, started at ee81d61 and started again at 813f4f8 with its finished stages kept (the RTL of 5dd8efe, frozen). They are partition run 12 (the same figures as runs 8 to 11), top run 10, partition ECO 4 (the same figures as ECO 1 to 3) and top ECO 2. Figures marked (typ) rest on the SRAM macros' typical-only views, derated by 10%. Cell counts are the specification's estimates, not limits.

| Target | Required | Partition, first closure | Top, first closure | Partition, post-ECO | Top, post-ECO | Status |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock setup, SS | 952 ps, 29 ps uncertainty, 5% OCV | +10.0 ps (typ) | +17.5 ps | +9.0 ps (typ) | +7.7 ps | met |
| Hold, SS / TT / FF | 8 ps uncertainty | +20.3 / +12.3 / +2.6 ps (typ) | +17.3 / +18.2 / +5.6 ps | +29.1 / +16.1 / +7.7 ps (typ) | +19.8 / +18.1 / +9.6 ps | met |
| Shift mode setup, SS | 10 ns shift clock | +4,115 ps | +688.6 ps | +4,112 ps | +684.5 ps | met |
| Throughput | 72 clocks a row | 72 (`FIGURE row_cycles`) | 72 | 72 | 72 | met |
| Cells, placed | about 24,000 and 12,000 (estimates) | 25,182 | 19,489 | 25,251 | 19,658 | reported |
| Whole die, placed cells | about 204,000 (estimate) | | 220,945 (8 x 25,182 + 19,489) | | 221,666 (8 x 25,251 + 19,658) | reported |
| Utilization | 54% in the partition | 53.6% | | 53.7% | | met |
| SLVT share | at most 28% of cells | 18.6% | 20.7% (18.8% of the whole die) | | | met |
| Static IR drop | 0.5% partition, 2.0% top | 0.33% | 1.35% | 0.33% | 1.35% | met |
| Port-register skew | 47.6 ps (5% of the period) | | 14.6 ps | | 16.8 ps | met |
| Clock pin slew, TT | 60 ps | 20.1 ps | 32.7 ps | 25.2 ps | 37.2 ps | met |
| Data slew | 320 ps | met | met | met | 2 pins over: 337.8 and 322.6 ps at SS | top post-ECO open |
| Routing layers | partition M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7 | M2 to M6 | M2 to M7 | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, lvs pass | 0 judged markers, lvs pass | 0 judged markers, lvs pass | 15,990 judged markers, lvs fails on 3 missing M2 shapes (flavour stage wrote after extraction; fixed in the scripts; routing, lvs and drc pass in a trial by hand) | top post-ECO open |
| Bench, coverage | every run passes, 90% lines and branches | 14 of 14, 99.2% / 98.7% | 15 of 15, 99.6% / 98.9% | | | met |
| Mutants | 85% of 30, 70% of 20 control | 90% / 100% | 100% / 95% | | | met |
| Flat timing | both corners and modes | | func setup +8.3 ps SS; hold +17.3 ps SS, +3.5 ps FF; shift met | | func setup +7.7 ps SS; hold +19.8 ps SS, +7.7 ps FF; shift met | met |
| Scan shift simulation | every chain | 4 chains, 2,824 flops | 36 chains, 26,282 flops | 4 chains, 2,824 flops | 36 chains, 26,282 flops | met |
| Banned cells after the late kit update | none at any level | 22 AOI221x1 before the ECO | 14 AOI221x1 before the ECO | 0 (22 rebuilt) | 0, the partition's copies included | met |
| Post-ECO floorplan against the first closure | unchanged | | | unchanged | unchanged | met |
| Sign-off | SIGNOFF PASS | PASS, 27 checks; `--release` PASS, 28 | PASS, 28 checks; `--release` PASS, 29 | PASS, 28 checks; `--release` PASS, 29 | FAIL: 25 passed; routing, drc, lvs, electrical fail | top post-ECO open |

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
| `make eco-guards` | the guards of the ECO scripts (footprint and added-cell guards, slew-report reader, route midpoint), each fed one bad and one good input; in CI |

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
  - The first closure of both levels: SIGNOFF PASS, with `--release` too, from clean-checkout run 4.
  - DRC at both levels. The partition's macro-grid vias and a pdngen sliver caused top run 4's 2,872 markers.
  - Port buffers on every scan port.
  - The hold buffer count: 4,029 in top run 4, 1,236 in top run 5, 25 put back after the ECO's removal in top run 10.
  - Fully annotated flat timing, which passes on the first closure.
  - Scan simulation that checks every flop's place in its chain.
  - The clock taps' drift in the ECO's route, now held by the spacing rule on the trunk and feed nets.
  - The top's setup after its ECO's route, its data slew and its clock pin slew (design review C9 to C11).
  - The banned-cell count and the floorplan comparison of the late kit ECO, at both levels.
- Open at the top's late kit ECO (signoff/pending):
  - Data slew: two pins over 320 ps after the raised capacitance and the ECO's route. The late kit ECO has flavour swaps after its route but not yet the first-closure ECO's buffer half way along a net's route, with the route after it.
  - Routing, lvs and drc of the post-ECO top in clean-checkout run 4: the flavour session wrote its database after extraction. Fixed in the scripts (99bbc1a) and tried by hand; not yet a product of `make signoff`.
- Hand-off views: `make handoff-first` built the first closure's folders from clean-checkout run 4's databases, and its check passed (runs/clean-4.rst). `make handoff-eco` built the post-ECO folders from the same run, which carry top ECO 2's defects.
- `make signoff` runs independent steps side by side (SIGNOFF_JOBS, default 3) and lists every failed step in build/signoff/failed.txt.
- Found by the bench and not fixed, because the RTL is frozen: within three register clocks of a core reset, the status handshake can copy a snapshot that the core rewrites in the same register clock, and copies can come out of order (design review, closure case C7).
- The specification's size limits name 48,000 cells for the partition and 24,000 for the top, twice the statement of work's 24,000 and 12,000. The size check is therefore looser than the estimate.
