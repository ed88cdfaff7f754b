# Augite-PFP

Augite-PFP is the photon-counting frame processor on the back-end die of one XFEL detector module. It takes the 512 x 1024 frame as eight 32-bit pixel streams, removes the common-mode offset and baseline drift of every 64-column readout group, finds photon clusters in 3x3 windows, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. It is built on ASAP7 with OpenROAD-flow-scripts at 1.05 GHz (952 ps), as eight copies of the hardened partition `pfp_part` (four SRAM macros each) under the top `pfp_top`.

![Placed partition](doc/images/pfp_part_place.png)

The design is not signed off. It has been placed at both levels; routing, GDS and a whole sign-off run are still open (see Status).

## Targets and measured results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 952 ps | partition WNS -19.7 ps after placement, -39.1 ps after the clock tree (trial route parasitics) | flow, see runs/ |
| Throughput | 72 clocks a row | 72 (`FIGURE row_cycles`) | bench `+test=workload` |
| Cells | 24,000 a partition, 12,000 top, 204,000 placed | 23,144 a partition after placement, 25,905 after the clock tree | flow, see runs/ |
| Partition utilization | 54% routed | 48.2% placed, 51.3% after the clock tree | flow |
| Bench | every run passes | 11 of 11 on RTL | `signoff run --only bench` |
| Coverage | 90% lines and branches | passed | `signoff run --only coverage` |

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
| doc/ | specification, interface, design review |
| runs/ | run table and run records |

## Status
