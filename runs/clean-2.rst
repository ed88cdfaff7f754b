Clean-checkout sign-off run 2 (partition run 10, top run 8)
===========================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of main with an empty build folder and an empty HOME (``env -i``, with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE). It was invoked three times in the same checkout, each time after a ``git pull``; every stage whose inputs were unchanged kept its result (the stages hash their inputs' content), so each result below was built once:

============ ============ ===================================================================================
Invocation   Commit       What it built or judged
============ ============ ===================================================================================
1            ba2e2a1      partition from the frozen RTL to GDS and views (partition run 10); four-state check.
                          Its top build was killed by a ``pkill`` meant for another build, during placement.
2            b93189a      top from synthesis to routing (top run 8); partition sign-off, scan simulation and
                          targets. Stopped by hand once the ECO scripts changed again.
3            68bd276,     top ECO (68bd276), partition late kit ECO (e803587, pulled before that stage began),
             e803587      and every judgement of this record.
============ ============ ===================================================================================

So this is not one uninterrupted ``make signoff`` at one commit. The flows of both levels up to routing are the same at all three commits; only the ECO scripts changed between them.

Partition
---------

Partition run 10 came out identical to partition runs 8 and 9 (25,182 cells, the same timing report). Invocations 2 and 3 both read::

    SIGNOFF PASS pfp_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top ECO
-------

The top ECO of 68bd276 (runs/top-7.rst): extraction, clock taps, route of the 27 changed clock nets with every other net on its first guides, clock trim and repair on the routed clocks, route of the changed nets, report. The ECO's own reports (flow SDC with test pins free and the boundary uncertainty, extracted wires)::

    eco: clocked   setup +21.6 ps, hold -5.0 ps   (clock nets routed, old hold buffers in place)
    eco: trimmed   setup  +7.0 ps, hold +2.4 ps   (21 buffers changed flavour)
    eco: repaired  setup  +5.1 ps, hold +10.0 ps  (1,463 hold buffers removed, 1,096 put back; 840 repeaters)
    eco: 579 clock drivers locked
    eco: 2525 instances changed, 7960 nets to route again
    eco: final     setup -13.9 ps, hold  +1.2 ps  (after the route, extracted; 0 slew violations)

Both routes of the ECO finished at 0 router violations (27 clock nets on new guides and 20,192 on their first ones; then 7,960 and 12,732). Setup fell by 19 ps in the route after repair: the taps of the south row came out early again (clk_tap_4_south 779.8 ps against 825.9 ps after the clock route), though no clock driver moved and no clock net was on the route list as a neighbour. The long feed of the south taps was routed again on the same first-closure guides and came out with less wire capacitance: clk_feed_4_south_net read 28.9 fF in the extraction before the ECO and after the clock route, and 18.9 fF after the final route (5_4_eco_before, _clocked and _after.spef), with the nets on either side of it unchanged (clk_delay_92_net 0.02 fF, clk_registers_column_4_net 10.4 to 10.7 fF). Keeping the clock nets' wires through the final route is the next step.

The EST-0104 stop in invocation 3 (remove_buffers after the clock trim's flavour swaps) was fixed in a49358e by reading the parasitics again after the trim. A direct ``make -f flow/pfp_top/Makefile final`` in the checkout then started synthesis again: the stage stamps hold the command line's overrides, and ``make signoff`` had passed SIGNOFF_JOBS and SIGNOFF_FLAGS down. It was stopped during synthesis, and the ECO's repair, route, report and final stages were then run by hand with the ORFS calls of flow/pfp_top/Makefile, on the clock-routed database of invocation 3 (top run 8); synthesis was rerun by hand for the netlist that sign-off reads. So top run 8's ECO result is not a product of ``make``.

Partition late kit ECO
----------------------

The partition's ECO of e803587 (full reroute; the incremental route stalled at 6 to 7 violations in this session's trials) came out as partition ECO 1 (runs/part-eco-1.rst): 22 AOI221x1 rebuilt, 69 cells added, 22 resized, none moved, 0 router violations, and::

    SIGNOFF PASS pfp_part_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with setup +9.0 ps at SS, hold +29.1 / +16.1 / +7.7 ps at SS / TT / FF, IR drop 0.33%, clock slew 25.2 ps. scan-sim-part-eco passed (4 chains, 2,824 flops).

Not run
-------

The top's late kit ECO, the top's whole sign-off, flat timing, scan simulation and targets of top run 8, eco-banned-check and eco-floorplan-check across both levels, and the hand-off views were not run in this session: the top's first closure is not closed.

Top run 8 at sign-off, in part
------------------------------

``signoff run signoff/pfp_top.toml --only slack,clocks,electrical --out build/signoff_quick/pfp_top`` on top run 8 (the rest of the top's checks were not run)::

    fail setup/func/SS: -0.013901 ns (at least 0), gen_fifo[3].u_fifo/fill[3]$_SDFF_PN0_/QN to gen_fifo[7].u_fifo/read_index[2]$_SDFF_PN0_/D; 8 of 8015 endpoints miss, by 0.0784 ns in all
    PASS  clocks       16 of 16 items passed, 148 s
    PASS  electrical   13 of 13 items passed, 46 s
    figures: period_ns=0.952 setup_slack_ns=-0.013901 hold_slack_ns=0.003105

=================================== =============== =============== ===============
Figure                              Top run 6       Top run 8       Note
=================================== =============== =============== ===============
Setup WNS, func, SS                 -27.4 ps        -13.9 ps        11 and 8 endpoints
Hold WNS, SS / TT / FF              -1.1/+5.7/-1.2  +3.6/+6.7/+3.1  ps
Setup WNS, shift, SS                +687.4 ps       +686.7 ps
Port-register skew (worst corner)   28.5 ps         42.8 ps         limit 47.6
Clock pin slew, TT                  56.9 ps         55.4 ps         limit 60
=================================== =============== =============== ===============
