Partition run 6: power grid, slew repair and scan port buffers
==============================================================

The sign-off of run 5 failed three layout items of the partition's own: static drop, slew at SS and FF, and the buffers at the scan outputs.

Drop. The worst point was the window memory (8.7 mV on VDD, 1.24% against the partition's 0.5%). Since dbe44a4 the M5 pairs stood 2.7 um off the macro edges at a 5.4 um pitch, so one pair crossed each register file and its whole current came through five M5-M6 vias. In ``build/signoff/pfp_part/ir/VDD.current.csv`` the largest currents were those vias (2.1 mA each) and the M4-M5 vias under them (0.9 mA), on a grid whose M6 pins are the ideal sources; the rails carried at most 25 uA. The fix is in the grid: M5 pairs 0.216 um wide every 2.64 um and M6 pairs every 2.7 um, with the offset taken 0.92 um clear of the macros' pin columns and of the row ends. The macro origins stay on the M4 track pitch (8d6bb81). Over the window memory the grid now has three pairs, 30 M5-M6 vias of 4 cuts and 54 M4-M5 vias (was 5 of 2 cuts and 18).

Slew. All 26 pins over 320 ps were on one net, a BUFx10 driving 126 AND2 B pins, the select of the second pass. It read 182 ps on global routes and 336 ps once extracted, so a slew margin of 20% (SLEW_MARGIN, and CAP_MARGIN at 20% too) left it alone: the first try of this run reached global route with the net unchanged and was stopped there. A fanout limit of 50 in the stock repair after global routing split it, but left BUFx2 drivers on 50 loads at 313 ps, and that try was stopped too. The version that ran to the end splits nets of more than 50 loads on placement estimates in ``PRE_GLOBAL_ROUTE_TCL`` (44 nets, 109 buffers), and the stock repair then sized the new drivers on global routes (8 nets, 16 buffers):

::

    [INFO RSZ-0035] Found 44 fanout violations.
    [INFO RSZ-0038] Inserted 109 buffers in 44 nets.
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 16 buffers in 8 nets.

The worst input slew on global routes is now 255 ps, on a BUFx2 driving 50 pins. The limit is the flow's only. The sign-off SDC sets no fanout.

Port buffers. buffer_ports had skipped scan_out[0..3], which the RTL ties, and the stitch then drove them from the last flop's QN. The stitch now puts a BUFx2 beside each port.

============================ ===================== =====================
Figure                       Run 5                 Run 6
============================ ===================== =====================
Static drop VDD, VSS         1.24%, 1.11%          0.23%, 0.28%
Slew over 320 ps (SS/TT/FF)  25 / 21 / 26 pins     0 / 0 / 0 (worst 256 ps)
Worst slew, global route     182 ps (126 loads)    255 ps (50 loads)
scan_out without a buffer    4                     0
Setup WNS, placement         +33.1 ps              +34.2 ps
Setup WNS, tree (trial GR)   -17.6 ps              -22.9 ps
Setup WNS, global route      +0.8 ps               -1.3 ps (1 endpoint)
Hold WNS, global route       +1.6 ps               +1.6 ps
Overflow, global route       0                     0
Cells, global route          25,152                25,290
Cell area, global route      3,323.1 um2           3,347.8 um2
Setup WNS, sign-off SS       +16.4 ps              +17.5 ps
Hold WNS, sign-off FF        +5.7 ps               +4.4 ps
Wire length                  101,802 um            103,510 um
Router violations            0                     0
============================ ===================== =====================

The netlist was synthesized again, since rtl/pfp_merge.sv changed in 44f156d, and came out identical to run 5's. Detailed routing converged more slowly than in run 5 (7,357, 1,082 and 912 violations after the first three passes, against 6,354, 668 and 350), with the top's detailed route running on the same machine; it took 32 minutes to 0 violations.

Sign-off of the routed partition (``signoff run signoff/pfp_part.toml``): drop 1.62 mV on VDD and 1.96 mV on VSS, now at the window memory's clock buffer beside it, over 42 M6 pin shapes a net; worst slew 255.6 ps at SS; all four scan_out ports buffered. Those pending rows were removed. The verdict is FAIL only on the rows themselves, which that run still read; ``record`` stays open (no row in runs/signoff.csv, no run with --record yet). Hold at FF came out at 4.4 ps once extracted, though the flow repairs to 10 ps. Flat timing at the top loses 4 to 6 ps, so it may miss there; that is unchecked.
