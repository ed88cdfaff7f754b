Top run 5: stitch after the tree, hold cells, view limits and grid fixes
========================================================================

Top run 5 was built from the frozen RTL (5dd8efe) on the views of partition run 8, with the flow of 9ae93a7. It takes the fixes for the failures of top run 4 and the causes of its hold buffers, which flow/pfp_top/count_buffers.tcl counted by source on the run 4 database.

Causes and fixes
----------------

- DRC. All 2,871 M4.W.3 markers of run 4 sat on one via of the partition's macro grids, not on the clock trunk as run 4's record said: pdngen pads each M4-M5 via to the macros' 96 nm M4 supply bar, four times the minimum width, and the macros' GDS has no bar to merge with. The partition now cuts the pad to its cut rows (partition run 8). The V7.M7.EN.1 marker sat at the end of a VSS M7 sliver of minimum width that pdngen put in the 1.46 um east channel. flow/pfp_top/pdn_slivers.tcl removes such slivers and their vias after pdngen.
- scan_out[34] had no port buffer because the top's stitch freed the port and tied the last flop to it. The stitch now runs after the tree (post_cts.tcl), keeps each clock leaf's flops together, and buffers every scan port, as the partition's stitch does. It writes scan_chains.txt.
- Clock slew. Leaf clusters are held to 16 flops within 30 um. The worst clock pin is now 42.8 ps at TT (limit 60), against 68.7 ps.
- Hold buffers. Run 4 had 4,029, all BUFx2: 1,998 on pixel inputs, whose budget's reference register gets no common-path credit, so about 60 ps of clock derate counts in full at FF; 1,352 on scan links, most of them for the 15 ps margin alone; 460 on partition outputs, repaired before the ECO moved the taps and never removed. The HB1xp67 to HB4xp67 delay cells are now free for hold repair (the platform's *xp* pattern barred them, and the late kit release bans only xp33), the margin is 10 ps as in the partition, and the ECO removes every hold buffer before it repairs hold again on the routed clocks.
- Clock trim. The ECO's flavour trim now changes a buffer only where the slow and the fast corner are off target in the same direction, so the fast corner is no longer traded for the slow one. The number of rounds follows from the longest driver chain, and the delay per buffer comes from the library (23.4 ps) instead of a typed 30 ps.
- Partition boundary. Fully annotated flat timing of run 4 found hold 10 to 11 ps worse at the partition pins than the views, whose hold arcs carry no OCV and whose one clock-to-output arc serves early and late. The flow repairs hold there with 12 ps more uncertainty (flow/pfp_top/constraints/pfp_top.sdc, implementation only).

Figures
-------

Reports of the ECO sessions, with the flow's SDC (test pins free, boundary uncertainty)::

    eco: clock, 413 port registers at slow, mean 845.8 ps, 43.5 ps from the mean at most
    eco: 1417 hold buffers removed
    [INFO RSZ-0032] Inserted 87 hold buffers.
    eco: clock trim, 45 buffers changed flavour in at most 12 rounds

=============================== =============== =============== ===============
Figure                          Run 4           Run 5           Note
=============================== =============== =============== ===============
Placed cells                    21,869          19,577          sign-off count
Hold buffers                    4,029           1,236           count_buffers.tcl
Hold buffers, pixel inputs      1,998           605
Hold buffers, scan links        1,352           220
Hold buffers, partition outputs 460             301
Clock balance and ECO chains    119             153
Setup WNS, sign-off SS          +22.4 ps        -40.0 ps        see below
Hold WNS, sign-off FF           +2.8 ps         +2.8 ps
Port-register skew SS/TT/FF     10.1/13.3/16.6  12.6/10.5/12.9 ps  limit 47.6
Clock pin slew, TT              68.7 ps         42.8 ps         limit 60
Slew pins over 320 ps, SS       4               19
DRC markers judged              2,872           0               266 windows
IR drop VDD / VSS               1.27 / 1.40%    1.27 / 1.35%    limit 2.0%
=============================== =============== =============== ===============

Sign-off (``signoff run signoff/pfp_top.toml``, build/signoff/pfp_top)::

    SIGNOFF FAIL pfp_top (not signed off): 25 passed; failed: drc, slack, clocks, record; open: electrical

drc and clocks failed only because their rows in signoff/pending had nothing left under them, and the rows were removed. record failed because the run's figures differ from top run 4's recorded ones.

Two faults remain:

- Setup misses by 40.0 ps at SS on three endpoints, worst ``u_settings_xfer/cfg_data[0]`` to ``u_part7/cfg_data[0]``. The implementation-only boundary uncertainty set only the hold figure on the partitions' clock pins, and an uncertainty on a pin replaces the clock's, so the flow timed these paths without the 29 ps of setup uncertainty and saw -11.0 ps. Fixed in d74a5a3 by giving the setup figure again.
- 19 pins over 320 ps of slew at SS, worst 418 ps at ``gen_bank[4].u_bank/part_data[11]``. The nets run from the bank's logic in the south strip to its registers in the middle channel, 120 um apart across the south row, and the ECO's reroute took them round the partition through a plain channel (200 um). The router uses M7 over the partitions very little (630 um in all), so such nets take the channels. The ECO now puts a repeater at least every 100 um.
