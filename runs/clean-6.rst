Clean-checkout rebuild 6 (release 1.0 through the late kit ECO) and the trials of release 1.1
=============================================================================================

``make -j2 so-eco-top NUM_CORES=8`` ran in a fresh clone of main at 4e9ae41 (release 1.0) with an empty build folder and an empty HOME (``env -i`` with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and LANG), on a new machine. It rebuilt partition run 14, top run 12, partition ECO 6 and top ECO 4, which are release 1.0's databases, as the base for the trials of the fix. It is not a sign-off run: the sign-off runs below were started by hand beside it, in the same clone, where ``../shared`` is absent, so their lock check is not applicable.

Rebuild
-------

========================= ========= =============================================================
Step                      Ended     Result
========================= ========= =============================================================
Partition first closure   10:12     49 min from the start at 09:23
Top first closure         13:01     2 h 50 min; its four detailed routes took 35, 32, 34 and 42 min
Partition late kit ECO    10:54     beside the top, views included
Top late kit ECO          14:13     1 h 12 min after the top, mend stage included (make exit status 0)
========================= ========= =============================================================

A trial route of the fix ran beside the top from 11:08 to 13:19, so these times are longer than on an idle machine.

=============================== ================================================================
Run                             Result
=============================== ================================================================
``signoff`` pfp_part            SIGNOFF PASS, 28 passed; setup +10.0 ps, hold +2.6 ps at FF, 25,182 cells
``signoff --release`` pfp_part  SIGNOFF PASS, 28 passed; record 15 of 15 against runs/signoff.csv
``signoff`` pfp_part_eco        SIGNOFF PASS, 29 passed; setup +9.0 ps, hold +7.7 ps at FF, 25,251 cells
``signoff`` pfp_top             SIGNOFF PASS, 29 passed; setup +17.5 ps, hold +5.6 ps at FF, 19,489 cells
``signoff`` pfp_top_eco         SIGNOFF PASS, 30 passed; setup +8.2 ps, hold +9.2 ps at FF, 19,660 cells, 171 added, 23 resized
``part-targets-routed-eco``     PASS: utilization 53.7%, 126 pins, M6 at most, 4 chains of 2,824 flops
``top-targets-routed-eco``      PASS: keep-out clear, channels 8.856 to 11.880 um, 572 pins on their sides, M2 to M7
``vt-mix-eco``                  PASS: SLVT 18.6% of the partition's 25,251 cells, 20.7% of the top's 19,660, 18.8% of the die's 221,668
=============================== ================================================================

Every figure equals release 1.0's, so the release configurations can be judged against release 1.0's records. ``signoff run --release --record`` is refused ("CI and releases compare figures with the record; write it in a run of your own"), so a configuration without a record, the fix's, is recorded in a run of its own before its release run.

Scan enable in shift mode
-------------------------

``make scan-enable-timing`` on the sign-off folders of partition run 14 and top run 12::

    pfp_part alone   slow  2,867 of 2,867 SE pins  latest 6,088.9 ps  settle slack +3,882.1 ps  slew 183.9 ps
    pfp_top flat     slow  3,698 of 3,698 (top)    latest 6,965.3 ps  settle slack +3,005.7 ps  slew 220.2 ps
    u_part4 flat     slow  2,867 of 2,867          latest 7,247.5 ps  settle slack +2,723.5 ps  slew 183.9 ps

The settle limit is the shift period less the setup uncertainty, 10,000 - 29 = 9,971 ps. About 36 buffers in series at the top take the enable from 3,288.7 ps at the port to 6,988.9 ps at u_part4's input. The check failed as it should on a tightened slew limit (150 ps: 500 SE pins of the partition over), on a stand-in SDC with a late enable (2,867 pins settle after the limit), on a netlist with one SE pin cut from the tree, and on a missing netlist.

Hand-off views of the first closure
-----------------------------------

``make handoff-first`` on the rebuild's databases, with the corrected timing-model session: the top's ``core_clk`` arcs read 677.4 to 781.3 ps at the slow corner, where the old session wrote 458.3 to 498.6 ps, the earliest and latest partition clock pin. A flat sta session of both netlists and their SPEF read 681.4 to 785.4 ps at the partitions' registers and 699.6 to 748.0 ps at the top's. ``make handoff-power-table``: partition 35.62 mW and 0.33% IR drop (share 0.5%), top with its eight partitions 297.22 mW and 1.35% (share 2.0%), at TT on the workload run.

