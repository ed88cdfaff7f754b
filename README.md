# Augite-PFP

Augite-PFP is the photon-counting frame processor on the back-end die of one XFEL detector module. It takes the 512 x 1024 frame as eight 32-bit pixel streams, removes the common-mode offset and baseline drift of every 64-column readout group, finds photon clusters in 3x3 windows, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. It is built on ASAP7 with OpenROAD-flow-scripts at 1.05 GHz (952 ps), as eight copies of the hardened partition `pfp_part` (four SRAM macros each) under the top `pfp_top`.

![Routed partition](doc/images/pfp_part_route.png)

The design is not signed off. The partition is routed to GDS, and its last whole sign-off run passed every check but `record` (no recorded figures yet), on its pending list. The top is routed to GDS on the partition's views, at -31.7 ps of setup with one router violation, and its whole sign-off run is open.

## Targets and measured results

Partition figures are from the whole `signoff` run on the routed partition (partition run 6: RTL of 44f156d, flow of b189894); top figures from the top flow's reports (run top-2). Bench figures are from `signoff run --only bench` on the current RTL.

| Target | Required | Measured | Status |
| --- | --- | --- | --- |
| Core clock, setup at SS 0.63 V 100 C | 952 ps, 29 ps uncertainty, 5% OCV | partition +17.5 ps; top -13.9 ps placed, -1.2 ps after the tree, -31.7 ps routed (flow report, extracted) | partition met; top open |
| Hold, also at FF | 8 ps uncertainty | partition +4.4 ps at FF | partition met |
| Throughput | 72 clocks a row | 72 (`FIGURE row_cycles`, workload run) | met |
| Partition cells | about 24,000 | 25,290 placed, 20,960 logic cells after synthesis | 2 baseline units |
| Top cells | about 12,000 | 16,801 after placement (no taps or fill) | reported |
| Partition utilization | 54% routed | 50.4% (run 5) | under the target |
| SLVT share | at most 28% of cells | partition 18.4% (`make vt-mix`) | partition met |
| IR drop, partition | at most 0.5% | 0.23% (VDD), 0.28% (VSS) | met |
| IR drop, top | at most 2.0% | not yet run on the real views | open |
| Routing layers | partition M1 to M6, top M1 to M7 | partition: nothing above M6 | partition met |
| DRC and LVS, partition | no error beyond a stock block's | 0 router violations, drc and lvs pass | met |
| Bench | every run passes | 11 of 11 | met |
| Coverage | 90% of lines and branches | 99.2% lines, 98.7% branches | met |
| Mutants | 85% of 30, 70% of 20 control | top 100% and 95%; partition 86.7% and 95% (e77dcaf) | met |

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
| `make signoff` | whole sign-off run at both levels |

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

The RTL of both levels is complete at full size, with two baseline units a partition. It is not frozen yet: the outlines above are derived from the first routed pass of the partition, and the freeze waits for the first whole sign-off run of the top.

- Partition: routed to GDS with hand-off views. Run 5's whole `signoff` run failed on static IR drop (1.24% against 0.5%), slew on one 126-load net, four unbuffered scan outputs and the mutant score (83.3%). A denser M5 and M6 grid, repair margins with a fanout split, scan-out buffers and a bench test for the hit threshold's bit 13 cleared all four in run 6, whose sign-off passed function, equivalence, crossings, timing in both modes and corners, layout, IR, DRC and LVS. Only `record` is open.
- Top: placed on the partition's views at -13.9 ps (ideal clocks), clock tree built by our own trunk at -1.2 ps with the top's port registers within 30 ps of the mean, routed to a merged GDS at -31.7 ps with one M4 spacing violation at the keep-out edge. A tap fed round partition P1 costs the routed setup, and its fix is committed but not yet run through routing. The top's whole `signoff` run is open.
- Own checks outside `signoff`: scan shift simulation through every chain (placed netlists of both levels), four-state reset simulation (in CI), flat timing across the hierarchy (waits for the routed top), SLVT share, the partition's floorplan and scan targets (in CI) and the top's floorplan check.
- The specification's size limits name 48,000 cells for the partition and 24,000 for the top, twice the statement of work's 24,000 and 12,000. The size check is therefore looser than the estimate, and the counts above are measured against the statement of work.
