Grade release run 1
===================

``make grade-release NUM_CORES=8 SIGNOFF_JOBS=2`` ran at e547c00 in a fresh clone beside the lock, with an empty build folder. It is the top's third attempt (scan port feeds and frame event stages in). build/signoff/grade_run.txt:

::

    commit e547c0033cbbd07c0311858586aa4c0cccc56929
    changed files at start: 0
    started 2026-12-28T09:30:17Z
    ended 2026-12-28T12:42:05Z
    failed: grade-floorplan-check signoff-top-1100 grade-handoff-note grade-flat-timing
    exit status 1

The run took 3 h 12 min. Two earlier starts at 9410d13 and 7e4027b stopped within minutes: two judges rebuilt the grade's platform folder side by side (fixed in 7e4027b), and the closing message held an apostrophe that ORFS passed on inside single quotes (fixed in e547c00).

The partition reproduced grade run 1 exactly (the same database hashes from synthesis on) and read SIGNOFF PASS on pfp_part_1100 with ``--release``: setup +10.7 ps, hold +5.7 ps, utilization 54.1%, IR 0.30%. Four-state, scan simulation of the partition and its routed targets passed.

The top closed setup for the first time at 909 ps, but pfp_top_1100 reads SIGNOFF FAIL:

========================== ====================================================================
Check                      Result
========================== ====================================================================
slack                      setup +35.2 ps; hold -17.0 ps at FF, -6.5 ps at TT, one endpoint: ``pix_sof[3]`` to ``gen_bank[3].u_bank/pin_sof_q``
clocks                     clock pin slew 65.0 ps at TT (limit 60), one pin, ``u_frame_ctrl/rows_seen[4]``
electrical                 ``scan_out[12..15]`` meet logic with no port buffer (the feed chains replaced it)
ir                         5.92% static drop on VDD (limit 2%), at ``clkbuf_leaf_24_clk_tap_1_south_net_regs``
record                     no recorded row for pfp_top_1100 yet
========================== ====================================================================

grade-flat-timing fails on the same hold endpoint (-17.0 ps at FF). grade-floorplan-check fails on both levels: on the partition, 84 pin shapes and the pin order of the south and north edges differ from release 1.1's first closure; on the top, the pin shapes and order of the south edge and the grid wires and vias of VDD and VSS. (This record first said that the partition's floorplan matched; the run's log shows that it failed. Causes, read after the run, are in runs/grade-release-2.rst.) grade-handoff-note failed because the top's sign-off folder is incomplete for its tables. The causes of the IR and floorplan differences were not read before the stop; they point to the grade's top floorplan or grid differing from release 1.1's, which the grade must not do.

Not signed off. What was not looked at: the failing steps' full logs beyond the lines above, the hand-off views, the layout picture.
