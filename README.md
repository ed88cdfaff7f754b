# Augite-PFP

Augite-PFP is the photon-counting frame processor on the back-end die of one XFEL detector module. It takes the 512 x 1024 frame as eight 32-bit pixel streams, removes the common-mode offset and baseline drift of every 64-column readout group, finds photon clusters in 3x3 windows, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. It is built on ASAP7 with OpenROAD-flow-scripts as eight copies of the hardened partition `pfp_part` (four SRAM macros each) under the top `pfp_top`. Release 1.1 is the 1.05 GHz (952 ps) part. Release 1.2 is a new layout of both levels on the updated kit, with release 1.1's die and footprint, from RTL that also mends the settings apply, the merge's row order and the merge's give-up (design review G7 and Count mends). It is built at 909 ps (`core_clk` at SS, 0.63 V, 100 C), signed off there as the 1.10 GHz grade and, on the same die, at 952 ps against release 1.1's limits. Its release run, grade run 4 at d3154fb, read SIGNOFF PASS with `--release` on all four configurations, and every own check passed at both clocks.

![Routed top of release 1.2](doc/images/pfp_top_1100_route.png)

*Routed top of release 1.2, from grade run 4 at d3154fb (`make grade-release`). Release 1.1's routed top is doc/images/pfp_top_route.png, from the release run of 1.1 at 3d85d91.*

## Releases

| Release | Clock | Commit | Run | Sign-off |
| --- | --- | --- | --- | --- |
| 1.0 | 952 ps | c6e394b, moved to 88b2cd7, released at 4e9ae41 | clean-checkout run 5, runs/clean-5.rst | SIGNOFF PASS with `--release` on all four configurations |
| 1.1 | 952 ps | 3d85d91 | the release run of 1.1, runs/release-1.1.rst | SIGNOFF PASS with `--release` on all five configurations |
| 1.2 | 909 ps, and 952 ps on the same die | d3154fb | grade run 4, runs/grade-4.rst | SIGNOFF PASS with `--release` on pfp_part_1100, pfp_top_1100, pfp_part_1050 and pfp_top_1050 |

## Targets and measured results

Release 1.1's figures are from its release run at 3d85d91 (runs/release-1.1.rst), and its partition figures equal partition ECO 5's in clean-checkout run 5. Release 1.2's figures are from grade run 4 at d3154fb (runs/grade-4.rst), at 909 ps unless the row gives both clocks. Figures marked typ rest on the SRAM macros' typical-only views, derated by 10%, and are estimates. The history of every release and run is in runs/history.rst.

| Target | Limit | Release 1.1 | Release 1.2 (909 ps; 952 ps) |
| --- | --- | --- | --- |
| Setup, func, SS / FF | 952 / 909 ps clock, 29 ps uncertainty, 5% OCV | +7.5 / +228.2 ps (partition +9.0 ps at SS, typ) | +23.5 / +210.9 ps, at 952 ps +57.5 / +253.9 ps (partition +14.6 / +201.8 ps, at 952 ps +45.8 / +220.8 ps, typ) |
| Hold, SS / TT / FF | 8 ps uncertainty | +17.4 / +18.4 / +9.6 ps (partition +29.1 / +16.1 / +7.7 ps, typ) | +30.7 / +17.7 / +8.7 ps (partition +22.7 / +10.7 / +5.3 ps, typ) |
| Setup, shift, SS | 10 ns shift clock | +687.1 ps (partition +4,112 ps) | +702.5 ps at 909 ps, +745.5 ps at 952 ps (partition +4,118 ps) |
| Throughput | 72 clocks a row | 72 | 72 |
| Placed cells, partition / top / die | about 24,000 / 12,000 / 204,000 (estimates) | 25,251 / 19,703 / 221,711 | 25,797 / 21,675 / 228,051 |
| Utilization, partition | 54% / at most 60% | 53.7% | 54.2% |
| SLVT share | at most 28% of cells | 21.0% top, 18.9% die | 23.0% top, 15.6% die |
| Static IR drop, partition / top | 0.5% / 2.0% | 0.33% / 1.35% | 0.26% / 1.39% |
| Port-register skew | 47.6 / 45.5 ps (5% of the period) | 18.2 ps | 24.1 ps (partition 16.4 ps) |
| Clock pin slew, TT | 60 ps | 37.2 ps (partition 25.2 ps) | 39.4 ps (partition 23.4 ps) |
| Data slew | 320 ps | 317.7 ps at SS | 317.8 ps at SS |
| Routing layers, partition / top | M1 to M6 / M1 to M7 | M2 to M6 / M2 to M7 | M2 to M6 / M2 to M7 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS pass | 0 judged markers, LVS pass |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 (patched bench), 99.6% / 98.9% | every run passes, 99.6% / 99.0% |
| Mutants | 85% of 30, 70% of 20 control | 100% / 95% | top 100% / 95%; partition 86.7% / 95% with the release bars, which count the design's own bench alone (93.3% / 100% with the partition's bench) |
| Flat timing | both corners and modes | func setup +7.5 ps SS, hold +17.4 ps SS and +7.7 ps FF, shift met | passes at both clocks: func setup +16.9 ps SS (+59.9 ps at 952 ps), hold +17.4 ps SS and +5.3 ps FF, shift met |
| Scan shift simulation | every chain | 36 chains, 26,282 flops | 36 chains, 26,883 flops |
| Banned cells, updated kit | none at any level | 0 at every level | 0 at every level |
| Floorplan against release 1.1 | unchanged | unchanged | unchanged at both levels, the power grid included |
| Sign-off | SIGNOFF PASS | `--release` PASS on all five configurations | `--release` PASS on all four configurations |

