Top run 2: the routed partition's views
=======================================

The top was run from synthesis through placement against the partition's hand-off views in ``build/views`` (abstract, and Liberty at the slow, fast and typical corners, each written in a session of its own). The stage stamps saw the new views and started again from synthesis. The flow is the one of commit a98730f; placement is untouched by the clock tree changes in that commit.

After placement (ideal clocks, placement estimate), from ``reports/.../3_place_timing.rpt``::

    cells       16801, 2547.5 um2 (no taps, fill or partitions)
    slow  setup WNS    -52.5 ps  TNS    -625.0 ps  failing 27
    fast  hold  WNS    -19.1 ps  TNS   -2925.9 ps  failing 280

=================== ====================== ======================
Figure              Stand-in view (top-1)  Partition views
=================== ====================== ======================
Setup WNS (slow)    -39.5 ps               -52.5 ps
Setup TNS (slow)    -236 ps                -625.0 ps (27)
Hold WNS (fast)     -71.1 ps               -19.1 ps (280)
Cells (no taps)     16,741                 16,801
Cell area           2,539 um2              2,547.5 um2
=================== ====================== ======================

Setup misses the placement target of -48 ps by 4.5 ps. The failing endpoints are in the loop between the count FIFOs and the merge: the FIFOs' head keys feed the merge's slice selection, and its pops come back into the FIFOs' fill counts and read indices. The worst path starts at ``gen_fifo[3].u_fifo/head_key[2]`` (middle channel, east end), whose SDFHx1 drives 18 fF of route at 236 ps of slew (149 ps clock to output), and ends at ``u_merge/pair_stale[1]`` after 13 levels of the merge's slice selection. Scan flops are barred from sizing until the clock tree stage, where repair may size them. The 280 hold misses are the partitions' count outputs into the FIFOs and the pixel pins into the banks, with ideal clocks.

The merge's stale-row test was moved off the FIFO route while this run went on (44f156d). The clock tree stage saw the new RTL through the stage stamps and synthesized and placed the top again, so the tree, global and detailed route below stand on that second placement (commit 89a4927, which holds the merge change), from ``3_place_merge_timing.rpt``::

    cells       16641, 2522.5 um2 (no taps, fill or partitions)
    slow  setup WNS    -13.9 ps  TNS     -55.8 ps  failing 7
    fast  hold  WNS    -18.8 ps  TNS   -3623.7 ps  failing 296

Clock tree
----------

The stock tree is replaced by one whose upper levels ``clock_trunk.tcl`` places from the floorplan. A root buffer at the east clock pin feeds two trunks along the middle channel, one for the registers and one for the partition pins, each branching at the die's centre to the five column taps. Each column feeds its registers in five bands (south strip, middle channel, north strip, and the plain channels beside the partitions of each row, these named by the channel), from a feed buffer in the middle channel to a tap buffer at the band's registers. The tree builder makes only the leaves below the taps (``-clk_nets``). ``clock_balance.tcl`` then puts the registers' share of the partitions' insertion delay (277 ps at slow, from the view's clock tree path arcs) as one chain at the register trunk's entry (5 buffers), and evens out taps and partition pins by short chains (124 buffers in all). The trunks, taps and chains are kept from timing repair, which had cloned a tap buffer.

After the tree (commit 89a4927), from ``4_cts_timing.rpt``::

    cells       21264, 2972.0 um2 (no taps, fill or partitions)
    slow  setup WNS     -1.2 ps  TNS      -1.6 ps  failing 2
    fast  hold  WNS     14.0 ps  TNS       0.0 ps  failing 0
    clock pins  slew at most 49.9 ps

The top's port registers (pixel banks, output registers, scan ends) lie within 30 ps of the mean arrival at both corners on this estimate (mean 740.6 ps at slow, 459.5 ps at fast), and 3,728 hold buffers were added.

Global route
------------

Global routing used 8.5% of the resources, with no overflow and 332,996 um of wire. The stage's repair ended at -40.8 ps before its hold repair, which added 1,350 buffers. The report on a fresh global route (``5_1_grt_timing.rpt``)::

    cells       22913, 3122.3 um2 (no taps, fill or partitions)
    slow  setup WNS   -118.8 ps  TNS    -954.5 ps  failing 43
    fast  hold  WNS    -23.1 ps  TNS     -23.1 ps  failing 1

The worst path runs from a bank's ``row_start`` at the east end of the south strip to the frame controller's ``row_forward[1]``, whose registers hang on the plain-channel tap west of P1. Its feed buffer stood at the column's centre, and the route from there around the partition to the channel took 59 fF (188 ps at the fast corner), which the placement estimate that balancing read doesn't show: those registers were clocked 126 ps before the bank. Before hold repair the same tap gave -124.8 ps of hold. Two fixes followed, neither of them in this run:

- Feed buffers stand level with their taps (c16b1f9). Through global route on the same placement (scratch run): -99.5 ps, TNS -1,080 ps (25); the plain-channel tap arrives with the others, but the north strip taps arrive up to 148 ps after the middle channel's, as the feeds over the partitions route slower than estimated.
- The last two balancing rounds read global routes (ac133d4). On the clock tree stage of the same placement, the register taps then arrive within 801 to 830 ps at slow on global routes, and the partitions' registers at 808 to 868 ps (the north row's latest; a later partition is left later rather than delay every tap).

