Grade run 3
===========

Grade run 3 lays out release 1.2 again after the settings and count mends of the RTL (8cdb4e0 to dbe9fa6): a partition that applies a set while idle loads both passes, neither pass takes a row of another frame as the row above, and the merge sends every admitted row once, in admission order, waiting for exactly the strips that had it. Both levels change, so the run is a new first closure of both on the updated kit, by the grade's flow, not an ECO. The same die is judged at 909 ps (pfp_part_1100, pfp_top_1100) and at 952 ps against release 1.1's limits (pfp_part_1050, pfp_top_1050, new in 50f9d93).

The partition's global route
----------------------------

The first build of the mended partition (working checkout at 8cdb4e0's RTL, grade flow as at 26d4385) stopped at global routing:

::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 121 GRT-0232

The first global route had no overflow. The error came from the incremental routes of the repair after it, which stalled at -75.5 ps (``g_unit[1].g_lane.u_baseline.sum[20]``) and overflowed one vertical track in twelve gcells of one column of datapath logic (x = 57.6 um, y = 20 to 27 um), between the row buffers and the window memory. The same flow on release 1.1's partition RTL (26d4385, in a build of its own) passed the stage, starting from -201.9 ps and ending at -13.2 ps as in grade release run 2, so the cause is the placement of the changed netlist (placement WNS -35.2 ps, against 0.0 ps), not the three changed units.

Two answers were taken to global route, each at 8 threads in a build of its own: a placement density of 0.55 in place of 0.60 (the partition is 54% full, so the cells still spread over the whole core), and a global routing layer adjustment of 0.15 in place of the platform's 0.25.

================================ ================ ================ ================
Figure                           Density 0.60     Density 0.55     Adjustment 0.15
================================ ================ ================ ================
WNS after detailed placement     -35.2 ps         -8.1 ps          0.0 ps
Repair at global route           stopped at -75.5 -199.6 to +0.1   -329.3 to -10.0
                                 ps (GRT-0232)    ps               ps
WNS at global route (report)     none             -1.6 ps          -10.6 ps
================================ ================ ================ ================

The density change went into grade/flow.patch (93db3ae). The run below repeats its figures exactly (placement WNS -8.1 ps).

The merge for Icarus
--------------------

The CI dry run at 50f9d93 failed in ``make fourstate``: Icarus cannot elaborate ``offer_key[k][12:9]``, a part-select of a packed array element picked by a loop index in the block that assigns it. The key now goes through one variable (95946c2, same logic: bench 15 of 15, settings-probe 8 of 8, fourstate passes), and the run was started again from an empty build folder.

The CI dry run at 95946c2 then passed (20 min). The run was started a last time at dbe9fa6, which adds the bench's give-up case, so that its sign-off reads the bench as committed.

The run
-------

``make grade-signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_JOBS=2`` ran at dbe9fa6 in a fresh clone beside the lock, with an empty build folder, from 02:30:29Z to 06:05:43Z (3 h 35 min), and ended with exit status 1. build/signoff/grade_failed.txt held one step, grade-floorplan-check. All four configurations read SIGNOFF PASS and wrote their rows to runs/signoff.csv:

::

    SIGNOFF PASS pfp_part_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfp_part_1050: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfp_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pfp_top_1050: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that records. No run with ``--release`` was made.

Printed by scripts/release_table.py from the run's sign-off folders, with each level's final netlist for the SLVT share:

============================= ================= ============ ================= ============
Figure                        1.2 partition 909 1.2 top 909  1.2 partition 952 1.2 top 952
============================= ================= ============ ================= ============
Configuration                 pfp_part_1100     pfp_top_1100 pfp_part_1050     pfp_top_1050
Verdict                       PASS              PASS         PASS              PASS
Clock period (ps)             909               909          952               952
Placed cells                  25,797            21,689       25,797            21,689
Utilization (%)               54.2              67.5         54.2              67.5
Setup slack, func SS (ps)     +14.6             +29.4        +45.8             +72.4
Setup slack, func FF (ps)     +201.8            +213.5       +220.8            +256.5
Setup slack, shift SS (ps)    +4117.8           +639.4       +4117.8           +682.4
Setup slack, shift FF (ps)    +4292.8           +756.0       +4292.8           +799.0
Hold slack, func SS (ps)      +22.7             +24.6        +22.7             +24.6
Hold slack, func FF (ps)      +5.3              +10.2        +5.3              +10.2
Hold slack, shift SS (ps)     +22.7             +24.6        +22.7             +24.6
Hold slack, shift FF (ps)     +5.3              +10.2        +5.3              +10.2
Worst data slew, func SS (ps) 227.3             317.8        227.3             317.8
Worst clock pin slew, TT (ps) 23.4              38.1         23.4              38.1
Clock skew (ps)               37.6              39.2         37.6              39.2
Port register skew (ps)       16.4              19.4         16.4              19.4
SLVT share (%)                14.8              22.2         14.8              22.2
Power (mW)                    36.8              308.2        35.7              299.0
Static IR drop (%)            0.26              1.39         0.25              1.35
DRC violations                0                 0            0                 0
============================= ================= ============ ================= ============

============= ======= ========== ================================== =================================
Configuration Corner  Slack (ps) Startpoint                         Endpoint
============= ======= ========== ================================== =================================
pfp_part_1100 func SS +14.6      u_control.bank_above[1]$_DFFE_PP_  u_cluster.sum_next[0][16]$_DFF_P_
pfp_part_1100 func FF +201.8     cnt_ready                          u_out.cnt_row[0]$_SDFFE_PN0P_
pfp_top_1100  func SS +29.4      u_reset_pipe/part_rst_n$_SDFF_PN0_ u_part3
pfp_top_1100  func FF +213.5     axis_tready                        u_skid/out_data[17]$_SDFFE_PN0P_
pfp_part_1050 func SS +45.8      cnt_ready                          u_out.cnt_row[0]$_SDFFE_PN0P_
pfp_part_1050 func FF +220.8     cnt_ready                          u_out.cnt_row[0]$_SDFFE_PN0P_
pfp_top_1050  func SS +72.4      u_reset_pipe/part_rst_n$_SDFF_PN0_ u_part3
pfp_top_1050  func FF +256.5     axis_tready                        u_skid/out_data[17]$_SDFFE_PN0P_
============= ======= ========== ================================== =================================

The top flow's own final report read setup +23.4 ps at SS and hold +9.4 ps at FF. Its ECO's report session mended 51 instances and read setup +21.3 ps, hold +10.1 ps and a worst register clock pin slew of 43.6 ps at SS before the mend route.

Every own check passed but one: four-state reset on both levels, the scan simulations (4 chains, 2,823 flops in the partition; 36 chains, 26,883 flops at the top), routed targets, the SLVT share, the banned-cell check (none at any level), flat timing (func and shift, slow and fast), the scan enable's settling, and grade-floorplan-check on the partition. grade-floorplan-check failed on the top's grid:

::

    FAIL  grid wires of VDD: 16918 shapes at start, 16918 now, sha256 differs
    FAIL  grid vias of VDD: 45480 vias at start, 45480 now, sha256 differs
    FAIL  grid wires of VSS: 17013 shapes at start, 17013 now, sha256 differs
    FAIL  grid vias of VSS: 45799 vias at start, 45799 now, sha256 differs

Die, core, rows, pins and the partitions' places passed. The counts of the grid's shapes and vias equal release 1.1's and only their geometry differs, as in grade release run 1, where one M5 strap pair had moved with the pins. Which shapes moved was not read in this session.

Mutants: the partition's draw leaves 13 and 15 (28 of 30, 20 of 20 of the control draw), the top's leaves 98 of the control draw (30 of 30, 19 of 20). Mutant 4 of the top's draw, which the new merge had left alive, is caught by the give-up case.

Not run: ``--release`` on any configuration, the hand-off views and the integration note's grade tables of this build (the note still gives grade release run 2's), the layout picture, and the own checks at 952 ps (flat timing and the scan enable ran at 909 ps only).
