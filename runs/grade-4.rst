Grade run 4
===========

Grade run 4 lays out release 1.2's top again after two changes of 17cbd6f, and signs off both levels at 909 ps and 952 ps with the release bars.

- The merge (design review M5). A strip gave its only pending row up as soon as ``missed`` reached GIVE_UP_ROWS and took it out of its ledger at once, whether or not the merge had reached that row. The merge learns of rows only through the ledgers, so a row that every strip had given up before the merge chose it never came out: in the bench's new case ``stalled_give_up`` (row 9 of a 32-row frame from stream 7 alone, ``axis_tready`` low from row 8's window to 150 clocks after row 23's) the frame left out row 9, and the receiver took rows 10 to 31 as rows 9 to 30. The give-up now also needs the merge to have chosen that row and to wait for the strip. The faults run passes on the mended RTL and fails on 4525fa8's merge (first mismatch at cycle 75405, row 9); ``make mend-bench-give-up`` in CI requires that failure.
- The top's power grid (design review M6). Grade run 3's floorplan comparison failed on the grid with release 1.1's counts of wires and vias. The M5 channel straps (x = 1.3, 202.4 to 203.3, 301 and 501.4 um) had VDD and VSS swapped: pdngen orders those nets by database id, and the supply nets had taken ids that deleted nets freed, so their order followed the netlist (VSS 8277 before VDD 16247 on the mended netlist, VDD 14300 before VSS 16987 before the mends). The grade's pdn.tcl now creates both nets past every id in use, VDD first, and stops if VDD's id is not the lower. pdngen on grade run 3's tap cell database and on a database of 710eb12's netlist then gave release 1.1's grid exactly (sha256 of wires and vias).

The RTL change moves the top only. The partition's stamp hashes every RTL file, so it was built again and came out byte-identical to grade run 3's (6_final.v and pfp_part.lef).

First invocation
----------------

``make grade-release NUM_CORES=8 SIGNOFF_JOBS=2`` ran at 17cbd6f in a fresh clone beside the lock, its build folder a copy of grade run 3's, from 2026-12-30T20:22:10Z to 23:30:29Z, with exit status 1. Its four sign-off steps stopped at once with

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because the target then passed ``--release --record``. deef545 made it pass ``--release`` alone, so rows are recorded in runs of their own. The flow steps of that invocation stand: the partition rebuilt identical to grade run 3's, the top from synthesis (21:01 to 23:14), and grade-floorplan-check passed on both levels with every grid item. Its flat timing and scan enable checks read grade run 3's sign-off folders and are not counted.

Records and the hold miss
-------------------------

``signoff run signoff/pfp_part_1100.toml --record`` and the same for pfp_part_1050 (at 17cbd6f, on the rebuilt partition) read SIGNOFF PASS with the figures of grade run 3's rows, so those rows stand. The top's record runs (at deef545, ``-j 4`` each) read SIGNOFF FAIL on ``levels`` alone: the partition folder that the top's configuration names was grade run 3's, which had judged another GDS file of the same netlist, and the top's power left the partitions out. Those rows were not committed.

``make flat-timing`` on those runs' parasitics failed hold at FF in both modes:

::

    flat-timing: func fast setup WNS 212.5 ps TNS 0.0 ps, hold WNS -7.9 ps TNS -7.9 ps

at ``u_part0/sts_held[1]$_SDFF_PN0_`` to ``u_status/held_seen[1]$_DFF_P_``, a net straight from a partition's output pin to a top register. Sign-off read +2.9 ps there through the partition's fast view. The top flow had not met it either: its mend session read -8.8 ps on the routed wires, repair_timing put no cell on that net while its table ended at +10.0 ps, and after the mend route the flow read -9.1 ps. In grade release run 2 the one hold miss after the mend route (-0.6 ps, ``u_part0`` to ``u_status/pending_seen[0]``) was of the same kind.

