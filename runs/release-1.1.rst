Release run of 1.1
==================

First invocation
----------------

``make release NUM_CORES=8 SIGNOFF_JOBS=2`` started at 15:23:56 UTC in a fresh clone at 904e1a8. The clone sat beside the shared lock, so the lock check applied, and it had an empty build folder and an empty HOME. The run was stopped after about five and a half hours, in the fix ECO's repair stage, with sign-off of pfp_top_eco running. It ended with no exit status, so it is not the release run. The files changed after 904e1a8 are none of the inputs of the first-closure and late kit stages, so the stages that it finished were to keep their stamps for the next invocation. The partition's did; the top's did not, for a fault of the top flow's stamps (Second invocation, below). The release run is the third invocation, at 3d85d91.

============================================== =====================
Step                                           Ended (UTC)
============================================== =====================
Partition views, first closure                 16:18
Partition late kit ECO, final                  17:31
Top first closure, final (four routes)         19:10
Top late kit ECO, route                        19:54
Top late kit ECO, final                        20:27
Fix ECO, cone, swap and place                  20:40
============================================== =====================

The top's first detailed route took 51 min 48 s here (17.9 GB peak), against 32 to 42 min in rebuild 6, with the partition's ECO and sign-off beside it. The top's first-closure DEF is byte for byte that of rebuild 6, and so are the DEFs of both late kit ECOs. The fix ECO's cone stage then logged what fix run 3 did: 141 cells added, 175 removed, 0 flops stitched. So fix run 3 ran on the very database that the release builds.

The judgements that had run all passed. These are the release bars of 1.0's configurations, judged against 1.0's records:

::

    SIGNOFF PASS pfp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfp_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    expect_failure: PASS, 320 failure lines, all of the expected kinds          (fix-bench-old)
    fourstate: PASS pfp_top, PASS pfp_part                                       (fourstate, fourstate-fix)
    scan-sim: PASS, 4 chains, 2824 flops; PASS, 36 chains, 26282 flops
    flat-timing: PASS func slow, shift slow, func fast, shift fast
    scan-enable: PASS pfp_part slow, fast; PASS pfp_top slow, fast

The other finished steps passed too: part-targets-routed, part-targets-routed-eco, vt-mix, top-targets-routed, handoff-first, eco-banned-check, eco-floorplan-check (both levels) and scan-sim-top-eco. build/signoff/failed.txt was empty when the run was stopped. Sign-off of pfp_top_eco had not ended. The rest of the fix build, pfp_top_fix and the fix's own checks had not started.

Second invocation
-----------------

``make release NUM_CORES=8 SIGNOFF_JOBS=2`` at d7f1961, in the same clone and build folder, at 20:55 UTC. The partition's stages and the fix's synthesis were up to date by their stamps, but the top flow synthesized the top again and started its floorplan. It was stopped after about a minute. The top flow's stage stamps held the command line's settings, filtered word by word from MAKEOVERRIDES. At 904e1a8, make release passed ``FIX_SIGNOFF_FLAGS=--record``, which matched no pattern of the filter, and SIGNOFF_EXTRA's list of steps, whose words after the first were split off and kept. Both had changed since, so every stamp of the top differed. A replay of both command lines through nested makes gave the first invocation's place stamp exactly (5c00b651…) for the old list of steps, and another for the new one.

3d85d91 takes each command-line variable by name with its whole value and leaves out the sign-off and hand-off settings. The settings string of make signoff and of a direct call is the same as before, so the stamps of earlier builds made by make signoff stay valid. ``make stamp-settings`` (2ec5fca, in make ci) checks this and fails on the top flow Makefile of 904e1a8. The first invocation's top stamps still held the old string, so the top had to be built again from synthesis in the release run.

The release run (third invocation)
----------------------------------

``make release NUM_CORES=8 SIGNOFF_JOBS=2`` at 3d85d91, in the same clone beside the shared lock (so the lock check applied), with an empty HOME, started at 21:00:27 UTC. build/signoff/run.txt:

::

    commit 3d85d917ae08083a86d5438c157d3e8de777e6c8
    changed files at start: 0
    flags: NUM_CORES=8 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--release FIX_SIGNOFF_FLAGS=--release
    extra steps: handoff-first handoff-eco handoff-fix handoff-note layout-image
    started 2026-12-27T21:00:27Z
    ended 2026-12-28T01:50:38Z
    failed:
    exit status 0