## Using the repository

CI runs `make test` (`make ci`). It checks the model and vectors, runs the bench's mended cases on the RTL before the mends, where each must fail (`make mend-bench-old`, and `make mend-bench-give-up` for the merge's give-up), and the settings apply probes (`make settings-probe`). It runs `signoff` on the RTL of both levels (lock, design, bench and mutants, and coverage on the top, whose run takes in the partition's RTL), the proofs of the surviving mutants, `make fix-ci` (the patched bench on the fixed RTL and on the RTL without eco/fix's patch, where it must fail) and `make stamp-settings`, then takes the partition through global placement and runs `signoff run --early` on it. `make grade-ci` does the same for release 1.2: the lock, design and bench of its two configurations at 909 ps, the lock and design of its two at 952 ps, and its partition through global placement with the early sign-off.

| Command | What it does |
| --- | --- |
| `make grade-signoff` | builds release 1.2 in build/grade, then runs `signoff` on its four configurations (pfp_part_1100, pfp_top_1100 at 909 ps, pfp_part_1050, pfp_top_1050 at 952 ps) and every own check (`SIGNOFF_FLAGS=--record` records the figures) |
| `make grade-release` | `make grade-signoff` with the release bars, the hand-off views, the integration note's grade tables and the layout picture. The release bars compare the figures with runs/signoff.csv, so the build's rows are recorded first, in a run of their own (`signoff run ... --record`) |
| `make mend-bench-old`, `make mend-bench-give-up`, `make settings-probe` | the bench's mended cases on the RTL before the mends (tests/faults/unmended.patch), where each must fail, the stalled give-up case on the merge before its give-up waited for the chosen row (tests/faults/early_give_up.patch), and the settings apply probes |
| `make signoff` | release 1.1: the first closure of both levels, their late kit ECO and the fix, then `signoff` on its five configurations and every own check. It reproduces release 1.1 at 26d4385. From 8cdb4e0 on, the RTL carries the mends, which release 1.1's frozen databases do not have, and this chain has not been run on it |
| `make release` | `make signoff` with the release bars, the hand-off views and the layout picture, for release 1.1 at 26d4385 |
| `make fix-sources`, `make eco-fix` | the frozen RTL and bench patched from eco/fix, and the top's functional ECO on top ECO 3 |
| `make fix-bench-old`, `make fix-probes` | the patched bench on the RTL of 1.0, where it must fail, and on the fixed RTL |
| `make grade-sources`, `make grade-part`, `make grade-top` | release 1.2's sources and levels in build/grade: the RTL with eco/fix's patch and grade/rtl.patch, and release 1.1's flow with grade/flow.patch |

`make signoff` and `make grade-signoff` run two steps at a time by default (`SIGNOFF_JOBS`) and write their failed steps to build/signoff/failed.txt (grade_failed.txt), their commit and exit status to build/signoff/run.txt (grade_run.txt). Other entry points are listed in runs/history.rst, section Entry points at release 1.1.

The installed tools are needed: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and the ASAP7 platform, Yosys with read_slang, SymbiYosys with z3, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off tool. Only `SIGNOFF PASS` counts as signed off.

The repository is laid out as follows.

| Folder | Contents |
| --- | --- |
| rtl/ | RTL, one module per file, and the macro models (rtl/sram_models/) |
| tb/ | top-level testbench and its vectors |
| formal/ | proofs of the surviving mutants |
| model/ | reference model and vector generator |
| flow/ | ORFS settings, constraints and hooks of both levels |
| eco/ | release 1.1's late kit ECO and fix, the kit update, and the fix's patches that release 1.2 also takes |
| grade/ | release 1.2's rules, patches and configurations at both clocks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and limits |
| doc/ | specification, interface, integration note, design review, pictures |
| runs/ | run table, records and release history |

