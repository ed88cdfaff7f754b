Release run of 1.1
==================

First invocation
----------------

``make release NUM_CORES=8 SIGNOFF_JOBS=2`` started at 15:23:56 UTC in a fresh clone at 904e1a8. The clone sat beside the shared lock, so the lock check applied, and it had an empty build folder and an empty HOME. The run was stopped after about five and a half hours, in the fix ECO's repair stage, with sign-off of pfp_top_eco running. It ended with no exit status, so it is not the release run. The files changed after 904e1a8 are none of the inputs of the first-closure and late kit stages, so the stages that it finished keep their stamps for the next invocation.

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
