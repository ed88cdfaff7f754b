# Augite-PFP

Augite-PFP is the photon-counting frame processor on the back-end die of one XFEL detector module. It takes the 512 x 1024 frame as eight 32-bit pixel streams, removes the common-mode offset and baseline drift of every 64-column readout group, finds photon clusters in 3x3 windows, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. It is built on ASAP7 with OpenROAD-flow-scripts at 1.05 GHz (952 ps), as eight copies of the hardened partition `pfp_part` (four SRAM macros each) under the top `pfp_top`.

![Routed partition](doc/images/pfp_part_route.png)

The partition is signed off: `signoff run signoff/pfp_part.toml` reads SIGNOFF PASS on partition run 7. The top is routed to a merged GDS and passes timing at every corner and mode, IR, function, gate-level simulation and equivalence, but its whole sign-off run fails on layout items (see Status). The RTL is frozen.

## Targets and measured results

Partition figures are from the whole `signoff` run on partition run 7 (RTL of 9222569, flow of 9f8c23f). Top figures are from the whole `signoff` run on top run 4 (RTL of 9222569, flow of 33ec5b8). Bench figures are from `signoff run --only bench` on the frozen RTL.

| Target | Required | Measured | Status |
| --- | --- | --- | --- |
| Core clock, setup at SS 0.63 V 100 C | 952 ps, 29 ps uncertainty, 5% OCV | partition +10.0 ps; top +22.4 ps (shift +690.4 ps) | met at both levels |
| Hold, also at FF | 8 ps uncertainty | partition +2.6 ps; top +2.8 ps at FF, +21.2 ps at TT, +35.4 ps at SS | met at both levels; flat timing misses, see Status |
| Throughput | 72 clocks a row | 72 (`FIGURE row_cycles`, workload run) | met |
| Partition cells | about 24,000 | 25,182 placed | 2 baseline units |
| Top cells | about 12,000 | 21,869 placed | over, mostly hold and clock delay buffers |
| Whole die | about 204,000 placed cells | 223,325 (8 x 25,182 + the top) | reported |
| Partition utilization | 54% routed | 53.6% | met |
| SLVT share | at most 28% of cells | partition 18.6%, top 19.5%, whole die 18.7% (`make vt-mix`) | met |
| IR drop, partition | at most 0.5% | 0.30% (VDD), 0.33% (VSS) | met |
| IR drop, top | at most 2.0% | 1.27% (VDD), 1.40% (VSS) | met |
| Port-register clock skew, top | 5% of the period (47.6 ps) | 10.1 ps at SS, 13.3 ps at TT, 16.6 ps at FF | met |
| Routing layers | partition M1 to M6, top M1 to M7 | partition: nothing above M6; top: M2 to M7 | met |
| DRC and LVS, partition | no error beyond a stock block's | 0 router violations, drc and lvs pass | met |
| DRC and LVS, top | no error beyond a stock block's | 0 router violations, lvs passes; drc fails on 2,872 markers (2,871 M4.W.3 on double-width clock trunk routes, 1 V7.M7.EN.1) | open |
| Bench | every run passes | 11 of 11 | met |
| Coverage | 90% of lines and branches | 99.6% lines, 98.9% branches (top sign-off run) | met |
| Mutants | 85% of 30, 70% of 20 control | top 100% and 95% (top sign-off run); partition 86.7% and 95% (e77dcaf) | met |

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
| `make signoff` | builds both levels, runs `signoff` at each and every own check below |
| `make scan-sim-part`, `make scan-sim-top` | scan shift simulation through every chain of the routed netlists |
| `make fourstate` | four-state reset simulation of both levels in Icarus |
| `make flat-timing` | flat timing across the hierarchy in sta, both corners and modes |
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

- Partition: routed to GDS with hand-off views on the corrected outline (run 7). Its whole `signoff` run reads SIGNOFF PASS (28 checks), with setup +10.0 ps at SS, hold +2.6 ps at FF and 0.33% of static drop.
- Top: routed to a merged GDS on the partition's views (run 4), then an ECO stage on the routed database (flow/pfp_top/eco.tcl): clock taps evened out on the extracted routes, slew, setup and hold repaired, a full reroute, and a clock trim by cell flavour. Its whole `signoff` run in both modes reads SIGNOFF FAIL on three checks, all in signoff/pending: drc (2,871 M4.W.3 markers on the clock trunk routes, whose non-default rule doubles the width, and one V7 enclosure marker by the east clock pin), clocks (one leaf pin at 68.7 ps against 60 ps at TT) and electrical (4 pins over 320 ps of slew on bank nets to the north partitions, and scan_out[34] without a port buffer). Timing, IR, routing, LVS, function, coverage, mutants, gate-level simulation, equivalence and crossings pass.
- Own checks outside `signoff`, on the routed netlists: scan shift simulation passes through all 4 partition chains and all 36 top chains, the four-state reset simulation passes at both levels, the SLVT share and both levels' floorplan targets pass. Flat timing across the hierarchy (`make flat-timing`) fails: hold misses by 21.4 ps at slow and 19.8 ps at fast (TNS -132.8 ps), worst from a partition's status output (u_part2/sts_rows[3]) into the frame controller, while `signoff` on the partition views passes that path; setup is met (+10.0 ps slow, +210.3 ps fast; shift +690.4 ps). About 1,000 partition-side loads of crossing nets carry no wire in the flat session, so the figures are estimates.
- The specification's size limits name 48,000 cells for the partition and 24,000 for the top, twice the statement of work's 24,000 and 12,000. The size check is therefore looser than the estimate, and the counts above are measured against the statement of work.
- Open items of the top are listed with their figures in signoff/pending.
