# Augite-PFP

Augite-PFP is the photon-counting frame processor on the back-end die of one XFEL detector module. It takes the 512 x 1024 frame as eight 32-bit pixel streams, removes the common-mode offset and baseline drift of every 64-column readout group, finds photon clusters in 3x3 windows, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. It is built on ASAP7 with OpenROAD-flow-scripts as eight copies of the hardened partition `pfp_part` (four SRAM macros each) under the top `pfp_top`. Release 1.1 is the 1.05 GHz (952 ps) part. Release 1.2 is a 1.10 GHz speed grade of the same die and footprint (`core_clk` at 909 ps at SS, 0.63 V, 100 C) on the updated kit. It is not signed off yet: its last release run closed both levels, and the top's sign-off failed only on its missing record row.

![Routed top of release 1.1](doc/images/pfp_top_route.png)

*Routed top of release 1.1, from the release run of 1.1 at 3d85d91.*

## Releases

| Release | Clock | Commit | Run | Sign-off |
| --- | --- | --- | --- | --- |
| 1.0 | 952 ps | c6e394b, moved to 88b2cd7, released at 4e9ae41 | clean-checkout run 5, runs/clean-5.rst | SIGNOFF PASS with `--release` on all four configurations |
| 1.1 | 952 ps | 3d85d91 | the release run of 1.1, runs/release-1.1.rst | SIGNOFF PASS with `--release` on all five configurations |
| 1.2 | 909 ps | not released; last release run at f0e5fb1 | grade release run 2, runs/grade-release-2.rst | `--release`: pfp_part_1100 SIGNOFF PASS; pfp_top_1100 FAIL on record only (29 checks passed) |

## Targets and measured results

Release 1.1's figures are from its release run at 3d85d91 (runs/release-1.1.rst), and its partition figures equal partition ECO 5's in clean-checkout run 5. Release 1.2's figures are from grade release run 2 at f0e5fb1 (runs/grade-release-2.rst), whose top sign-off failed on its record row alone. Figures marked typ rest on the SRAM macros' typical-only views, derated by 10%, and are estimates. The history of every release and run is in runs/history.rst.

| Target | Limit | Release 1.1 | Release 1.2 (909 ps) |
| --- | --- | --- | --- |
| Setup, func, SS / FF | 952 / 909 ps clock, 29 ps uncertainty, 5% OCV | +7.5 / +228.2 ps (partition +9.0 ps at SS, typ) | +28.2 / +215.6 ps (partition +13.3 / +188.6 ps, typ) |
| Hold, SS / TT / FF | 8 ps uncertainty | +17.4 / +18.4 / +9.6 ps (partition +29.1 / +16.1 / +7.7 ps, typ) | +29.0 / +14.8 / +4.4 ps (partition +24.1 / +12.6 / +4.2 ps, typ) |
| Setup, shift, SS | 10 ns shift clock | +687.1 ps (partition +4,112 ps) | +626.2 ps (partition +4,108 ps) |
| Throughput | 72 clocks a row | 72 | 72 |
| Placed cells, partition / top / die | about 24,000 / 12,000 / 204,000 (estimates) | 25,251 / 19,703 / 221,711 | 25,580 / 19,820 / 224,460 |
| Utilization, partition | 54% / at most 60% | 53.7% | 54.0% |
| SLVT share | at most 28% of cells | 21.0% top, 18.9% die | 22.3% top, 18.9% die |
| Static IR drop, partition / top | 0.5% / 2.0% | 0.33% / 1.35% | 0.33% / 1.39% |
| Port-register skew | 47.6 / 45.5 ps (5% of the period) | 18.2 ps | 21.8 ps (partition 15.5 ps) |
| Clock pin slew, TT | 60 ps | 37.2 ps (partition 25.2 ps) | 42.5 ps (partition 20.9 ps) |
| Data slew | 320 ps | 317.7 ps at SS | 310.5 ps at SS |
| Routing layers, partition / top | M1 to M6 / M1 to M7 | M2 to M6 / M2 to M7 | M2 to M6 / M2 to M7 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS pass | 0 judged markers, LVS pass |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 (patched bench), 99.6% / 98.9% | every run passes; 99.6% / 98.9% (partition 99.2% / 98.7%) |
| Mutants | 85% of 30, 70% of 20 control | 100% / 95% | 100% / 95% (partition 86.7% / 95.0%) |
| Flat timing | both corners and modes | func setup +7.5 ps SS, hold +17.4 ps SS and +7.7 ps FF, shift met | func setup +13.3 ps SS, hold +24.1 ps SS and +0.8 ps FF, shift met |
| Scan shift simulation | every chain | 36 chains, 26,282 flops | 36 chains, 26,561 flops |
| Banned cells, updated kit | none at any level | 0 at every level | 0 at every level |
| Floorplan against release 1.1 | unchanged | unchanged | unchanged but one named placement blockage (the row above the keep-out, for IR) |
| Sign-off | SIGNOFF PASS | `--release` PASS on all five configurations | `--release`: pfp_part_1100 PASS; pfp_top_1100 FAIL on record only |

## Using the repository

