Clean-checkout sign-off run 1 (partition run 9, top run 6)
==========================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of d74a5a3 with an empty build folder and an empty HOME, from 22:37 to about 01:30 UTC. It built the partition from the frozen RTL to GDS and views (partition run 9), the top on those views with its ECO stage (top run 6), then ran sign-off at both levels and every own check. The late kit ECO was not yet part of that commit's ``make signoff``.

Partition
---------

The partition came out identical to partition run 8: the same timing report, 25,182 cells and the same figures at sign-off::

    SIGNOFF PASS pfp_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock is not applicable in a clone outside the project's folder, and record because the run wrote its figures instead.

Top
---

The ECO sessions of the top read::

    eco: clock, 49 slew violations
    eco: clock, 413 port registers at slow, mean 885.3 ps, 52.5 ps from the mean at most
    eco: 1463 hold buffers removed
    eco: repaired, 0 slew violations          (setup +2.5 ps, hold +10.0 ps)
    eco: after, 0 slew violations             (setup -23.9 ps, hold -1.3 ps)
    eco: clock trim, 41 buffers changed flavour in at most 11 rounds
    eco: trimmed, 413 port registers at slow, mean 817.5 ps, 25.1 ps from the mean at most

Sign-off of the top::

    SIGNOFF FAIL pfp_top (not signed off): 24 passed; failed: drc, slack, clocks, electrical

drc, clocks and electrical failed only on their rows in signoff/pending, which the clone still had and under which nothing failed. Those rows were removed after top run 5 (drc, clocks) and after this run (electrical). The real miss is slack:

::

    setup/func/SS: -0.027375 ns, gen_fifo[3].u_fifo/fill[3] to gen_fifo[7].u_fifo/read_index[2]; 11 of 8015 endpoints miss
    hold/func/SS:  -0.001128 ns, scan_in[34] to gen_bank[6].u_bank/part_data[30] SI
    hold/func/FF:  -0.001201 ns, pix_data[137] to gen_bank[4].u_bank/pin_data_q[9]

============================ =============== =============== ===============
Figure                       Top run 4       Top run 5       Top run 6
============================ =============== =============== ===============
Setup WNS, SS                +22.4 ps        -40.0 ps        -27.4 ps
Hold WNS, FF                 +2.8 ps         +2.8 ps         -1.2 ps
Slew pins over 320 ps        4               19              0
Clock pin slew, TT           68.7 ps         42.8 ps         56.9 ps
Port-register skew, SS       10.1 ps         12.6 ps         28.5 ps
DRC markers judged           2,872           0               0
Placed cells                 21,869          19,577          20,258
IR drop, VSS                 1.40%           1.35%           1.35%
============================ =============== =============== ===============

The ECO repairs on extracted wires and then reroutes every signal net from a fresh global route, which moves long nets and the clock feeds again. In this run the reroute cost 26 ps of setup and 11 ps of hold, and the clock trim 3.5 ps of setup. A second repair round on the rerouted database, or routing only the repaired nets, is the next step.

The own checks of the run are listed at the end of this record.

A slip during the run
---------------------

While the top's sign-off ran, a call of ``make -f flow/pfp_top/Makefile route_image`` in the clone, without the ``NUM_CORES=8`` that ``make signoff`` passes, changed the stages' stamps and ran the top again from synthesis until it was stopped in global routing. It rewrote the clone's synthesis, floorplan, placement and tree results and scan_chains.txt. The routed database, GDS, netlist and SPEF of top run 6, which sign-off and the checks read, were not touched. The stamps no longer depend on whether NUM_CORES is given (commit after this run). The layout picture was then made from top run 6's database in a separate work folder.

Own checks
----------

``make signoff`` ended with ``signoff: FAIL in signoff-top flat-timing``. The own checks read:

==================== ===================================================================
Check                Result
==================== ===================================================================
scan-sim-part        PASS, 4 chains, 2,824 flops, every flop at its listed position
scan-sim-top         PASS, 36 chains, 26,282 flops
fourstate            PASS at both levels
flat-timing          FAIL: func setup -27.4 ps SS, hold -1.1 ps SS and -5.4 ps FF (TNS
                     -19.2 ps); shift setup +687.4 ps, hold -1.1 ps SS. Every loaded net
                     was annotated.
vt-mix               PASS: SLVT 18.6% of the partition, 20.0% of the top, 18.8% of the
                     221,714 cells of the die (limit 28%)
part-targets-routed  PASS
top-targets-routed   PASS: keep-out clear on 20 layers, channels 8.856 um, middle 11.880
                     um, strips 9.990 um
==================== ===================================================================

scan-sim-top read the chain list that the slip above had rewritten. It was compared against the netlist of top run 6's routed database, and every flop sat at its listed place, so the list is the one that run stitched.