## Status

- Release 1.1 is closed. Its `make release` at 3d85d91 ended with exit status 0, with SIGNOFF PASS on all five configurations and every own check passing. It contains the first closure of both levels, their late kit ECO and the top's functional ECO for design review C7. signoff/pending was empty at that release.
- Release 1.2 is closed. Its `make grade-release` at d3154fb (grade run 4, runs/grade-4.rst, 45 min with every flow stage kept by its stamp) ended with exit status 0: SIGNOFF PASS with `--release` on pfp_part_1100, pfp_top_1100, pfp_part_1050 and pfp_top_1050, and every own check passing at both clocks, flat timing and the scan enable at 952 ps included, and the floorplan comparison with release 1.1 at both levels, the power grid included. The hand-off views, the integration note's grade tables and the layout picture are of that build. signoff/pending is empty.
- Release 1.1 carries design review G7 and the count losses that the specification's merge rules now exclude (a row processed with two settings sets, a row of a frame 16 admitted frames older taken as the row above, slices discarded by the merge after a late arrival, a short wait or a tag more than 7 frames ahead). `make mend-bench-old` shows each case failing on its RTL. Release 1.2 has the mends: `make settings-probe` passes and is in CI.
- Known weaknesses:
  - Release 1.0 carries design review C7. After a core reset alone, the settings handshake can copy the transfer register again on a stale request after `commit_busy` has fallen, and the status handshake can copy a snapshot that the core rewrites in the same register clock.
  - Release 1.1's fix needs the register reset to last 16 `core_clk` and 4 `apb_pclk` cycles (integration note, Clocks and resets). On 1.0 the core-reset case of C7 shows only in the bench's internal crossing checks, and at the ports the patched bench fails 1.0 through the register-reset case at a slow core clock.
  - Margins are thin. Hold at FF is +5.3 ps (typ) inside the partition of release 1.2, in its own sign-off and in flat timing, and +8.7 ps at its top. The top's flow and sign-off time the partitions from their views: at one partition output of grade run 4's first top, sign-off read hold +2.9 ps through the view where flat timing read -7.9 ps, which the top's mend stage now answers with a delay cell on each such path (runs/grade-4.rst). Release 1.1's first-closure partition has +2.6 ps (typ) and its first-closure top +5.6 ps. The worst data slew at SS is 317.8 ps in release 1.0's post-ECO top (gen_bank[4] part_data[2]/D) and in release 1.2, 317.7 ps in release 1.1, against 320 ps.
  - The scan enable is a serial chain of placement buffers, not a balanced tree. In release 1.1 it reaches its last pin (in u_part4) 7,343.5 ps after the shift clock edge at SS, 2,500 ps of it input delay, so 2,627.5 ps of settle time is left; in release 1.2, 6,651.8 ps, leaving 3,319.2 ps.
  - With the release bars, `signoff` counts the design's own bench alone. Release 1.2's partition draw then leaves 13, 14, 15 and 29 alive (26 of 30) and 95 of its control draw (19 of 20), within the bars; the partition's own bench catches 14, 29 and 95, and the top's bench does not yet. Outside a release, 13 and 15 survive in the partition and 98 in the top. Mutants 13 and 98 are proved equivalent at the outputs, and 15 cannot show in Verilator (design review, Surviving mutants). Mutant 28 of release 1.1 is now caught, and its proof still runs.
  - The merge waits for a slice that a partition was forwarded, so it rests on every forwarded row being stored (design review, M2). When a frame ends on the clock that the twelfth window without a stream settles, the RTL in rtl/ and the grade's RTL (grade/rtl.patch) differ by one clock in whether that strip's row is given up (M1).
  - The specification's size limits (48,000 cells in the partition, 24,000 in the top) are twice the estimates, so the size check is looser than the estimate.
  - Each route of the fix ECO is a full detailed route on the first guides (35 min, 18.7 GB at 8 threads). Two side by side ran the machine out of memory, so `make signoff` runs two steps at a time.
  - Clean-checkout run 5 moved from c6e394b to 88b2cd7 while running, and its hand-off folders lack the clock-arrival lines of release 1.0's commit.
  - Release 1.0's hand-off view of the top has `core_clk` tree arcs that stop at the partitions' clock pins, not at the top's registers. Later builds' views carry the measured latency (design review, H1).
