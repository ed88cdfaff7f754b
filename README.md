# Augite-PFP

Augite-PFP is the photon-counting frame processor on the back-end die of one XFEL detector module. It takes the 512 x 1024 frame as eight 32-bit pixel streams, removes the common-mode offset and baseline drift of every 64-column readout group, finds photon clusters in 3x3 windows, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. It is built on ASAP7 with OpenROAD-flow-scripts at 1.05 GHz (952 ps), as eight copies of the hardened partition `pfp_part` (four SRAM macros each) under the top `pfp_top`.

![Routed top of the fix build of release 1.1 (the release run of 1.1 at 3d85d91; the same picture as fix run 3's)](doc/images/pfp_top_route.png)

This is release 1.1. Release 1.0 carries a known defect of the settings and status handshakes after a core reset alone (design review C7); release 1.1 corrects it by a functional ECO of the top on the released database, and does not carry it. Release 1.1 comes from one `make release` at 3d85d91, which ended with exit status 0: all five configurations read SIGNOFF PASS with the release bars, and every own check passed (the release run of 1.1, runs/release-1.1.rst). That run built the top's three builds and kept, by their stamps, the partition's stages that an earlier invocation at 904e1a8 had built from the same inputs.

Release 1.0 came from one `make signoff` from a clean checkout (clean-checkout run 5, runs/clean-5.rst). It built the first closure of both levels, then their late kit ECO, and ran `signoff` on all four configurations and every own check; all of them pass. `signoff run signoff/NAME.toml --release` then read SIGNOFF PASS on all four:

| Build | Level | Sign-off (`make signoff`) | `--release` |
| --- | --- | --- | --- |
| First closure | `pfp_part` (partition run 13) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| First closure | `pfp_top` (top run 11) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| Post-ECO, updated kit | `pfp_part_eco` (partition ECO 5) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| Post-ECO, updated kit | `pfp_top_eco` (top ECO 3) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

- Closed: the first closure of both levels, and the late kit update taken by ECO on the frozen databases of both levels: no banned cell at any level, the floorplan unchanged, and every target of the specification met under the raised capacitance.
- Open: nothing in signoff/pending. The weaknesses that remain are listed under Status below.
- What closed the top's late kit ECO in this run: its flavour stage extracts in a session of its own (design review C12), and a mend stage gives a net whose slew flavour cannot mend a buffer half way along its route, then routes and trims again (C13). The flavour stage's recipe had lost a closing quote (C14).

## Release 1.1

The fix is a patch of the frozen RTL (eco/fix/rtl.patch) that `make fix-sources` applies to a copy, so that make still rebuilds release 1.0. It changes pfp_settings_xfer and pfp_status_xfer only and adds no flop. `make eco-fix` synthesizes the patched RTL with the top flow's recipe, copies the cones of the 104 registers and clock-gate enables whose next state changed into top ECO 3, and runs the late kit ECO's stages on the result (specification, Functional fix of the crossings). `make release` builds release 1.0 and then the fix, and runs the release bars on all five configurations, every own check, the hand-off views of each build and the layout picture, recording its commit and exit status in build/signoff/run.txt.

What has been run for 1.1, on a rebuild of release 1.0 at 4e9ae41 (runs/clean-6.rst):

| Item | Result |
| --- | --- |
| Rebuild of release 1.0, sign-off of its four configurations | SIGNOFF PASS on all four, every figure equal to 1.0's; `--release` of the partition passes against 1.0's record |
| Patched bench on the RTL of 1.0 (`make fix-bench-old`) | fails as expected: 320 failure lines, all of the expected kinds; sign-off's bench check fails the crossings run |
| Patched bench on the fixed RTL (sign-off's bench check) | 16 of 16 items pass; `make fix-probes` 24 of 24 runs, the crossings run on 12 seeds |
| Four-state reset simulation of the fixed RTL | PASS at both levels |
| Scan enable in shift mode, first closure (`make scan-enable-timing`) | 26,634 of 26,634 pins, settle slack +2,723.5 ps, slew 220.2 ps at most |
| Fix ECO trial on the rebuild's routed top before its own ECO stages | 141 cells copied, 174 removed, no flop added, route 0 violations; not a release database |
| Fix ECO on the rebuild's top ECO 3 (top ECO 4), all stages (fix run 3 at 6a94cfc, runs/fix-3.rst) | 104 endpoints, 141 cells copied, 175 removed, 0 banned; route 0 violations in 35 min; after flavour setup +7.5 ps at SS, hold +9.3 ps at FF, 0 slew, nothing to mend; frozen check of the final stage 5,123 items, 0 differ |
| Sign-off of the fix build, `signoff run signoff/pfp_top_fix.toml` (fix run 3) | SIGNOFF PASS, 31 checks, with `--record`; the first run passed every check but `record`, for want of a row. Frozen against top ECO 4: 218 cells added, 175 removed, 4 resized, 0 moved, 9,074 nets rerouted. Its fault (the RTL of 1.0) fails the bench check |
| The fix's own checks on the fix build (fix run 3) | all pass: fix-bench-old, fourstate-fix, eco-banned-check-fix, eco-floorplan-check-fix (against the first closure and top ECO 4), scan-sim-top-fix, vt-mix-fix, top-targets-routed-fix, flat timing, scan-enable timing, handoff-fix |
| Surviving mutants (`make survivor-proofs`) | 13 and 98 proved equivalent at the outputs, 28 under the frame protocol; 15 cannot show in Verilator (design review, Surviving mutants) |

The release run of 1.1 (runs/release-1.1.rst): `make release NUM_CORES=8 SIGNOFF_JOBS=2` at 3d85d91, in a clone beside the specification's lock with an empty HOME. It started at 21:00 UTC, ended after 4 h 50 min with exit status 0, and left build/signoff/failed.txt empty.

| Configuration | `--release` in the release run of 1.1 |
| --- | --- |
| `pfp_part`, first closure | SIGNOFF PASS, 29 checks |
| `pfp_part_eco`, late kit ECO | SIGNOFF PASS, 30 checks |
| `pfp_top`, first closure | SIGNOFF PASS, 30 checks |
| `pfp_top_eco`, late kit ECO | SIGNOFF PASS, 31 checks |
| `pfp_top_fix`, functional ECO of 1.1 | SIGNOFF PASS, 32 checks |

- Kept by stamp, from a first invocation at 904e1a8 with the same inputs: the kit update, the partition's first closure, its late kit ECO and both sets of views, and the fix's synthesis.
- Built in the run: the top's first closure from synthesis, its late kit ECO and the fix ECO. A second invocation at d7f1961 had been stopped after a minute, because the top flow's stamps held make release's sign-off settings (design review H6, fixed at 3d85d91).
- The top's first-closure DEF, the late kit ECO's DEF and the fix build's DEF are byte for byte those of the first invocation, rebuild 6 and fix run 3. The sign-off figures that the README gives equal theirs.
- The hand-off folders of the three builds, the integration note's tables and the layout picture were made by the same run.
- The commits after 3d85d91 add records and documents, and `make stamp-settings` with its place in `make ci` (2ec5fca); `make release` runs none of them.

## Targets and measured results

All figures are from clean-checkout run 5 (runs/clean-5.rst): one `make signoff` from a clean checkout, started at c6e394b and moved to 88b2cd7 before any stage that reads the files changed between them had started (the RTL of 5dd8efe, frozen). They are partition run 13, top run 11, partition ECO 5 and top ECO 3; the first three have the same figures as partition run 12, top run 10 and partition ECO 4 of clean-checkout run 4. The fix build's column is from the release run of 1.1 at 3d85d91 (runs/release-1.1.rst), whose sign-off of all five configurations gave the same figures as these runs and as fix run 3 at 6a94cfc (runs/fix-3.rst). Figures marked (typ) rest on the SRAM macros' typical-only views, derated by 10%. Cell counts are the specification's estimates, not limits.

| Target | Required | Partition, first closure | Top, first closure | Partition, post-ECO | Top, post-ECO | Top, fix build (release 1.1) | Status |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock setup, SS | 952 ps, 29 ps uncertainty, 5% OCV | +10.0 ps (typ) | +17.5 ps | +9.0 ps (typ) | +8.2 ps | +7.5 ps | met |
| Hold, SS / TT / FF | 8 ps uncertainty | +20.3 / +12.3 / +2.6 ps (typ) | +17.3 / +18.2 / +5.6 ps | +29.1 / +16.1 / +7.7 ps (typ) | +20.0 / +18.2 / +9.2 ps | +17.4 / +18.4 / +9.6 ps | met |
| Shift mode setup, SS | 10 ns shift clock | +4,115 ps | +688.6 ps | +4,112 ps | +685.5 ps | +687.1 ps | met |
| Throughput | 72 clocks a row | 72 (`FIGURE row_cycles`) | 72 | 72 | 72 | 72 | met |
| Cells, placed | about 24,000 and 12,000 (estimates) | 25,182 | 19,489 | 25,251 | 19,660 | 19,703 | reported |
| Whole die, placed cells | about 204,000 (estimate) | | 220,945 (8 x 25,182 + 19,489) | | 221,668 (8 x 25,251 + 19,660) | 221,711 (8 x 25,251 + 19,703) | reported |
| Utilization | 54% in the partition | 53.6% | | 53.7% |  | | met |
| SLVT share | at most 28% of cells | 18.6% | 20.7% (18.8% of the whole die) | 18.6% (rebuild 6) | 20.7% (18.8% of the whole die, rebuild 6) | 21.0% (18.9% of the whole die) | met |
| Static IR drop | 0.5% partition, 2.0% top | 0.33% | 1.35% | 0.33% | 1.35% | 1.35% | met |
| Port-register skew | 47.6 ps (5% of the period) | | 14.6 ps | | 16.4 ps | 18.2 ps | met |
| Clock pin slew, TT | 60 ps | 20.1 ps | 32.7 ps | 25.2 ps | 37.2 ps | 37.2 ps | met |
| Data slew | 320 ps | met | met | met | met (worst 317.8 ps at SS) | met (worst 317.7 ps at SS) | met |
| Routing layers | partition M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7 | M2 to M6 | M2 to M7 | M2 to M7 | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, lvs pass | 0 judged markers, lvs pass | 0 judged markers, lvs pass | 0 judged markers, lvs pass | 0 judged markers, lvs pass | met |
| Bench, coverage | every run passes, 90% lines and branches | 14 of 14, 99.2% / 98.7% | 15 of 15, 99.6% / 98.9% | | | 16 of 16 (the patched bench), 99.6% / 98.9% | met |
| Mutants | 85% of 30, 70% of 20 control | 90% / 100% | 100% / 95% | | | 100% / 95% | met |
| Flat timing | both corners and modes | | func setup +8.3 ps SS; hold +17.3 ps SS, +3.5 ps FF; shift met | | func setup +8.2 ps SS; hold +20.0 ps SS, +7.1 ps FF; shift met | func setup +7.5 ps SS; hold +17.4 ps SS, +7.7 ps FF; shift met | met |
| Scan shift simulation | every chain | 4 chains, 2,824 flops | 36 chains, 26,282 flops | 4 chains, 2,824 flops | 36 chains, 26,282 flops | 36 chains, 26,282 flops | met |
| Banned cells after the late kit update | none at any level | 22 AOI221x1 before the ECO | 14 AOI221x1 before the ECO | 0 (22 rebuilt) | 0, the partition's copies included | 0, the partition's copies included | met |
| Post-ECO floorplan against the first closure | unchanged | | | unchanged | unchanged | unchanged, and unchanged against top ECO 4 | met |
| Sign-off | SIGNOFF PASS | PASS, 27 checks; `--release` PASS, 28 | PASS, 28 checks; `--release` PASS, 29 | PASS, 28 checks; `--release` PASS, 29 | PASS, 29 checks; `--release` PASS, 30 | PASS, 31 checks (with `--record`, fix run 3); `--release` PASS, 32 (the release run of 1.1) | met |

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

It runs the reference model's self-test, checks the committed vectors against their generator, runs `signoff` on the RTL (lock, design, bench, coverage, mutants) at both levels, proves that two of the mutants which survive sign-off cannot change an output (under the frame protocol for one of them), runs every run of release 1.1's patched bench on the fixed RTL under `signoff` and the same bench on the RTL of release 1.0, where it must fail (`make fix-ci`, about a minute), checks that the root Makefile's sign-off settings leave the top flow's stage stamps as a direct call makes them (`make stamp-settings`), takes the partition through global placement with the flow's own checks, and runs `signoff run --early` on the placed partition.

Other entry points:

| Command | What it does |
| --- | --- |
| `make part-place` | partition from RTL through detailed placement |
| `make part-cts` | partition clock tree |
| `make top-place` | top level through detailed placement |
| `make vectors` | regenerate the bench vectors from the reference model |
| `make -f flow/Makefile part-views` | partition from RTL to GDS and its hand-off views |
| `make -f flow/pfp_top/Makefile final` | top from RTL to the merged GDS, ECO included |
| `make signoff` | builds the first closure of both levels, their late kit ECO and the fix, then runs `signoff` on all five configurations and every own check below on each build (`SIGNOFF_FLAGS=--record` records the figures) |
| `make kit-update` | the late kit release as generated files in build/kit_update (banned cells, raised-capacitance rules) |
| `make eco-part`, `make eco-top` | the late kit ECO of each level on its first closure, a database after each stage (at the top, setup and slew after the route are mended by cell flavour, and a slew that flavour cannot mend by a buffer half way along the net's route) |
| `make eco-banned-check`, `make eco-floorplan-check` | banned instances at every level, and the post-ECO floorplan against the first closure |
| `make eco-rc-cost` | each level's first closure timed with the stock and the raised extraction rules, to show what the raised capacitance costs |
| `make handoff-first`, `make handoff-eco` | hand-off views of both levels for each build in build/handoff |
| `make bench-probes` | baseline loop latency at 1, 2 and 4 units and the crossing handshake checks, in Verilator |
| `make scan-sim-part`, `make scan-sim-top` | scan shift simulation through every chain of the routed netlists |
| `make fourstate` | four-state reset simulation of both levels in Icarus |
| `make flat-timing` | flat timing across the hierarchy in sta, both corners and modes, on sign-off's netlists and parasitics |
| `make vt-mix`, `make part-targets-routed`, `make top-targets-routed` | SLVT share, utilization, channels, keep-out, pin sides and layers |
| `make fix-sources` | the frozen RTL and testbench with eco/fix's patches, in build/fix/src, and the fix's design.json |
| `make fix-bench-old`, `make fix-probes` | the patched bench on the RTL of 1.0, where it must fail in the expected way, and on the fixed RTL |
| `make eco-fix` | the functional ECO of the top on top ECO 3, a database after each stage in build/eco_fix |
| `make scan-enable-timing` (`-eco`, `-fix`) | scan_en released in shift mode: arrival and slew at every scan-enable pin, the partition alone and the top flat |
| `make release` | `make signoff` with the release bars on all five configurations, the hand-off views of each build and the layout picture |
| `make eco-guards` | the guards of the ECO scripts (footprint and added-cell guards, slew-report reader, route midpoint), each fed one bad and one good input; in CI |
| `make survivor-proofs` | SymbiYosys proofs for the mutants that survive `signoff` (13 and 98 in the row buffer, 28 in the input stage, design review, Surviving mutants), with each mutant written from rtl/ at run time; in CI, about 10 s |

## Tools

The project needs the tools installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, SymbiYosys with z3, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; rtl/sram_models/ has the macro behavioural models |
| tb/ | self-checking top-level testbench and its generated vectors |
| formal/ | formal proofs of the surviving mutants, with their miters and the abstract row buffer macro |
| model/ | Python reference model, vector generator and model self-test |
| flow/ | ORFS configuration, constraints and hook scripts of both levels |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, integration notes, design review, layout pictures |
| runs/ | run table and run records |

## Status

- Closed:
  - The first closure of both levels: SIGNOFF PASS, with `--release` too, from clean-checkout run 5.
  - Release 1.1, the functional ECO of the top for design review C7: SIGNOFF PASS with the release bars on all five configurations and every own check passing, from one `make release` at 3d85d91 with exit status 0 (the release run of 1.1).
  - The late kit update of both levels by ECO: SIGNOFF PASS under the updated kit, with `--release` too, from the same run. Banned instances are zero at every level, the eight copies included, and the floorplan comparison passes at both levels.
  - Hand-off views of both builds, built by `make handoff-first` and `make handoff-eco` from the run's databases (both ended with their check passing: every folder complete, its Liberty and SPEF parsed).
  - DRC at both levels. The partition's macro-grid vias and a pdngen sliver caused top run 4's 2,872 markers.
  - Port buffers on every scan port; the hold buffer count (25 put back after the ECO's removal of 1,400 in top run 11); fully annotated flat timing, which passes on both builds; scan simulation that checks every flop's place in its chain.
  - The top's setup after its ECO's route, its data slew and its clock pin slew (design review C9 to C11), and the late kit ECO's routing, drc, lvs and data slew at the top (C12 to C14).
- Open, or weak:
  - The run did not stay at one commit: the clone was moved from c6e394b to 88b2cd7 an hour in, before any stage that reads the changed files had started (runs/clean-5.rst). The release commit adds to 88b2cd7 records, documents, `make eco-rc-cost` and the clock-arrival lines of the hand-off's timing-model session, none of which `make signoff` reads; the hand-off folders of the run were made at 88b2cd7, without those lines.
  - Release 1.0's hand-off view of the top gives `core_clk` clock-tree arcs that stop at the partitions' clock pins, not at the top's own registers. The cause is traced and the views of later builds carry the measured latency (design review, H1).
  - Margins are thin: hold at FF is +2.6 ps in the partition (on the SRAMs' typical-only views) and +5.6 ps in the first-closure top, and the post-ECO top's worst data slew is 317.8 ps at SS (gen_bank[4] part_data[2]/D) against 320.
  - Release 1.0 carries design review C7: after a core reset alone, the settings handshake can copy the transfer register again on a stale request after `commit_busy` has fallen, and the status handshake can copy a snapshot that the core rewrites in the same register clock. Release 1.1 fixes it: its release run reads SIGNOFF PASS on all five configurations, with every own check passing.
  - The fix needs the register reset to last 16 `core_clk` cycles as well as 4 `apb_pclk` cycles (integration note, Clocks and resets). In release 1.0 the core-reset case of C7 shows only in the bench's internal crossing checks: at the ports, the patched bench fails 1.0 through the register-reset case at a slow core clock.
  - Each route of the fix ECO is a full detailed route on the first guides (35 min and 18.7 GB at 8 threads in fix run 3), and two such routes beside each other ran the machine out of memory, so `make signoff` runs two steps at a time.
  - The scan enable is a serial chain of placement buffers through the top into each partition, not a balanced tree. In the fix build it reaches its last pin (in u_part4) 7,343.5 ps after the shift clock's edge at SS, 2,500 ps of it the input delay, which leaves 2,627.5 ps of the settle time (the release run of 1.1 and fix run 3, `make scan-enable-timing-fix`).
  - Four mutants survive sign-off (13, 15 and 28 in the partition, 98 in the top). Two are proved equivalent, one under the frame protocol, and one is out of Verilator's reach (design review, Surviving mutants).
  - The specification's size limits name 48,000 cells for the partition and 24,000 for the top, twice the statement of work's 24,000 and 12,000. The size check is therefore looser than the estimate.
- `make signoff` runs independent steps side by side (SIGNOFF_JOBS, default 2), judgements at a lower priority than builds, lists every failed step in build/signoff/failed.txt, and writes its commit and exit status to build/signoff/run.txt.
