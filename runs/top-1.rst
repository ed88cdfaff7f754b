Top run 1: clock tree and routing on the stand-in partition view
================================================================

The top (RTL after the registered frame-controller decision) was taken from synthesis through clock tree, global route and detailed route against a stand-in view of ``pfp_part``: the abstract of an earlier partition tree, with Liberty arcs written by hand and a clock tree path of 240 to 260 ps (slow) and 118 to 130 ps (fast). The routed partition's views had not been written when the run was made, so every figure below is an estimate of the top's own logic and clock tree, not of the boundary.

=================== ================ ================= ==================
Figure              Detailed place   Clock tree        Global route
=================== ================ ================= ==================
Setup WNS (slow)    -39.5 ps (ideal) +3.1 ps           -370.6 ps
Setup TNS (slow)    -236 ps          0                 -22,702 ps (113)
Hold WNS (fast)     -71.1 ps (ideal) +14.9 ps          +1.5 ps
Hold buffers                         5,258             2,005 more
Overflow                                               0
Cells (no taps)     16,741           22,766            25,026
Cell area           2,539 um2        3,060 um2         3,266 um2
=================== ================ ================= ==================

Causes, from reports/5_1_grt_setup_paths.rpt and the clock-tree snapshot:

- The tree builder put the eight partition pins and the copy clock gate on a macro tree and balanced it against the registers with 29 delay buffers at the register root. The partition pins are reached at 370 to 420 ps, the top's flops at 560 to 710 ps after the tree and 410 to 806 ps at global route. Repeaters every 60 um (CTS_BUF_DISTANCE) took the partition pins from 391-441 ps to 373-423 ps and lowered the flops by about 50 ps, but did not narrow their spread.
- The spread comes from the last levels: leaves in the south strip (input banks) and round the keep-out hang on long branches that repair_clock_nets broke with BUFx16f, and leaf inputs reach 160 to 180 ps of slew. pix_* into the bank registers needed up to 114 ps of hold at the fast corner, because those registers are clocked up to 85 ps after the mean arrival that the port budgets count from. Scan shift paths inside the FIFOs and banks added most of the rest.
- The worst setup path, gen_bank[3] row_start into the frame controller's event_format (-370.6 ps), has 180 ps of that skew against it, and 174 ps in one repeater of a 300 um route from the east banks.
- test_mode was held at 0 in the flow, so repair skipped it, and its net to every partition and both reset synchronizers had 1.6 ns of slew. The flow now leaves it free, as it does scan_en.
- Repair after global route and the tree's repeaters land over partitions and stopped the stock legalizer (DPL-0036). The stock steps now legalize with the placement stage's reach.

Detailed routing converged to no router violations in its fourth pass (311,843 um of wire, 242,314 vias), and the GDS merge ran with the stand-in partition as an empty cell. The stock final report, on the extracted layout, read -367.0 ps of setup WNS and -15,030 ps of TNS, so routing kept what global route showed, and 2.15% of static drop on VSS with the flow's own feed (not the bumps). It was stopped while it saved its pictures, so its hold figure was not kept.

Not done in this run: the tree is the stock builder's, and neither its skew at the port registers (sign-off allows 30 ps from the mean) nor the 7,263 hold buffers is settled. The next attempt builds the partitions' feed and the register tree's upper levels as a trunk of our own, and lets the builder make only the leaves.