CI runs `make test` (`make ci`). It checks the model and vectors, runs `signoff` on the RTL of both levels (lock, design, bench and mutants, and coverage on the top, whose run takes in the partition's RTL), the proofs of the surviving mutants, `make fix-ci` (release 1.1's patched bench on the fixed RTL and on the RTL of 1.0, where it must fail) and `make stamp-settings`, then takes the partition through global placement and runs `signoff run --early` on it. `make grade-ci` does the same for the speed grade: its lock, design and bench on both configurations, and its partition through global placement with the early sign-off.

| Command | What it does |
| --- | --- |
| `make signoff` | builds the first closure of both levels, their late kit ECO and the fix, then runs `signoff` on all five configurations and every own check (`SIGNOFF_FLAGS=--record` records the figures) |
| `make release` | `make signoff` with the release bars, the hand-off views and the layout picture |
| `make fix-sources`, `make eco-fix` | the frozen RTL and bench patched from eco/fix, and the top's functional ECO on top ECO 3 |
| `make fix-bench-old`, `make fix-probes` | the patched bench on the RTL of 1.0, where it must fail, and on the fixed RTL |
| `make grade-sources`, `make grade-part`, `make grade-top` | the speed grade in build/grade, from release 1.1's RTL and flow with grade/flow.patch and grade/rtl.patch |

`make signoff` runs two steps at a time by default (`SIGNOFF_JOBS`) and writes its failed steps to build/signoff/failed.txt, its commit and exit status to build/signoff/run.txt. Other entry points are listed in runs/history.rst, section Entry points at release 1.1.

The installed tools are needed: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and the ASAP7 platform, Yosys with read_slang, SymbiYosys with z3, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off tool. Only `SIGNOFF PASS` counts as signed off.

The repository is laid out as follows.

| Folder | Contents |
| --- | --- |
| rtl/ | RTL, one module per file, and the macro models (rtl/sram_models/) |
| tb/ | top-level testbench and its vectors |
| formal/ | proofs of the surviving mutants |
| model/ | reference model and vector generator |
| flow/ | ORFS settings, constraints and hooks of both levels |
| eco/ | late kit ECO and release 1.1's fix |
| grade/ | speed grade rules and patches |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and limits |
| doc/ | specification, interface, integration note, design review, pictures |
| runs/ | run table, records and release history |

## Status

- Release 1.1 is closed. Its `make release` at 3d85d91 ended with exit status 0, with SIGNOFF PASS on all five configurations and every own check passing. It contains the first closure of both levels, their late kit ECO and the top's functional ECO for design review C7. signoff/pending is empty.
- Release 1.2 is in progress and not signed off. Its second release run (runs/grade-release-2.rst, f0e5fb1, 3 h 9 min, from an empty build folder) gave SIGNOFF PASS on pfp_part_1100 with `--release`, and every own check passed, the floorplan comparison with release 1.1 included. pfp_top_1100 passed 29 checks (setup +28.2 ps, hold +4.4 ps, clock pin slew 42.5 ps, IR 1.39%, DRC and LVS) and failed only `record`, since the top had no recorded row before that run. A sign-off run with `--record` on the same build then read SIGNOFF PASS and wrote the row, and the integration note's grade tables come from that build. A release run with the recorded row is still to be made.
- Design review G7 is reproduced in release 1.1 and in the grade (`make settings-probe`, which fails): a stream that is late or silent at the frame that applies a set can process rows with its first pass from the next set and its second pass from the old one.
- Known weaknesses:
  - Release 1.0 carries design review C7. After a core reset alone, the settings handshake can copy the transfer register again on a stale request after `commit_busy` has fallen, and the status handshake can copy a snapshot that the core rewrites in the same register clock.
  - Release 1.1's fix needs the register reset to last 16 `core_clk` and 4 `apb_pclk` cycles (integration note, Clocks and resets). On 1.0 the core-reset case of C7 shows only in the bench's internal crossing checks, and at the ports the patched bench fails 1.0 through the register-reset case at a slow core clock.
  - Margins are thin. Hold at FF is +2.6 ps (typ) in the first-closure partition and +5.6 ps in the first-closure top. In the grade's release run 2, flat timing read hold +0.8 ps at FF, sign-off +4.4 ps at the top and +4.2 ps in the partition, and the top flow's own final report -0.6 ps at one endpoint, a difference that was not traced. The worst data slew at SS is 317.8 ps in release 1.0's post-ECO top (gen_bank[4] part_data[2]/D) and 317.7 ps in release 1.1, against 320 ps.
  - The scan enable is a serial chain of placement buffers, not a balanced tree. In release 1.1 it reaches its last pin (in u_part4) 7,343.5 ps after the shift clock edge at SS, 2,500 ps of it input delay, so 2,627.5 ps of settle time is left.
  - Four mutants survive sign-off. Mutants 13 and 98 are proved equivalent at the outputs, 28 under the frame protocol, and 15 cannot show in Verilator (design review, Surviving mutants).
  - The specification's size limits (48,000 cells in the partition, 24,000 in the top) are twice the estimates, so the size check is looser than the estimate.
  - Each route of the fix ECO is a full detailed route on the first guides (35 min, 18.7 GB at 8 threads). Two side by side ran the machine out of memory, so `make signoff` runs two steps at a time.
  - Clean-checkout run 5 moved from c6e394b to 88b2cd7 while running, and its hand-off folders lack the clock-arrival lines of release 1.0's commit.
  - Release 1.0's hand-off view of the top has `core_clk` tree arcs that stop at the partitions' clock pins, not at the top's registers. Later builds' views carry the measured latency (design review, H1).
