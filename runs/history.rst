Release history
===============

Augite-PFP has two releases at 1.05 GHz (952 ps) and one speed grade. Release 1.0 is the first closure of both levels and their late kit ECO. Release 1.1 adds a functional ECO of the top on release 1.0's database, which corrects the settings and status handshakes after a core reset alone (design review C7). Release 1.2 is the 1.10 GHz speed grade at 909 ps, a new layout of both levels signed off at 909 ps and, on the same die, at 952 ps. Each figure below names the run that made it, and every run named here has its record in runs/.

RTL freeze
----------

The RTL is frozen at 5dd8efe. Later RTL changes need a reason from a report, a review or a failing test. The outlines were derived from the first routed pass of the partition, whose 50.7% utilization in partition run 6 was corrected to 54%.

============================ ========= ========= ===========
Outline                      Width     Height    Area
============================ ========= ========= ===========
Partition die (``pfp_part``) 91.80 um  109.89 um 10,088 um2
Partition core               90.72 um  108.81 um 9,871 um2
Top die (``pfp_top``)        503.28 um 251.64 um 126,645 um2
Top core                     501.12 um 249.48 um 125,019 um2
============================ ========= ========= ===========

Both outlines are fixed numbers in the floorplan settings (flow/pfp_part/floorplan.mk and flow/pfp_top/floorplan.mk), and the specification's limits hold them as goals on the die area. The top's netlist of top run 4 was synthesized from the RTL of 9222569. Commit 5dd8efe rewrote one loop of pfp_status as a generate loop, with the same logic and register names, so that Icarus elaborates it. The equivalence and RTL checks of ``signoff`` passed against the frozen RTL.

Release 1.0
-----------

Release 1.0 came from one ``make signoff`` from a clean checkout (clean-checkout run 5, runs/clean-5.rst). The run started at c6e394b, and the clone was moved to 88b2cd7 an hour in, before any stage that reads the files changed between them had started. From the frozen RTL of 5dd8efe it built the first closure of both levels and then their late kit ECO (partition run 13, top run 11, partition ECO 5 and top ECO 3). It ran ``signoff`` on all four configurations and every own check, and all of them passed. ``signoff run signoff/NAME.toml --release`` then read SIGNOFF PASS on all four.

===================== ================================== =========================== =======================
Build                 Level                              Sign-off (``make signoff``) ``--release``
===================== ================================== =========================== =======================
First closure         ``pfp_part`` (partition run 13)    SIGNOFF PASS, 27 checks     SIGNOFF PASS, 28 checks
First closure         ``pfp_top`` (top run 11)           SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
Post-ECO, updated kit ``pfp_part_eco`` (partition ECO 5) SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
Post-ECO, updated kit ``pfp_top_eco`` (top ECO 3)        SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
===================== ================================== =========================== =======================

Partition run 13, top run 11 and partition ECO 5 have the same figures as partition run 12, top run 10 and partition ECO 4 of clean-checkout run 4.

Release 1.0 stands at 4e9ae41. The release commit adds to 88b2cd7 records, documents, ``make eco-rc-cost`` and the clock-arrival lines of the hand-off's timing-model session. ``make signoff`` reads none of them. The hand-off folders of the run were made at 88b2cd7, without those lines.

What release 1.0 closed:

- The first closure of both levels, with SIGNOFF PASS and ``--release`` too, from clean-checkout run 5.
- The late kit update of both levels, taken by ECO on their frozen databases, with SIGNOFF PASS under the updated kit and ``--release`` too, from the same run. Banned instances are zero at every level, the eight copies included, the floorplan is unchanged and its comparison passes at both levels, and every target of the specification is met under the raised capacitance.
- Nothing was left in signoff/pending.
- Two changes closed the top's late kit ECO in this run. Its flavour stage extracts in a session of its own (design review C12). A mend stage gives a net whose slew flavour cannot mend a buffer half way along its route, then routes and trims again (C13). The flavour stage's recipe had also lost a closing quote (C14).
- Hand-off views of both builds, built by ``make handoff-first`` and ``make handoff-eco`` from the run's databases. Both ended with their check passing, every folder complete and its Liberty and SPEF parsed.
- DRC at both levels. The partition's macro-grid vias and a pdngen sliver had caused the 2,872 markers of top run 4.
- Port buffers on every scan port, and the hold buffer count (25 put back after the ECO's removal of 1,400 in top run 11).
- Fully annotated flat timing, which passes on both builds, and a scan simulation that checks every flop's place in its chain.
- The top's setup after its ECO's route, its data slew and its clock pin slew (design review C9 to C11), and the late kit ECO's routing, drc, lvs and data slew at the top (C12 to C14).

Release 1.1
-----------

The fix
~~~~~~~

Release 1.0 carries a known defect of the settings and status handshakes after a core reset alone (design review C7). Release 1.1 corrects it by a functional ECO of the top on the released database, and does not carry it.

The fix is a patch of the frozen RTL (eco/fix/rtl.patch) that ``make fix-sources`` applies to a copy, so that make still rebuilds release 1.0. It changes pfp_settings_xfer and pfp_status_xfer only and adds no flop. ``make eco-fix`` synthesizes the patched RTL with the top flow's recipe, copies the cones of the 104 registers and clock-gate enables whose next state changed into top ECO 3, and runs the late kit ECO's stages on the result (the specification, section Functional fix of the crossings). ``make release`` builds release 1.0 and then the fix. It runs the release bars on all five configurations, every own check, the hand-off views of each build and the layout picture, and records its commit and exit status in build/signoff/run.txt.

Runs before the release
~~~~~~~~~~~~~~~~~~~~~~~

These runs were made on a rebuild of release 1.0 at 4e9ae41 (clean-checkout rebuild 6, runs/clean-6.rst) and in fix run 3 at 6a94cfc (runs/fix-3.rst).

================================================================================= =================================================================================================================================================================================================================================================================
Item                                                                              Result
================================================================================= =================================================================================================================================================================================================================================================================
Rebuild of release 1.0, sign-off of its four configurations                       SIGNOFF PASS on all four, every figure equal to 1.0's. ``--release`` of the partition passes against 1.0's record
Patched bench on the RTL of 1.0 (``make fix-bench-old``)                          Fails as expected, with 320 failure lines, all of the expected kinds. Sign-off's bench check fails the crossings run
Patched bench on the fixed RTL (sign-off's bench check)                           16 of 16 items pass. ``make fix-probes`` passes 24 of 24 runs, the crossings run on 12 seeds
Four-state reset simulation of the fixed RTL                                      PASS at both levels
Scan enable in shift mode, first closure (``make scan-enable-timing``)            26,634 of 26,634 pins, settle slack +2,723.5 ps, slew 220.2 ps at most
Fix ECO trial on the rebuild's routed top, before its own ECO stages              141 cells copied, 174 removed, no flop added, route 0 violations. Not a release database
Fix ECO on the rebuild's top ECO 3 (top ECO 4), all stages (fix run 3 at 6a94cfc) 104 endpoints, 141 cells copied, 175 removed, 0 banned. Route 0 violations in 35 min. After flavour, setup +7.5 ps at SS, hold +9.3 ps at FF, 0 slew, nothing to mend. Frozen check of the final stage 5,123 items, 0 differ
Sign-off of the fix build, ``signoff run signoff/pfp_top_fix.toml`` (fix run 3)   SIGNOFF PASS, 31 checks, with ``--record``. The first run passed every check but ``record``, for want of a row. Frozen against top ECO 4, 218 cells added, 175 removed, 4 resized, 0 moved, 9,074 nets rerouted. Its fault (the RTL of 1.0) fails the bench check
The fix's own checks on the fix build (fix run 3)                                 All pass: fix-bench-old, fourstate-fix, eco-banned-check-fix, eco-floorplan-check-fix (against the first closure and top ECO 4), scan-sim-top-fix, vt-mix-fix, top-targets-routed-fix, flat timing, scan-enable timing, handoff-fix
Surviving mutants (``make survivor-proofs``)                                      13 and 98 proved equivalent at the outputs, 28 under the frame protocol. 15 cannot show in Verilator (design review, Surviving mutants)
================================================================================= =================================================================================================================================================================================================================================================================

The release run
~~~~~~~~~~~~~~~

The release run of 1.1 (runs/release-1.1.rst) was one ``make release NUM_CORES=8 SIGNOFF_JOBS=2`` at 3d85d91, in a clone beside the specification's lock with an empty HOME. It started at 21:00 UTC, ended after 4 h 50 min with exit status 0, and left build/signoff/failed.txt empty. All five configurations read SIGNOFF PASS with the release bars, and every own check passed.

====================================== =======================================
Configuration                          ``--release`` in the release run of 1.1
====================================== =======================================
``pfp_part``, first closure            SIGNOFF PASS, 29 checks
``pfp_part_eco``, late kit ECO         SIGNOFF PASS, 30 checks
``pfp_top``, first closure             SIGNOFF PASS, 30 checks
``pfp_top_eco``, late kit ECO          SIGNOFF PASS, 31 checks
``pfp_top_fix``, functional ECO of 1.1 SIGNOFF PASS, 32 checks
====================================== =======================================

- Kept by stamp, from a first invocation at 904e1a8 with the same inputs: the kit update, the partition's first closure, its late kit ECO and both sets of views, and the fix's synthesis.
- Built in the run: the top's first closure from synthesis, its late kit ECO and the fix ECO. A second invocation at d7f1961 had been stopped after a minute, because the top flow's stamps held the sign-off settings of ``make release`` (design review H6, fixed at 3d85d91).
- The top's first-closure DEF, the late kit ECO's DEF and the fix build's DEF are byte for byte those of the first invocation, rebuild 6 and fix run 3. The sign-off figures of the release run equal theirs.
- The hand-off folders of the three builds, the integration note's tables and the layout picture were made by the same run. The picture of the routed top in the README is the fix build's, the same picture as fix run 3's.
- The commits after 3d85d91 add records and documents, and ``make stamp-settings`` with its place in ``make ci`` (2ec5fca). ``make release`` runs none of them.

Targets and measured results
----------------------------

The first-closure and post-ECO figures are from clean-checkout run 5 (runs/clean-5.rst), one ``make signoff`` from a clean checkout, started at c6e394b and moved to 88b2cd7 before any stage that reads the files changed between them had started (the RTL of 5dd8efe, frozen). They are partition run 13, top run 11, partition ECO 5 and top ECO 3, and the first three have the same figures as partition run 12, top run 10 and partition ECO 4 of clean-checkout run 4. The fix build's column is from the release run of 1.1 at 3d85d91 (runs/release-1.1.rst), whose sign-off of all five configurations gave the same figures as these runs and as fix run 3 at 6a94cfc (runs/fix-3.rst). Figures marked (typ) rest on the SRAM macros' typical-only views, derated by 10%, and are estimates. Cell counts are the specification's estimates, not limits. Every target is met, and the cell counts are reported.

Partition:

============================================ ======================================== ======================================= =======================================
Target                                       Required                                 First closure                           Post-ECO
============================================ ======================================== ======================================= =======================================
Core clock setup, SS                         952 ps, 29 ps uncertainty, 5% OCV        +10.0 ps (typ)                          +9.0 ps (typ)
Hold, SS / TT / FF                           8 ps uncertainty                         +20.3 / +12.3 / +2.6 ps (typ)           +29.1 / +16.1 / +7.7 ps (typ)
Shift mode setup, SS                         10 ns shift clock                        +4,115 ps                               +4,112 ps
Throughput                                   72 clocks a row                          72 (``FIGURE row_cycles``)              72
Cells, placed                                about 24,000 (estimate)                  25,182                                  25,251
Utilization                                  54%                                      53.6%                                   53.7%
SLVT share                                   at most 28% of cells                     18.6%                                   18.6% (rebuild 6)
Static IR drop                               0.5%                                     0.33%                                   0.33%
Clock pin slew, TT                           60 ps                                    20.1 ps                                 25.2 ps
Data slew                                    320 ps                                   met                                     met
Routing layers                               M1 to M6                                 M2 to M6                                M2 to M6
DRC, LVS                                     no class beyond a stock block's          0 judged markers, LVS pass              0 judged markers, LVS pass
Bench, coverage                              every run passes, 90% lines and branches 14 of 14, 99.2% / 98.7%
Mutants                                      85% of 30, 70% of 20 control             90% / 100%
Scan shift simulation                        every chain                              4 chains, 2,824 flops                   4 chains, 2,824 flops
Banned cells after the late kit update       none                                     22 AOI221x1 before the ECO              0 (22 rebuilt)
Post-ECO floorplan against the first closure unchanged                                                                        unchanged
Sign-off                                     SIGNOFF PASS                             PASS, 27 checks. ``--release`` PASS, 28 PASS, 28 checks. ``--release`` PASS, 29
============================================ ======================================== ======================================= =======================================

Top and whole die:

============================================ ======================================== ================================================================= ================================================================= ===============================================================================================
Target                                       Required                                 First closure                                                     Post-ECO                                                          Fix build (release 1.1)
============================================ ======================================== ================================================================= ================================================================= ===============================================================================================
Core clock setup, SS                         952 ps, 29 ps uncertainty, 5% OCV        +17.5 ps                                                          +8.2 ps                                                           +7.5 ps
Hold, SS / TT / FF                           8 ps uncertainty                         +17.3 / +18.2 / +5.6 ps                                           +20.0 / +18.2 / +9.2 ps                                           +17.4 / +18.4 / +9.6 ps
Shift mode setup, SS                         10 ns shift clock                        +688.6 ps                                                         +685.5 ps                                                         +687.1 ps
Throughput                                   72 clocks a row                          72                                                                72                                                                72
Cells, placed                                about 12,000 (estimate)                  19,489                                                            19,660                                                            19,703
Whole die, placed cells                      about 204,000 (estimate)                 220,945 (8 x 25,182 + 19,489)                                     221,668 (8 x 25,251 + 19,660)                                     221,711 (8 x 25,251 + 19,703)
SLVT share                                   at most 28% of cells                     20.7% (18.8% of the whole die)                                    20.7% (18.8% of the whole die, rebuild 6)                         21.0% (18.9% of the whole die)
Static IR drop                               2.0%                                     1.35%                                                             1.35%                                                             1.35%
Port-register skew                           47.6 ps (5% of the period)               14.6 ps                                                           16.4 ps                                                           18.2 ps
Clock pin slew, TT                           60 ps                                    32.7 ps                                                           37.2 ps                                                           37.2 ps
Data slew                                    320 ps                                   met                                                               met, worst 317.8 ps at SS                                         met, worst 317.7 ps at SS
Routing layers                               M1 to M7                                 M2 to M7                                                          M2 to M7                                                          M2 to M7
DRC, LVS                                     no class beyond a stock block's          0 judged markers, LVS pass                                        0 judged markers, LVS pass                                        0 judged markers, LVS pass
Bench, coverage                              every run passes, 90% lines and branches 15 of 15, 99.6% / 98.9%                                                                                                             16 of 16 (the patched bench), 99.6% / 98.9%
Mutants                                      85% of 30, 70% of 20 control             100% / 95%                                                                                                                          100% / 95%
Flat timing                                  both corners and modes                   func setup +8.3 ps SS, hold +17.3 ps SS and +3.5 ps FF, shift met func setup +8.2 ps SS, hold +20.0 ps SS and +7.1 ps FF, shift met func setup +7.5 ps SS, hold +17.4 ps SS and +7.7 ps FF, shift met
Scan shift simulation                        every chain                              36 chains, 26,282 flops                                           36 chains, 26,282 flops                                           36 chains, 26,282 flops
Banned cells after the late kit update       none at any level                        14 AOI221x1 before the ECO                                        0, the partition's copies included                                0, the partition's copies included
Post-ECO floorplan against the first closure unchanged                                                                                                  unchanged                                                         unchanged, and unchanged against top ECO 4
Sign-off                                     SIGNOFF PASS                             PASS, 28 checks. ``--release`` PASS, 29                           PASS, 29 checks. ``--release`` PASS, 30                           PASS, 31 checks (with ``--record``, fix run 3). ``--release`` PASS, 32 (the release run of 1.1)
============================================ ======================================== ================================================================= ================================================================= ===============================================================================================

Entry points at release 1.1
---------------------------

The test command, which CI runs, is ``make test``. It runs the reference model's self-test, checks the committed vectors against their generator, and runs ``signoff`` on the RTL (lock, design, bench, coverage, mutants) at both levels. It runs the two proofs of the mutants that survive sign-off (``make survivor-proofs``), which show that they cannot change an output, one of them under the frame protocol. It runs every run of release 1.1's patched bench on the fixed RTL under ``signoff``, and the same bench on the RTL of release 1.0, where it must fail (``make fix-ci``, about a minute). It checks that the root Makefile's sign-off settings leave the top flow's stage stamps as a direct call makes them (``make stamp-settings``). Last, it takes the partition through global placement with the flow's own checks and runs ``signoff run --early`` on the placed partition.

========================================================================== ============================================================================================================================================================================================================================================
Command                                                                    What it does
========================================================================== ============================================================================================================================================================================================================================================
``make part-place``                                                        partition from RTL through detailed placement
``make part-cts``                                                          partition clock tree
``make top-place``                                                         top level through detailed placement
``make vectors``                                                           regenerates the bench vectors from the reference model
``make -f flow/Makefile part-views``                                       partition from RTL to GDS and its hand-off views
``make -f flow/pfp_top/Makefile final``                                    top from RTL to the merged GDS, ECO included
``make signoff``                                                           builds the first closure of both levels, their late kit ECO and the fix, then runs ``signoff`` on all five configurations and every own check below on each build (``SIGNOFF_FLAGS=--record`` records the figures)
``make kit-update``                                                        the late kit release as generated files in build/kit_update (banned cells, raised-capacitance rules)
``make eco-part``, ``make eco-top``                                        the late kit ECO of each level on its first closure, with a database after each stage. At the top, setup and slew after the route are mended by cell flavour, and a slew that flavour cannot mend by a buffer half way along the net's route
``make eco-banned-check``, ``make eco-floorplan-check``                    banned instances at every level, and the post-ECO floorplan against the first closure
``make eco-rc-cost``                                                       each level's first closure timed with the stock and the raised extraction rules, to show what the raised capacitance costs
``make handoff-first``, ``make handoff-eco``                               hand-off views of both levels for each build in build/handoff
``make bench-probes``                                                      baseline loop latency at 1, 2 and 4 units and the crossing handshake checks, in Verilator
``make scan-sim-part``, ``make scan-sim-top``                              scan shift simulation through every chain of the routed netlists
``make fourstate``                                                         four-state reset simulation of both levels in Icarus
``make flat-timing``                                                       flat timing across the hierarchy in sta, both corners and modes, on sign-off's netlists and parasitics
``make vt-mix``, ``make part-targets-routed``, ``make top-targets-routed`` SLVT share, utilization, channels, keep-out, pin sides and layers
``make fix-sources``                                                       the frozen RTL and testbench with eco/fix's patches, in build/fix/src, and the fix's design.json
``make fix-bench-old``, ``make fix-probes``                                the patched bench on the RTL of 1.0, where it must fail in the expected way, and on the fixed RTL
``make eco-fix``                                                           the functional ECO of the top on top ECO 3, with a database after each stage in build/eco_fix
``make scan-enable-timing`` (``-eco``, ``-fix``)                           scan_en released in shift mode, with arrival and slew at every scan-enable pin, the partition alone and the top flat
``make release``                                                           ``make signoff`` with the release bars on all five configurations, the hand-off views of each build and the layout picture
``make eco-guards``                                                        the guards of the ECO scripts (footprint and added-cell guards, slew-report reader, route midpoint), each fed one bad and one good input. In CI
``make survivor-proofs``                                                   SymbiYosys proofs for the mutants that survive ``signoff`` (13 and 98 in the row buffer, 28 in the input stage, design review, Surviving mutants), with each mutant written from rtl/ at run time. In CI, about 10 s
========================================================================== ============================================================================================================================================================================================================================================

``make signoff`` runs independent steps side by side (SIGNOFF_JOBS, default 2), with judgements at a lower priority than builds. It lists every failed step in build/signoff/failed.txt and writes its commit and exit status to build/signoff/run.txt.

Known weaknesses at release 1.1
-------------------------------

- Clean-checkout run 5 did not stay at one commit. The clone was moved from c6e394b to 88b2cd7 an hour in, before any stage that reads the changed files had started (runs/clean-5.rst). The release commit adds to 88b2cd7 records, documents, ``make eco-rc-cost`` and the clock-arrival lines of the hand-off's timing-model session, none of which ``make signoff`` reads. The hand-off folders of the run were made at 88b2cd7, without those lines.
- Release 1.0's hand-off view of the top gives ``core_clk`` clock-tree arcs that stop at the partitions' clock pins, not at the top's own registers. The cause is traced, and the views of later builds carry the measured latency (design review, H1).
- Margins are thin. Hold at FF is +2.6 ps in the partition (on the SRAMs' typical-only views) and +5.6 ps in the first-closure top. The post-ECO top's worst data slew is 317.8 ps at SS (gen_bank[4] part_data[2]/D) against 320 ps, and the fix build's is 317.7 ps.
- Release 1.0 carries design review C7. After a core reset alone, the settings handshake can copy the transfer register again on a stale request after ``commit_busy`` has fallen, and the status handshake can copy a snapshot that the core rewrites in the same register clock. Release 1.1 fixes it, and its release run reads SIGNOFF PASS on all five configurations, with every own check passing.
- The fix needs the register reset to last 16 ``core_clk`` cycles as well as 4 ``apb_pclk`` cycles (integration note, Clocks and resets). In release 1.0 the core-reset case of C7 shows only in the bench's internal crossing checks. At the ports, the patched bench fails 1.0 through the register-reset case at a slow core clock.
- Each route of the fix ECO is a full detailed route on the first guides (35 min and 18.7 GB at 8 threads in fix run 3). Two such routes beside each other ran the machine out of memory, so ``make signoff`` runs two steps at a time.
- The scan enable is a serial chain of placement buffers through the top into each partition, not a balanced tree. In the fix build it reaches its last pin (in u_part4) 7,343.5 ps after the shift clock's edge at SS, 2,500 ps of it the input delay, which leaves 2,627.5 ps of the settle time (the release run of 1.1 and fix run 3, ``make scan-enable-timing-fix``).
- Four mutants survive sign-off (13, 15 and 28 in the partition, 98 in the top). Mutants 13 and 98 are proved equivalent at the outputs and 28 under the frame protocol, and 15 is out of Verilator's reach (design review, Surviving mutants).
- The specification's size limits name 48,000 cells for the partition and 24,000 for the top, twice the statement of work's estimates of 24,000 and 12,000, so the size check is looser than the estimate.

Release 1.2
-----------

Release 1.2 is a new layout of both levels on the updated kit, by release 1.1's flow with grade/flow.patch, from the RTL with the fix's patch and grade/rtl.patch. Since 8cdb4e0 that RTL also mends the settings apply (design review G7) and the merge's row order (design review, Count mends), which release 1.1 lacks, so release 1.1's chain (``make signoff``, ``make release``, eco/pfp_part, eco/pfp_top, eco/pfp_top_fix) reproduces release 1.1 only at 26d4385. Grade release runs 1 and 2 (runs/grade-release-1.rst, runs/grade-release-2.rst) built the grade before the mends. Grade run 3 (runs/grade-3.rst, dbe9fa6) built it after them and read SIGNOFF PASS with ``--record`` on all four configurations, at 909 ps and, on the same die, at 952 ps against release 1.1's limits. The top's floorplan comparison failed on its power grid's geometry.

Grade run 4 (runs/grade-4.rst) laid out the top again after the merge's give-up was mended (design review M5) and the grid's net order fixed (M6), with a mend stage that puts a delay cell ahead of top registers fed straight from a partition's pin (376643b). Its ``make grade-release`` at d3154fb ended with exit status 0: SIGNOFF PASS with ``--release`` on pfp_part_1100, pfp_top_1100, pfp_part_1050 and pfp_top_1050, and every own check passing at both clocks, the floorplan comparison with release 1.1 included. Release 1.2 stands at d3154fb.
