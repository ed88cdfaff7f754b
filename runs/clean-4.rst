Clean-checkout sign-off run 4 (partition run 12, top run 10)
============================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` ran in a fresh clone of main with an empty build folder and an empty HOME (``env -i``, with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE).

========== ========= =====================================================================================
Commit     Time      What happened
========== ========= =====================================================================================
ee81d61    13:13     The run started. The partition's flow, its views and its sign-off, the top's flow
                     up to its first detailed route, and the partition's late kit ECO up to its route
                     were built.
813f4f8    14:30     The top's ECO now centres a clock leaf driver and mends a slew that flavour
                     cannot (flow/pfp_top/eco.tcl, eco_report.tcl, eco_mend.tcl, eco_report.sh,
                     Makefile). The top's sub-make had parsed the old flow/pfp_top/Makefile, whose
                     last ECO stage could not run the mend, so the whole run was stopped two minutes
                     into the top's detailed route and ``make signoff`` started again in the same
                     clone at 813f4f8. Every finished stage was kept by its content stamp
                     (``inputs unchanged`` or ``up to date`` in the log); the top's detailed route and
                     the partition ECO's route ran again, and the judgements ran again.
e161b9b    16:28     signoff/pending: the top's slack rows and the post-ECO clock row removed. Read
                     by ``signoff`` at the top's sign-off, about 17:05. No stage reads the file.
========== ========= =====================================================================================

So every stage of the top's first closure from its detailed route on, the top's ECO and the late kit ECO of both levels ran at 813f4f8, and the stages before them at ee81d61 with the same inputs.

Result
------

==================== ===================================================================
Step                 Result
==================== ===================================================================
fourstate            PASS at both levels
signoff-part         SIGNOFF PASS pfp_part, 27 checks (partition run 12, the same figures
                     as runs 8 to 11)
scan-sim-part        PASS, 4 chains, 2,824 flops
part-targets-routed  PASS (53.6%, 126 pins, nothing above M6, 4 chains)
signoff-part-eco     SIGNOFF PASS pfp_part_eco, 28 checks (the same figures as partition
                     ECO 1 to 3)
scan-sim-part-eco    PASS, 4 chains, 2,824 flops
signoff-top          SIGNOFF PASS pfp_top, 28 checks (top run 10)
scan-sim-top         PASS, 36 chains, 26,282 flops
vt-mix               PASS: SLVT 20.7% of the top's 19,489 cells, 18.8% of the 220,945
                     cells of the die (limit 28%)
top-targets-routed   PASS: keep-out clear on 20 layers, channels 8.856 um, middle 11.880
                     um, strips 9.990 um, 572 pins on their sides
flat-timing          PASS: func setup +8.3 ps at SS, +221.8 ps at FF; hold +17.3 ps at SS,
                     +3.5 ps at FF; shift passes at both corners
eco-floorplan-check  PASS at both levels
eco-banned-check     PASS: no banned instance at any level, the eight copies included
scan-sim-top-eco     PASS, 36 chains, 26,282 flops
signoff-top-eco      SIGNOFF FAIL pfp_top_eco: 25 passed; failed: routing, drc, lvs,
                     electrical (top ECO 2)
flat-timing-eco      PASS: func setup +7.7 ps at SS, +222.8 ps at FF; hold +19.8 ps at
                     SS, +7.7 ps at FF; shift passes at both corners
==================== ===================================================================

Top run 10
----------

Top run 10 is top run 9 up to its first detailed route: the same inputs, the same clock taps. The ECO then differs in two places.

**Clock leaf.** Before the ECO, the worst register clock pin read 61.6 ps at the slow corner (58.6 ps at TT in run 9's sign-off): two FIFO registers, gen_fifo[5].u_fifo/head_key[12] and head_first, 50 um from their leaf driver clkbuf_4_11__f_clk_tap_2_north_net, which the tree builder had put at the east end of an 18-pin cluster. The clock session moved that driver from (249.7, 244.9) to (225.4, 243.3) um, the centre of its pins, before the clock nets were routed. After the clock route the worst clock pin read 39.6 ps at the slow corner, and sign-off's clock check read 32.7 ps at TT (limit 60).

**Slew after the route.** The ECO's reports (flow SDC, extracted)::

    eco: clocked   setup -44.1 ps, hold -14.1 ps   (clock nets routed, old hold buffers in place)
    eco: trimmed   setup -50.0 ps, hold  -7.1 ps   (24 clock buffers changed flavour)
    eco: repaired  setup  +8.6 ps, hold +10.0 ps   (1,400 hold buffers removed, 25 put back;
                                                     157 buffers in 144 nets from slew repair)
    eco: 1571 instances changed, 5516 nets to route again
    eco: routed    setup  -4.1 ps, hold  +0.4 ps, 1 slew violation
                   3 cells took their SLVT twin: setup +12.0 ps; one pin stays over its limit
    eco: BUFx3_ASAP7_75t_SL on net5353 (200.0 um routed) at 406.1 70.0 um,
         for the slew at gen_bank[7].u_bank/part_data[17]$_DFF_P_/D
    eco: mended    setup +13.8 ps, hold  +6.3 ps, 0 slew violations (after the second route)

The flow's hold figure carries 12 ps of extra uncertainty at the partition pins (design review C5); sign-off read hold +17.3 / +18.2 / +5.6 ps at SS / TT / FF.

Sign-off (``SIGNOFF PASS pfp_top: 28 passed``): setup +17.5 ps at SS, shift setup +688.6 ps, hold +5.6 ps at FF, port-register skew 14.6 ps (limit 47.6), clock pin slew 32.7 ps at TT, IR drop 1.35%, 19,489 cells, 0 drc markers, lvs passing, power 297.2 mW.

Worst setup paths of top run 10 in sign-off (func, SS), slack in ns::

    0.0175  u_settings_xfer/cfg_data[4]$_DFF_P_  to  u_part7 (cfg_data[4])
    0.0177  u_settings_xfer/cfg_data[0]$_DFF_P_  to  u_part7 (cfg_data[0])
    0.0183  scan_in[16] (input port)             to  u_part4
    0.0246  gen_fifo[3].u_fifo/fill[3]$_SDFF_PN0_ to gen_fifo[7].u_fifo/fill[2]$_SDFF_PN0_

The worst, data part (from build/signoff/pfp_top/timing/func/SS/setup.rpt)::

    0.7840 ^ u_settings_xfer/cfg_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.8718 ^ u_settings_xfer/cfg_data[4]$_DFF_P_/QN
    0.9044 v u_settings_xfer/_703_/Y (INVx4_ASAP7_75t_R)
    0.9549 v wire8083/Y (BUFx2_ASAP7_75t_L)
    ...      eight more repeaters across the die (BUFx16f, BUFx12f, BUFx2)
    1.4290 v place4613/Y (BUFx2_ASAP7_75t_L)
    1.4354 v u_part7/cfg_data[4] (pfp_part)

Top late kit ECO (top ECO 2)
----------------------------

The top's late kit ECO ran through make on top run 10. It rebuilt 14 AOI221x1 (3 R, 10 SL, 1 L) as two allowed cells each, placed 28 cells, and read -5.4 ps of setup once placed with the raised capacitance. Repair, with the banned list in force, gave one load over the slew limit a buffer halfway along its wire and added, resized or moved 160 cells: +7.7 ps on estimates. After the route the flavour stage read -8.7 ps and two pins over the slew limit (place5448/A at 345.3 ps, wire7476/A at 330.9 ps, flow SDC). Five cells took their SLVT twin: setup +7.7 ps, hold +8.6 ps at the fast corner, and both pins stayed over the limit.

Sign-off read::

    SIGNOFF FAIL pfp_top_eco (not signed off): 25 passed; failed: routing, drc, lvs, electrical

- Slack, clocks, frozen, ir and every other check passed: setup +7.7 ps at SS, hold +19.8 / +18.1 / +9.6 ps at SS / TT / FF, port-register skew 16.8 ps, clock pin slew 37.2 ps at TT, IR drop 1.35%, 19,658 cells.
- Electrical: place5448/A at 337.8 ps at SS (333.1 at TT, 331.1 at FF) and wire7476/A at 322.6 ps at SS, against 320. Their drivers already took their SLVT twin. The late kit ECO has no buffer repair after its route, as the first-closure ECO now has.
- Routing, drc and lvs: 18,402 minimum-area and 1,525 corner-spacing markers in the routing check, 15,990 judged drc markers (V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3) and three M2 shapes of the database missing from the GDS. Sign-off's own note names the cause: "no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it". The flavour stage (eco/pfp_top/trim.tcl) had extracted and written its database in one session. The trial by hand of that stage on top ECO 1 (clean-checkout run 3's record) had run only slack, clocks, electrical and frozen, so it did not show this.

Trial by hand after the run: the flavour stage split
----------------------------------------------------

99bbc1a splits the flavour stage into an extraction session and a swap session that reads the SPEF. Its sessions and the final stage (the ORFS calls that make issues, with the frozen check and the GDS merge) ran by hand in a scratch clone, on a copy of this run's post-ECO folder, with the first closure and the partition's views of this run. The swaps and timing came out as in the run (five swaps, setup +7.7 ps, both slew pins over). ``signoff run signoff/pfp_top_eco.toml --only routing,lvs,frozen,electrical,slack,clocks`` then read: routing, lvs, frozen, slack and clocks pass, electrical fails on the same two pins. A separate ``--only drc`` run on the same result passed, with 0 judged markers. This is not a product of ``make signoff``.

Release runs and hand-off views
-------------------------------

``signoff run signoff/NAME.toml --release`` ran in the clone on this run's databases, each into its own folder under build/signoff_release:

=================== ==========================================================
Configuration       Verdict
=================== ==========================================================
pfp_part            SIGNOFF PASS pfp_part: 28 passed
pfp_part_eco        SIGNOFF PASS pfp_part_eco: 29 passed
pfp_top             SIGNOFF PASS pfp_top: 29 passed
pfp_top_eco         not run, since the plain sign-off fails
=================== ==========================================================

The layout picture doc/images/pfp_top_route.png is top run 10's 6_final.odb, rendered by the ORFS call of flow/pfp_top/Makefile's route_image recipe, run by hand.

After those, ``make -f flow/pfp_top/Makefile route_image NUM_CORES=4`` in the clone rebuilt the top from synthesis through global route, since NUM_CORES is part of every stage's stamp, and was stopped at its detailed route. It overwrote the clone's top results from 1_synth to 5_1_grt; the routed and final databases, the sign-off reports and the hand-off folders below had been written before it.

runs/runs.csv has this run's stage rows of the partition (from ORFS's stage metrics), and for the top its ECO and sign-off rows only: the top's stage logs before its detailed route were overwritten by that call.

``make handoff-first`` and ``make handoff-eco`` (HANDOFF_THREADS=4) ran in the clone on this run's databases; both ended with ``handoff-check: every folder is complete and its Liberty and SPEF parse``. The post-ECO top's folder carries the defects of top ECO 2 above.