376643b adds ``eco_mend_block_hold`` to the top's mend session (grade/flow.patch, flow/pfp_top/eco_mend.tcl): ahead of each top register pin whose data net runs straight from a partition's pin and whose hold on the routed wires is under ECO_MEND_HOLD_MARGIN (10 ps), the smallest of the kit's hold buffers that meets the margin on the estimate with setup met; repair_timing then mends the rest. Only the top's last ECO stage and its final stage run again. A first try of the stage stopped with a segmentation fault in the session (it read timing paths that the first insertion had freed); the committed version reads them all before any edit.

``make grade-top NUM_CORES=8`` (05:12 to 05:44) kept every stage up to the ECO route and ran the last two:

- Report session: 20 endpoints from partition pins got an HB1xp67 (``held_seen[1]`` -8.8 to +26.5 ps, the others from -6.7 to +10.0 ps before, +22.4 to +35.7 ps after, setup +519 ps or more), and repair_timing mended the 18 other endpoints under the margin with 9 new hold buffers (hold9479 to hold9488; its own table counts none).
- Mend route: 0 violations. The mend report read setup -6.4 ps at SS, which one flavour swap turned into +24.6 ps; hold +8.0 ps at FF; worst register clock pin slew 47.0 ps at SS.

The top's rows were then recorded by ``signoff run signoff/pfp_top_1100.toml --only size,placement,routing,parasitics,slack,levels,power --record`` and the same for pfp_top_1050, each ``-j 4`` with its own ``--out``, at 376643b (7 checks passed each; setup +23.5 ps and +57.5 ps, hold +8.7 ps). The partition's folders that the top names were those of the partition's record runs. ``make flat-timing`` on those parasitics passed. The rows were committed at d3154fb.

The run
-------

``make grade-release NUM_CORES=8 SIGNOFF_JOBS=2`` ran at d3154fb in the same clone and build folder. build/signoff/grade_run.txt:

::

    commit d3154fbfcc1e909c75ccfd75874e78e4fe39871e
    changed files at start: 0
    flags: NUM_CORES=8 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--release FIX_SIGNOFF_FLAGS=--release
    extra steps: grade-handoff grade-handoff-note grade-layout-image
    started 2026-12-31T06:02:11Z
    ended 2026-12-31T06:46:54Z
    failed:
    exit status 0

Every flow stage was kept by its stamp. All four configurations read SIGNOFF PASS with the release bars, record included:

::

    SIGNOFF PASS pfp_part_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfp_part_1050: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfp_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pfp_top_1050: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed, at both clocks where it has two:

- four-state reset on both levels; the scan simulations (4 chains, 2,823 flops in the partition; 36 chains, 26,883 flops at the top);
- routed targets on both levels; the SLVT share (partition 14.8%, top 23.0% of 21,675 cells, whole die 15.6% of 228,051, limit 28%); the banned-cell check (none at any level);
- grade-floorplan-check on both levels against release 1.1, the top's grid included (VDD 16,918 wires and 45,480 vias, VSS 17,013 and 45,799, each with release 1.1's sha256);
- flat timing at 909 ps: func SS setup +16.9 ps, hold +17.4 ps; func FF setup +210.9 ps, hold +5.3 ps; shift SS setup +702.5 ps, hold +14.3 ps; shift FF setup +798.1 ps, hold +5.3 ps;
- flat timing at 952 ps: func SS setup +59.9 ps, hold +17.4 ps; func FF setup +253.9 ps, hold +5.3 ps; shift SS setup +745.5 ps, hold +14.3 ps; shift FF setup +841.1 ps, hold +5.3 ps;
- the scan enable at both clocks (the shift clock is 10 ns in both): 27,235 of 27,235 pins at the top, last at 6,651.8 ps at SS (u_part4), settle slack +3,319.2 ps, slew 231.4 ps at most (limit 320);
- the hand-off views of both levels (handoff-check: every folder complete, its Liberty and SPEF parse), the integration note's grade clock and power tables, and the layout picture (doc/images/pfp_top_1100_route.png).

The worst flat hold, +5.3 ps at FF, is inside the partitions (``u_quantizer.energy_local[15]`` to ``u_settings.energy_recip[9]``), as in the partition's own sign-off.