=================== ====================== ======================
Figure              Stand-in (top-1)       Partition views
=================== ====================== ======================
Setup WNS, tree     +3.1 ps (ideal clocks) -1.2 ps
Hold buffers, tree  5,258                  3,728
Setup WNS, GRT      -370.6 ps              -118.8 ps
Setup TNS, GRT      -22,702 ps             -954.5 ps
Hold buffers, GRT   2,005                  1,350
Delay buffers       29 (one chain a tree)  129 (5 shared)
Clock pin slew      160 to 180 ps          55.4 ps (slow, GRT)
=================== ====================== ======================

The stand-in's figure after the tree was probably read on ideal clocks: the SDC that the tree stage reads again before repair defines the clocks anew, and the tree stage now propagates them after it. This was not checked on the stand-in.

Sign-off with the views
-----------------------

An early sign-off run on the placed top (``build/signoff/pfp_top.early``) passes ``sdc``: with the views' three corners the partitions are no longer judged typical-only, so no 10% derate is added. It fails ``constrained`` on 8 endpoints, ``u_status/held_seen[11]``, ``[14]`` and on in steps of 3: each captures a partition's ``sts_held[2]``, which the partition ties low (a TIELOx1 in its netlist with two baseline units), so its view has no arc to time. That is for the partition or the status RTL to settle.

Detailed route
--------------

Detailed routing ran 57 passes and ended with one violation: 300,704 um of wire and 220,926 vias. The one left, from ``5_route_drc.rpt``::

    violation type: Metal Spacing
    srcs: obstruction ... net:u_frame_ctrl/net4210
    bbox = (103.1870, 35.7600) - (103.2480, 35.7840) on Layer M4

It is a frame controller wire 61 nm from the keep-out's obstruction on its west edge, which the router could not move in its last 50 passes. The keep-out needs a routing halo beside its obstruction, or the wire rerouted.

Open
----

The final stage (fill, final report, GDS) ran on this route by calling ORFS directly, as the stage stamps now ask for a new tree. The stock final report, on the extracted layout, reads -31.7 ps of setup WNS and -193.8 ps of TNS (``6_finish.rpt``); it gives no hold figure, and the report of our own on the routed top was not run. The GDS merge took the partition GDS from ``build/views/pfp_part.gds`` (the SRAMs inside it stay empty cells). The route picture and the sign-off run on the routed top are not done: no routed top existed by the time set for sign-off. The next run takes both clock fixes above and the keep-out halo.
