Clean-checkout sign-off run 5 (release 1.0)
===========================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` ran in a fresh clone of main with an empty build folder and an empty HOME (``env -i``, with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and LANG). It built partition run 13, top run 11, partition ECO 5 and top ECO 3.

========== ========= =====================================================================================
Commit     Time      What happened
========== ========= =====================================================================================
c6e394b    19:09     The run started.
88b2cd7    20:10     The clone was fast-forwarded to 88b2cd7: the late kit ECO of the top gained its
                     mend stage (81ee60e: eco/pfp_top.mk, mend.tcl, mend.sh, trim.tcl) and signoff/pending
                     lost its last row. By then the partition's first closure was built and judged and
                     its ECO was at its placement stage; the top's flow was at its clock tree. No stage
                     that had started reads a changed file: eco/pfp_top.mk is read by the sub-make
                     ``make eco-top``, which started at about 23:00, and signoff/pending by ``signoff``
                     when it judges each configuration. The run was not stopped or started again.
========== ========= =====================================================================================

The flavour stage's recipe at c6e394b had lost the closing quote of its ``sh -c`` command (design review C14), so the run would have failed at the top's late kit ECO had it stayed at c6e394b.

Result
------

==================== ===================================================================
Step                 Result
==================== ===================================================================
fourstate            PASS at both levels
signoff-part         SIGNOFF PASS pfp_part, 27 checks (partition run 13)
scan-sim-part        PASS, 4 chains, 2,824 flops
part-targets-routed  PASS
signoff-part-eco     SIGNOFF PASS pfp_part_eco, 28 checks (partition ECO 5)
scan-sim-part-eco    PASS, 4 chains, 2,824 flops
signoff-top          SIGNOFF PASS pfp_top, 28 checks (top run 11)
scan-sim-top         PASS, 36 chains, 26,282 flops
vt-mix               PASS: SLVT 18.6% of the partition's 25,182 cells, 20.7% of the top's
                     19,489, 18.8% of the 220,945 cells of the die (limit 28%)
top-targets-routed   PASS
flat-timing          PASS: func setup +8.3 ps at SS, +221.8 ps at FF; hold +17.3 ps at SS,
                     +3.5 ps at FF; shift passes at both corners
eco-floorplan-check  PASS at both levels
eco-banned-check     PASS: no banned instance at any level, the eight copies included
scan-sim-top-eco     PASS, 36 chains, 26,282 flops
signoff-top-eco      SIGNOFF PASS pfp_top_eco, 29 checks (top ECO 3)
flat-timing-eco      PASS: func setup +8.2 ps at SS, +210.6 ps at FF; hold +20.0 ps at
                     SS, +7.1 ps at FF; shift passes at both corners
==================== ===================================================================

``make signoff`` ended with ``signoff: both levels, both builds and every own check passed`` and an empty build/signoff/failed.txt, at about 00:54. Its exit status was not captured: the runner script handed the shell over to make (``exec``) and wrote no status.

Partition run 13, top run 11 and partition ECO 5
------------------------------------------------

They repeat partition run 12, top run 10 and partition ECO 4 of clean-checkout run 4 figure for figure: the same inputs (the first closure's files have not changed since 813f4f8), the same ECO log lines (one clock leaf driver moved, 1,400 hold buffers removed and 25 put back, 1,571 instances changed, three flavour swaps after the route and one buffer on net5353 for the slew at gen_bank[7] part_data[17]), and the same sign-off figures: partition setup +10.0 ps and hold +2.6 ps at FF (typ); top setup +17.5 ps, hold +17.3 / +18.2 / +5.6 ps at SS / TT / FF, port-register skew 14.6 ps, clock pin slew 32.7 ps at TT, IR drop 1.35%; partition ECO setup +9.0 ps, hold +7.7 ps at FF.

Top late kit ECO (top ECO 3)
----------------------------

The top's late kit ECO ran through make on top run 11, stage for stage as top ECO 2 of clean-checkout run 4 up to its flavour stage. The ECO's own reports (flow SDC, raised capacitance)::

    eco: before, 3 AOI221x1_ASAP7_75t_R, 10 AOI221x1_ASAP7_75t_SL, 1 AOI221x1_ASAP7_75t_L
    eco: 0 instances resized, 14 rebuilt as two cells           (28 cells placed, 94 nets)
    eco: placed    setup -5.4 ps, hold +6.7 ps at fast, 3 slew violations
    eco: repaired  setup +7.7 ps, hold +10.0 ps at fast, 0 slew  (160 cells added, resized or moved)
    eco: routed    setup -8.7 ps, hold +8.6 ps at fast, 2 slew   (flavour stage)
    eco: trimmed   setup +7.7 ps, 2 slew                         (5 cells to their SLVT twin)
    eco: BUFx16f_ASAP7_75t_SL on net9238 (163.0 um routed) at 0.3 84.6 um, for the slew at place5448/A
    eco: BUFx12f_ASAP7_75t_SL on net8076 (148.0 um routed) at 3.1 50.7 um, for the slew at wire7476/A
    eco: mend, 2 instances changed, 4 nets to route again        (mend stage)
    eco: routed    setup +8.2 ps, hold +6.6 ps at fast, 0 slew   (after the mend's route and extraction)
    eco: trimmed   0 cells changed flavour, 0 banned instances

The two buffers' route midpoints lie at the die's west edge, where the nets run; the legalizer moved them into the core (40.3 um at most). Every other net was routed again in detail on its guides, which took about 40 minutes. This is the same result as the mend's trial by hand on top ECO 2 (81ee60e): the same two buffers and figures.

Sign-off read::

    SIGNOFF PASS pfp_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Setup +8.2 ps at SS, shift setup +685.5 ps, hold +20.0 / +18.2 / +9.2 ps at SS / TT / FF, port-register skew 16.4 ps, clock pin slew 37.2 ps at TT, worst data slew 317.8 ps at SS (gen_bank[4].u_bank/part_data[2]/D; limit 320), IR drop 1.35%, 19,660 cells, 0 judged drc markers (203,171 markers in the 19 rules that stock blocks break too), lvs and routing passing, frozen passing with 0 changes of ports, pins, pin order, outline and clock tree.

Late kit ECO, before and after
------------------------------

``make eco-rc-cost`` (bd0024d) timed each level's first closure of this run, unchanged, on its flow constraints with the platform's extraction rules and then with the late kit's::

    eco-rc-cost: pfp_part slow: setup +10.0 to +4.0 ps (-6.0), hold +20.3 to +22.3 ps (+2.0)
    eco-rc-cost: pfp_part fast: setup +135.1 to +130.6 ps (-4.5), hold +2.6 to +4.0 ps (+1.4)
    eco-rc-cost: pfp_top slow: setup +17.3 to -7.8 ps (-25.1), hold +18.3 to +22.5 ps (+4.2)
    eco-rc-cost: pfp_top fast: setup +218.7 to +214.3 ps (-4.4), hold +6.3 to +6.2 ps (-0.1)

So the raised capacitance alone cost the partition 6.0 ps and the top 25.1 ps of setup at the slow corner; the top's long wires between partitions carry most of it. Sign-off figures of this run (``signoff``, build/signoff; ns in report.json, here in ps). Hold read the same in both modes at every corner:

======================== ============== ============== ============== ==============
Figure                   Partition,     Partition,     Top, first     Top,
                         first closure  post-ECO       closure        post-ECO
======================== ============== ============== ============== ==============
Banned instances         22 AOI221x1    0              14 AOI221x1    0 (copies
                         (1 L, 14 SL,                  (1 L, 3 R,     included)
                         7 R)                          10 SL)
Cells rebuilt, resized   \-             22 rebuilt, 0  \-             14 rebuilt, 0
                                        resized                       resized
Cells added by repair    \-             47 added,      \-             160 added,
and mend                                resized or                    resized or
                                        moved                         moved; 2 mend
                                                                      buffers
Placed cells             25,182         25,251         19,489         19,660
Setup, func, SS / FF     +10.0 /        +9.0 /         +17.5 /        +8.2 /
                         +214.8 ps      +213.6 ps      +221.8 ps      +210.6 ps
Setup, shift, SS / FF    +4,115.4 /     +4,112.5 /     +688.6 /       +685.5 /
                         +4,286.8 ps    +4,285.6 ps    +809.7 ps      +806.8 ps
Hold, both modes,        +20.3 /        +29.1 /        +17.3 /        +20.0 /
SS / FF                  +2.6 ps        +7.7 ps        +5.6 ps        +9.2 ps
Wire capacitance, SS     16.84 pF       18.41 pF       44.14 pF       48.05 pF
IR drop                  0.33%          0.33%          1.35%          1.35%
DRC judged markers       0              0              0              0
Router violations        0              0              0              0
======================== ============== ============== ============== ==============

The partition's figures are marked (typ) in the README: they rest on the SRAMs' typical-only views.

Release runs and hand-off views
-------------------------------

``signoff run signoff/NAME.toml --release`` ran in the clone after the plain run of that configuration, each into its own folder under build/signoff_release:

=================== ==========================================================
Configuration       Verdict
=================== ==========================================================
pfp_part            SIGNOFF PASS pfp_part: 28 passed
pfp_part_eco        SIGNOFF PASS pfp_part_eco: 29 passed
pfp_top             SIGNOFF PASS pfp_top: 29 passed
pfp_top_eco         SIGNOFF PASS pfp_top_eco: 30 passed
=================== ==========================================================

``make handoff-first`` and ``make handoff-eco`` (HANDOFF_THREADS=4) ran in the clone at 88b2cd7 on this run's databases; both ended with ``handoff-check: every folder is complete and its Liberty and SPEF parse``. They ran before flow/handoff/timing_model.tcl printed the clock arrivals (b97d055), so their logs have no such lines.

The layout picture doc/images/pfp_top_route.png is top ECO 3's 6_final.odb, rendered by the ORFS call of flow/pfp_top/Makefile's route_image recipe, run by hand in a scratch work folder (NUM_CORES=4), so that no stage stamp of the clone changed.

runs/runs.csv has this run's stage rows of both levels' first closure (from ORFS's stage metrics; the cell counts there include macros, tap and fill cells), and the ECO and sign-off rows. runs/signoff.csv is the clone's copy after the ``--record`` runs.