The run took 4 h 50 min and printed "signoff: both levels, all three builds and every own check passed", and build/signoff/failed.txt was empty.

What it built and what it kept:

- Kept by their stamps, from the first invocation at 904e1a8 with the same inputs: the kit update, the partition's first closure and views, the partition's late kit ECO and its views, and the fix's synthesis.
- Built in this run: the top's first closure from synthesis (final at 23:14), the top's late kit ECO (every stage, final at about 00:37), and the fix ECO from its cone stage on (every stage, final at about 01:39). The fix route reached 0 violations.
- Equal to the earlier builds: the top's first-closure DEF is byte for byte the first invocation's. The late kit ECO's DEF is rebuild 6's (top ECO 4), and the fix build's DEF is fix run 3's. The ODB files differ in their bytes from one build to the next, so the late kit ECO's stages ran again, though the DEF was the same.
- Made in this run: the hand-off folders of all three builds (each checked complete, its Liberty and SPEF parsed), the integration note's clock and power tables from the fix build, and the layout picture. The picture is byte for byte the committed one. The tables' figures are those of fix run 3. Only their lines that name the run changed, to "the release run of 1.1".

Sign-off with the release bars, each against its record in runs/signoff.csv (1.0's records for the first four, fix run 3's for the fix):

::

    SIGNOFF PASS pfp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfp_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pfp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pfp_top_fix: 32 passed; not applicable: antenna, rebuilt

Every own check passed. In the order the run ran them: fourstate, fix-bench-old, fourstate-fix, scan-sim-part, part-targets-routed, scan-sim-part-eco, part-targets-routed-eco, scan-sim-top, vt-mix, top-targets-routed, handoff-first, flat-timing, scan-enable-timing, eco-banned-check, eco-floorplan-check, scan-sim-top-eco, vt-mix-eco, top-targets-routed-eco, handoff-eco, flat-timing-eco, scan-enable-timing-eco, eco-banned-check-fix, eco-floorplan-check-fix, scan-sim-top-fix, vt-mix-fix, top-targets-routed-fix, handoff-fix, layout-image, flat-timing-fix, scan-enable-timing-fix and handoff-note.

Before and after the fix
~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are from sign-off in this run: pfp_top_eco (the late kit ECO, whose figures equal top ECO 3's) and pfp_top_fix.

======================================== ================== ==================
Figure                                   Top late kit ECO   Fix build
======================================== ================== ==================
Placed cells                             19,660             19,703
Setup, func, SS / FF                     +8.2 / +210.6 ps   +7.5 / +228.2 ps
Hold, func, SS / FF                      +20.0 / +9.2 ps    +17.4 / +9.6 ps
Setup, shift, SS / FF                    +685.5 / +806.8 ps +687.1 / +809.7 ps
Hold, shift, SS / FF                     +20.0 / +9.2 ps    +17.4 / +9.6 ps
Worst data slew (limit 320 ps)           317.8 ps at SS     317.7 ps at SS
Port skew of core_clk                    16.4 ps            18.2 ps
Clock pin slew, TT (limit 60 ps)         37.2 ps            37.2 ps
Power at TT, workload                    297.81 mW          297.86 mW
Static IR drop (top's share 2.0%)        1.35%              1.35%
DRC markers judged, router violations    0, 0               0, 0
======================================== ================== ==================

Frozen against the late kit ECO's final database: 218 cells added, 9,074 nets rerouted; ports, pins, pin order, outline, placement, clock tree and M8/M9 with their vias unchanged, and no name of ``frozen.except`` unused. The own checks of the fix build gave:

- vt-mix-fix: the top's 19,703 cells 21.0% SLVT, the whole die (221,711 cells) 18.9%, against 28%.
- scan-sim-top-fix: 36 chains, 26,282 flops, each flop at its listed position.
- flat-timing-fix: func setup +7.5 ps at SS and +228.2 ps at FF; func hold +17.4 ps at SS and +7.7 ps at FF; shift setup +687.1 ps at SS.
- scan-enable-timing-fix: every one of the 3,698 and 8 x 2,867 scan-enable and clock-gate test pins settles; the least settle slack is +2,627.5 ps (u_part4 at SS), and the worst slew 214.5 ps (the top's own pins at SS).

The figures above equal fix run 3's.