Printed by scripts/release_table.py from the run's sign-off folders, with each level's final netlist for the SLVT share:

============================= ================= ============== ================= ==============
Figure                        1.2 partition 909 1.2 top 909    1.2 partition 952 1.2 top 952
============================= ================= ============== ================= ==============
Configuration                 pfp_part_1100     pfp_top_1100   pfp_part_1050     pfp_top_1050
Verdict                       PASS (release)    PASS (release) PASS (release)    PASS (release)
Clock period (ps)             909               909            952               952
Placed cells                  25,797            21,675         25,797            21,675
Utilization (%)               54.2              67.5           54.2              67.5
Setup slack, func SS (ps)     +14.6             +23.5          +45.8             +57.5
Setup slack, func FF (ps)     +201.8            +210.9         +220.8            +253.9
Setup slack, shift SS (ps)    +4117.8           +702.5         +4117.8           +745.5
Setup slack, shift FF (ps)    +4292.8           +798.1         +4292.8           +841.1
Hold slack, func SS (ps)      +22.7             +30.7          +22.7             +30.7
Hold slack, func FF (ps)      +5.3              +8.7           +5.3              +8.7
Hold slack, shift SS (ps)     +22.7             +14.3          +22.7             +14.3
Hold slack, shift FF (ps)     +5.3              +8.7           +5.3              +8.7
Worst data slew, func SS (ps) 227.3             317.8          227.3             317.8
Worst clock pin slew, TT (ps) 23.4              39.4           23.4              39.4
Clock skew (ps)               37.6              41.0           37.6              41.0
Port register skew (ps)       16.4              24.1           16.4              24.1
SLVT share (%)                14.8              23.0           14.8              23.0
Power (mW)                    36.8              308.3          35.7              299.2
Static IR drop (%)            0.26              1.39           0.25              1.35
DRC violations                0                 0              0                 0
============================= ================= ============== ================= ==============

============= ======= ========== ================================= =================================
Configuration Corner  Slack (ps) Startpoint                        Endpoint
============= ======= ========== ================================= =================================
pfp_part_1100 func SS +14.6      u_control.bank_above[1]$_DFFE_PP_ u_cluster.sum_next[0][16]$_DFF_P_
pfp_part_1100 func FF +201.8     cnt_ready                         u_out.cnt_row[0]$_SDFFE_PN0P_
pfp_top_1100  func SS +23.5      scan_in[16]                       u_part4
pfp_top_1100  func FF +210.9     axis_tready                       u_skid/out_data[77]$_SDFFE_PN0P_
pfp_part_1050 func SS +45.8      cnt_ready                         u_out.cnt_row[0]$_SDFFE_PN0P_
pfp_part_1050 func FF +220.8     cnt_ready                         u_out.cnt_row[0]$_SDFFE_PN0P_
pfp_top_1050  func SS +57.5      scan_in[16]                       u_part4
pfp_top_1050  func FF +253.9     axis_tready                       u_skid/out_data[77]$_SDFFE_PN0P_
============= ======= ========== ================================= =================================

Against grade run 3's top at 909 ps: setup at SS +29.4 to +23.5 ps, hold at FF +10.2 to +8.7 ps, 21,689 to 21,675 cells, SLVT 22.2 to 23.0%, port register skew 19.4 to 24.1 ps (limit 45.5), clock pin slew at TT 38.1 to 39.4 ps (limit 60). The partition's figures are grade run 3's.

Mutants: with the release bars, ``signoff`` counts the design's own bench alone. The partition's draw then leaves 13, 14, 15 and 29 (26 of 30, 86.7%, bar 85%) and 95 of its control draw (19 of 20, bar 70%); the partition's own bench (``pfp_part_tb``, an extra bench in its configuration), which counts outside a release, catches 14, 29 and 95, as in the partition's record runs (28 of 30, 20 of 20). The top's draw leaves 98 of the control draw (30 of 30, 19 of 20).

Not run: the CI dry run is in the commit that lands this record. The first invocation's own checks that read grade run 3's sign-off folders are not counted. No bench change was made for the release survivors 14, 29 and 95.
