Speed grade trial: both levels placed at 909 ps
================================================

The trial synthesized and placed both levels of the speed grade at 909 ps on the updated kit, through ``make grade-sources``, ``make grade-part-place`` and ``make grade-top-place``, at dd262bc and the commits just after it (grade/flow.patch as noted below). Scan flops, clock gates, OCV and uncertainty are in, as in every placement of the flow. Neither level needed an RTL change, but the top needed a floorplan fix, which the first top placement showed.

The top was placed on release 1.1's post-ECO partition views (build/views_eco), because the grade's own views need the routed partition. Its figures at the partition pins are therefore release 1.1's, and only the top's own paths are judged here. Path slacks come from one OpenSTA session per database with the grade's SDC, placement estimates and the updated kit's wire estimates, the worst path of each class by ``find_timing_paths``.

Partition
---------

The synthesized netlist is the size of release 1.1's (4,749.6 um2 against 4,749.2 um2), since the recipe maps without ABC's delay target. Placement (reports/3_place_timing.rpt of the grade's partition)::

    cells            22386 (no taps, fill or macros)
    utilization      50.4 % (cells and macros over the core)
    setup WNS        2.5 ps
    hold WNS         -12.2 ps        (ideal clocks, before hold repair)
    endpoints within 50 ps 126

Worst path of each class at placement, against release 1.1's placement at 952 ps (partition run 13 of clean-checkout run 5, rebuilt as rebuild 6):

============================================= ============= ==============
Class                                         909 ps (ps)   952 ps (ps)
============================================= ============= ==============
Baseline unit, ``recip`` to ``product_high``  +2.5          +34.6
Quantizer, ``energy_local`` to product        +5.3          +26.9
Window registers into the 3x3 adder tree      +38.1         +87.1
Local-maximum compares (``peak``)             +133.8        +161.9
Row-buffer read into its read register        +469.0        +515.4
============================================= ============= ==============

The baseline unit's reciprocal and multiply is the worst path, as in partition run 7, with the loop unchanged at 9 clocks. The row buffers' read data is registered at the macro (``u_rowbuf.read_data``), so the 3x3 adder tree starts from the window registers and not from the macro.

Global route, with the clock tree built (reports/5_1_grt_timing.rpt)::

    cells            25550
    setup WNS        -3.2 ps         TNS -5.2 ps, 3 endpoints
    hold WNS         10.0 ps
    overflow         0

The electrical report showed nine pins of one 50-load net (``net4312``, a BUFx10 from the fanout split of flow/scripts/pre_global_route.tcl) at 327 to 337 ps of slew, over the 320 ps limit. Setup repair after global routing had sized up the net's loads. The grade's copy splits nets at 32 loads in place of 50 (grade/flow.patch). The stage run again from the tree's database gave::

    cells            25714
    utilization      53.8 %
    setup WNS        -1.4 ps         TNS -2.8 ps, 4 endpoints
    hold WNS         10.0 ps
    overflow         0, no slew or capacitance violation

At 952 ps release 1.1's partition read -0.9 ps at global route and +10.0 ps once routed and extracted, so the grade's partition went on to detailed routing from here.

Top
---

The first placement read -106.2 ps of setup, 36 endpoints, all but three of them from one count FIFO's ``fill`` into the merge's slice selection and back to another FIFO's ``fill`` and ``read_index``::

    gen_fifo[3].u_fifo/fill[2]  ->  u_merge (slices_ready, issue, pop)  ->  gen_fifo[2].u_fifo/fill[1]   -106.2 ps

The FIFOs sat beside their partitions (FIFO 3 at x = 431 um, FIFO 7 at x = 440 um in the north strip), while the merge sits in the hub at x = 196 um, so the path crossed 250 to 300 um twice. The floorplan puts the FIFOs in the hub's north region beside the merge, but its pattern for them never matched: the pattern lost its backslashes to Tcl's list parsing (``^gen_fifo[d+].u_fifo/``), and the instance names keep their escapes (``gen_fifo\[3\].u_fifo/``). Releases 1.0 and 1.1 were built the same way, and their placement read -20.0 ps on the same path at 952 ps (design review, H7). The grade's copy of flow/pfp_top/floorplan.tcl braces the pattern, matches names without their escapes, and stops when any pattern matches no instance. The region then held 10,036 instances in place of 2,780.

The second placement read::

    cells       16970, 2538.0 um2 (no taps, fill or partitions)
    slow  setup WNS    -14.1 ps  TNS     -29.2 ps  failing 4
    fast  hold  WNS    -34.1 ps  (ideal clocks, before hold repair)

============================================================ =============
Class (second placement)                                     Slack (ps)
============================================================ =============
``scan_in[16..19]`` into ``u_part4`` (func budget)           -14.1
Count FIFO ``fill`` into the merge and back                  +31.4
Frame controller ``row_forward``                             +20.6
Settings broadcast ``u_settings_xfer/cfg_data`` to ``u_part7`` above +60
256-bit input to the far partitions (``pix_``)               above +60
============================================================ =============

Global route of the same trial, with the tree built, against release 1.1's top at global route on its own views at 952 ps:

============================================================ ============= ==============
Class                                                        909 ps (ps)   952 ps (ps)
============================================================ ============= ==============
``scan_in[19]`` into ``u_part4/scan_in[3]``                  -193.3        -45.7
Frame controller, ``gen_bank[7]`` ``row_start`` to           -51.3         -14.7
``row_forward``
Frame controller ``part_row`` to ``u_part3/pix_row``         -37.6         -1.9
Settings broadcast ``cfg_data[12]`` to ``u_part7``           -30.8         -18.7
Count FIFO ``fill`` into the merge and back                  above 0       -45.7
============================================================ ============= ==============

The worst is a slew failure, not logic: ``u_part4/scan_in[3]`` reads 1,342 ps of slew. Its last repeater (a BUFx24) stands at x = 400 um in the middle channel and drives 450 um of wire to the partition's north edge at x = 46 um, where release 1.1's route had repeaters along the north strip at x = 475, 353 and 137 um. The top's route and ECO stages repair slew and setup on extracted wires. In release 1.1 they took the top from -45.7 ps at global route to +7.5 ps after the ECO.

What was not run in the trial: detailed routing of the top, its ECO stages, and any sign-off of either level.

Scan port feeds (trial after grade run 1)
-----------------------------------------

Grade run 1's worst top path was a scan input into ``u_part4`` routed at 0.8 ps a micron through placement buffers that wandered over the partitions (runs/grade-1.rst), and run 2's global route read -184.5 ps on the same class. The grade's copy of the top flow now builds a chain of repeaters on every net between a scan port and a partition pin after global placement (flow/pfp_top/port_feeds.tcl): it removes the buffers that timing-driven placement left on the net, then puts a BUFx12f at most every 70 um along the middle channel, up the plain channel east of a north-row partition and along the north strip. It reads each chain back from its driver and stops unless the stages run in order.

The first version built the chains the wrong way round. A buffer that ``insert_buffer -net`` adds goes in front of the net's loads, so a chain built from the load's end runs back and forth across the die: ``scan_out[17]`` read -814.9 ps at global route with its last repeater 450 um from the port. The read-back check was added then and stopped on that order (``runs through 5 4 3 2 1 0, not 0 1 2 3 4 5``). Built from the driver's end, the trial on the grade's run 1 partition views placed 240 repeaters on 64 nets and removed 208 placement buffers. At global route, against run 2's global route without feeds:

========================================================== ============= ==============
Class                                                      With feeds    Run 2 (no feeds)
========================================================== ============= ==============
Repair's worst endpoint after global route (flow log)      -19.9 ps      -184.5 ps
``scan_in[19]`` into ``u_part4``                           -19.8 ps      (worst class)
Frame controller ``part_row[8]`` to ``u_part3/pix_row[8]`` -135.9 ps     not read
``scan_in[32]`` to the first flop of the top's chain 32    -83.9 ps      not read
(``g_cfg[4].u_stage``)
``gen_bank[3]`` ``row_start`` to ``row_forward[2]``        -44.7 ps      not read
FIFO ``cnt_ready`` to ``u_part7/cnt_ready``                -25.0 ps      not read
========================================================== ============= ==============

The trial's own classes come from one OpenSTA session on its global route (the report session routes again, and ``u_part1/pix_row[8]`` read 605 ps of slew there). The frame controller's row number and events reach the eight partitions as one broadcast, the top's chain 32 starts at a settings stage far from its port, and the FIFOs' ``cnt_ready`` now crosses from the hub to the far partitions. None of these has a fix yet. The trial was not routed.

Frame event stages (trial at 0342df1)
-------------------------------------

The same trial with the frame event stages of grade/rtl.patch as well (the top synthesized again, 8 ``pfp_event_stage`` modules of 17 flops in its netlist) placed 240 repeaters on the 64 scan nets again. The repair after global routing left two endpoints at -16.8 ps (scan inputs of ``u_part4``, flow log). One OpenSTA session that routes the trial again gave, by class:

========================================================== =============
Class                                                      Slack (ps)
========================================================== =============
``scan_in[17]`` into ``u_part4/scan_in[1]``                -235.4
``scan_in[32]`` to the first flop of chain 32              -89.7
(``g_cfg[4].u_stage``)
``gen_bank[7]`` ``row_start`` to ``row_forward[3]``        -74.1
``scan_in[16]`` into ``u_part4/scan_in[0]``                -35.7
``axis_tready`` into the output skid buffer                -11.1
Frame events to the partitions (worst ``pix_*`` path)      above +17
FIFO ``cnt_ready`` to ``u_part3/cnt_ready``                +15.9
Settings bus                                               above +17
========================================================== =============

The frame events and the settings bus no longer fail. The scan inputs of ``u_part4`` read 200 ps apart between the flow's repair and the session's second global route, so one of the two routes did not follow the feed chain; which one was not looked at. The top's own chains start and end wherever the stitch order cuts them, up to 350 um from their east-edge ports, and the frame controller's admission still gathers the eight banks' row starts in one clock. These three classes are what the next run has to fix. The trial was not routed.
