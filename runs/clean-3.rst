Clean-checkout sign-off run 3 (partition run 11, top run 9)
===========================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` ran once, without a stop, in a fresh clone of main with an empty build folder and an empty HOME (``env -i``, with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE). It started at 4bbdb85. The clone was fast-forwarded three times while it ran, each time before the stages that read the changed files had begun:

========== ========= =====================================================================================
Commit     Pulled    What changed, and which stage of this run first read it
========== ========= =====================================================================================
f612aeb    07:49     Spacing rule on the top's trunk and feed nets (clock_trunk.tcl). The top's first
                     stage started at about 08:31, after the partition's views.
8d220ef    08:08     signoff/pending: the top's slack row removed, flat timing's row updated. Read by
                     ``signoff`` at the top's sign-off, about 10:50.
c4ed7a4    08:53     The top's late kit ECO without repeater spacing (eco/pfp_top/level.tcl). Read by
                     its first stage at about 11:00.
========== ========= =====================================================================================

Each stage hashes the content of its inputs, and none of them was built twice.

Result
------

The partition passes at both builds, and so do the partition's own checks. The top's first closure fails on setup at one endpoint, and so does flat timing. All its other sign-off checks pass: drc, lvs, ir, clocks and electrical included.

==================== ===================================================================
Step                 Result
==================== ===================================================================
fourstate            PASS at both levels
signoff-part         SIGNOFF PASS pfp_part, 27 checks (partition run 11, the same figures
                     as runs 8 to 10)
scan-sim-part        PASS, 4 chains, 2,824 flops
part-targets-routed  PASS (53.6%, 126 pins, nothing above M6, 4 chains)
signoff-part-eco     SIGNOFF PASS pfp_part_eco, 28 checks (the same figures as partition
                     ECO 1 and 2)
scan-sim-part-eco    PASS, 4 chains, 2,824 flops
signoff-top          SIGNOFF FAIL pfp_top: 27 passed, failed: slack. Setup -39.6 ps at SS in
                     func, at one endpoint (u_settings_xfer/cfg_data[0] to u_part7)
scan-sim-top         PASS, 36 chains, 26,282 flops
vt-mix               PASS: SLVT 18.6% of the partition, 20.0% of the top, 18.8% of the
                     221,565 cells of the die (limit 28%)
top-targets-routed   PASS: keep-out clear on 20 layers, channels 8.856 um, middle 11.880
                     um, strips 9.990 um
flat-timing          FAIL: func setup -32.2 ps at SS on the same path (into
                     u_part7/u_settings.write_data[0]); func hold +12.1 ps at SS and +3.5
                     ps at FF; shift passes at both corners
==================== ===================================================================

``signoff run signoff/pfp_part.toml --release`` and ``signoff run signoff/pfp_part_eco.toml --release`` on this run's databases both read SIGNOFF PASS (28 and 29 checks, with the record check).

Top run 9
---------

Top run 9 is the first with the spacing rule on the trunk and feed nets. Its first route ended at 0 router violations. The tap arrivals that the ECO reported before its repair and after its route (flow SDC, extracted) now differ by 9 ps at most. In top run 8 the south taps had come out about 40 ps early. The ECO's own reports::

    eco: clocked   setup -45.9 ps, hold -12.9 ps   (clock nets routed, old hold buffers in place)
    eco: trimmed   setup -48.8 ps, hold  -7.7 ps   (22 buffers changed flavour)
    eco: repaired  setup  +9.6 ps, hold +10.0 ps   (1,400 hold buffers removed, 31 put back;
                                                     785 buffers in 760 nets from slew repair)
    eco: 2354 instances changed, 7692 nets to route again
    eco: final     setup -39.6 ps, hold  +6.1 ps   (after the route, extracted)

Sign-off read the same setup figure::

    fail setup/func/SS: -0.039605 ns (at least 0), u_settings_xfer/cfg_data[0]$_DFF_P_/QN to u_part7/cfg_data[0]; 1 of 8015 endpoints miss, by 0.03961 ns in all

with hold +12.1 / +12.9 / +4.4 ps at SS / TT / FF, port-register skew 16.5 ps (limit 47.6), clock pin slew 58.6 ps (limit 60), IR drop 1.34%, 20,109 cells, 0 judged drc markers and lvs passing.

The failing path runs from the south-west of the die to partition 7 in the north-east. It passes three buffers that the ECO's repair added (wire8384, wire8326, wire8126) and three that it resized, and its wires read 107 and 122 ps of slew once routed. repair_design had found 139 slew violations and 704 wires longer than the ECO's 100 um repeater spacing (ECO_MAX_WIRE_LENGTH). It put 785 buffers on 760 nets, which thereby lost their extracted wires and were repaired on placement estimates. So the cause now lies in the repair's estimates, not in the clock.

Top late kit ECO (top ECO 1)
----------------------------

The top's late kit ECO ran through make on top run 9, which misses setup itself. It rebuilt 14 AOI221x1 and added or resized 254 cells. Its own report read -63.0 ps of setup once placed, with the raised capacitance on top of run 9's miss, and +8.2 ps after repair on estimates. It routed with every unchanged net on its first guides, ending at 0 router violations.

- eco-banned-check passed, with 0 banned instances in the partition, in the top's own cells and in the eight copies.
- eco-floorplan-check passed at both levels: die, core, rows, pins and their order, partition placement, blockages and grid unchanged.
- scan-sim-top-eco passed.
- Sign-off read::

    SIGNOFF FAIL pfp_top_eco (not signed off): 27 passed; failed: slack, clocks

- Setup: -42.8 ps at SS in func on 9 endpoints (TNS -141.4 ps). The worst is scan_in[17] into u_part4/scan_in[1], a port-to-partition path of ten repeaters across the die.
- Clock pin slew: 60.03 ps at TT against 60, at one of 3,702 pins. The first closure had 58.6 ps, so the raised capacitance took it over.
- Hold: +14.3 / +13.8 / +10.2 ps. IR drop: 1.35%.
- Flat timing of the post-ECO build: func setup -37.9 ps at SS, hold +14.3 ps at SS and +7.7 ps at FF, shift met.

Trials by hand after the run
----------------------------

None of these was made by make; the scripts they tried are committed after c4ed7a4.

**Top late kit ECO on top run 8** (clean-checkout run 2's database), with the repeater spacing of the first-closure ECO:

- Repair: 103 buffers in 92 nets (48 long wires), +5.4 ps setup on estimates.
- Sign-off after the route: -51.2 ps on scan_in[17] into u_part4. The path's three new repeaters had been judged on placement estimates.
- The spacing was then left out of the kit ECO (c4ed7a4). Repair then added 55 buffers in 47 nets.
- `signoff --only slack,clocks,electrical,frozen` read -20.4 ps, on the FIFO paths that top run 8 missed already. Frozen, electrical and clocks passed. eco-banned-check and eco-floorplan-check passed on it as well.

**Top run 9's ECO without the repeater spacing.** The repair, route and report sessions of the changed flow/pfp_top/eco.tcl ran by hand on this run's clock-routed database (5_4_eco_clock_routed.odb and 5_4_eco_clocked.spef):

- Repair: 152 buffers in 139 nets from slew repair, in place of 785 in 760; setup +16.6 ps on estimates.
- Route: 0 router violations. The taps moved by -5.1 to +7.5 ps. Setup came out at -5.9 ps, worst at u_part4/scan_in[1].
- Report session, with the new flavour swaps on the routed database (same footprint and pins, so no wire moves): setup -5.9 to +16.0 ps with one swap. Two drivers of pins over the slew limit also took their SLVT twin. Hold +6.5 ps. One pin stayed over its slew limit.
- ``repair_timing -sequence vt_swap`` had crashed there (segmentation fault), hence the project's own swap loop.
- `signoff --only slack,clocks,electrical` on the result, before the slew swaps: slack passed (42 of 42), electrical failed at wire8141/A (335.1 ps) and at one bank register's D pin (325.9 ps). The same check after the slew swaps: slack passed, and electrical failed only at wire8141/A, now at 324.0 ps at SS (TT and FF within the limit).

**Flavour session for the top's late kit ECO** (eco/pfp_top/trim.tcl, new stage eco-top-trim). Its ORFS call, as make would issue it, ran by hand on top ECO 1's routed database, and the final stage after it:

- Extraction with the raised capacitance: setup -40.5 ps, hold +7.5 ps (flow SDC).
- 21 cells took their SLVT twin: setup +6.2 ps, hold unchanged, 0 banned instances.
- The final stage's frozen check: 5,123 items compared, 0 differ.
- `signoff run signoff/pfp_top_eco.toml --only slack,clocks,electrical,frozen` on the result read setup +6.2 ps and hold +10.2 ps. Slack's only failure was the pending row with nothing under it. Electrical and frozen passed. Clocks failed on the TT clock pin slew, 60.028 ps.
- The TT clock pin slew (60.03 ps) is not a target of this session.

Hand-off views
--------------

`make handoff-first handoff-eco HANDOFF_THREADS=4` ran in the clone after the run, on its databases. It wrote both folders for both levels: GDS, LEF, netlist, Liberty and SPEF at each corner, and the SDC of each mode. Both ended with ``handoff-check: every folder is complete and its Liberty and SPEF parse``. The top's first-closure views give ``core_clk`` a clock-tree path of 458 to 506 ps at the slow corner. Sign-off's clock latency of the same database is 733 ps, and the ECO's report puts the port registers at 773.7 ps. This is not traced yet (integration notes).

Not run
-------

The `--release` runs of the top's two builds were not made, since their plain sign-off fails. Neither fix above has run through `make signoff`.