Detailed routing and the thread count
-------------------------------------

The partition's detailed route (ORFS do-5_2_route on the rebuild's 5_1_grt.odb, same configuration) ran again with 6 threads in place of 8. The violation count of every iteration was the same, the final wire length (102,503 um) and via count (244,982) too, and the DEF written from both databases is identical apart from its date line. So the router's result does not depend on its thread count here, and a stage that only routes could be given more threads without changing the build. The other stages were not tried.

Fix of the crossings
--------------------

The patched bench (eco/fix/bench.patch) on the RTL of release 1.0, ``make fix-bench-old``::

    settings crossing: core copy taken while the register port was free to change commit_xfer   (3, first at 4289 ns)
    status crossing: register copy of a snapshot ...                                              (308)
    commit check: ...                                                                             (5)
    expect_failure: PASS, 320 failure lines, all of the expected kinds

Sign-off's bench check with the patched bench on the release 1.0 RTL failed one item, the crossings run: "BENCH FAIL: commit check: COMMIT was busy again after it read idle, so commit 0 was refused". On the fixed RTL it passed 16 of 16, and ``make fix-probes`` passed 24 of 24 runs. ``make fourstate-fix`` passed at both levels.

Fix ECO trial
-------------

``make eco-fix`` ran with 4 threads on the rebuild's routed top before its own ECO stages (5_route.odb, not a release database), as a trial of the stages:

- Synthesis of unchanged RTL reproduced the first closure's netlist line for line, apart from source attributes.
- The comparison found 104 changed endpoints and no new or lost register: the 77 transfer-register flops, commit_ack, state, quiet and step of the settings handshake, status_clear and status_ack, and the enables of both clock gates of the settings handshake. It failed on identical netlists and found a planted AND2 to OR2 change.
- 141 cells copied and 174 removed, 167 legalized with 1.2 um of displacement at most; route 0 violations (3,526 nets on new guides, 17,088 on their first guides, about 60 min and 16 GB).
- The mend stage's route was stopped by the kernel for lack of memory, beside the rebuild's top ECO route and a sign-off run. The final stage, run by hand on the flavour stage's database, passed its frozen check (5,123 items, 0 differences), and scan-sim-top on it passed (36 chains, 26,282 flops).
- Sign-off's equiv, structure, crossings, placement and routing passed on the trial. Frozen failed only on the 174 removed cells, which the fix's configuration must list. Equivalence of the trial against the first closure's netlist failed on 179 registers, as it should.

Setup on the trial missed (-33.0 ps after flavour), on scan_in[17] into u_part4, the raw route's own path that the first closure's ECO stages mend; the worst path through a cell of the fix had +281 ps. The fix ECO has not run on top ECO 3 yet.

Fix ECO on top ECO 4
--------------------

Top ECO 4 is the rebuild's top ECO 3. ``make eco-fix-cone`` and the stages through ``eco-fix-repair`` ran on it with the rebuild's first-closure netlist, views and kit update (NUM_CORES 4 for the cone stage, 8 after it). The cone stage first stopped at once, because netlist_diff.py built its argument parser from a module docstring that had been dropped from the file; fixed in 302171e. Its log::

    changed endpoints                        104
    new registers and clock gates            0
    cells copied from the new netlist        141
    nets taken from the database's gates     103
    eco: 0 instances resized, 0 rebuilt as two cells      (swap stage: no banned cell among the copies)
    eco: 141 cells placed, wires of 206 nets removed
    eco: placed, slow setup 8.2 ps, hold 21.6 ps
    eco: placed, fast setup 207.0 ps, hold 6.6 ps
    eco: repaired, slow setup 8.2 ps, hold 21.6 ps
    eco: repaired, fast setup 221.6 ps, hold 10.0 ps
    eco: repaired, 0 slew, 0 capacitance violations, 0 banned instances
    eco: 78 cells added, resized or moved by repair

It removes 175 gates, which signoff/pfp_top_fix.toml now lists under its frozen exceptions. ``make eco-fix-route`` then routed the top in 33 minutes at 8 threads and ended at 0 router violations (764, 354 and 5 in the last iterations before its guide-tile passes). The flavour, mend and final stages, sign-off of pfp_top_fix and the fix's own checks on the result have not run.

