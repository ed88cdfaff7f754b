Top run 4: partition views of run 7 and an ECO on the routed top
================================================================

The top was built again on the views of partition run 7, whose smaller outline gave a die of 503.28 x 251.64 um. The netlist was synthesized from the RTL of 9222569 (the held count's top bit no longer registered, so the 8 unconstrained endpoints of the first sign-off are gone). The floorplan has rows stopping 1 um short of the keep-out, and repair has 20% slew and capacitance margins.

Routed as before, the top met setup but not hold, slew or port skew on extracted wires. The tree had been balanced on global routes, and the routed feeds came out up to 90 ps apart. An ECO stage was added on the routed database (flow/pfp_top/eco.tcl, three sessions):

- clock: extraction, then every register tap and partition driver is brought to one slow-corner arrival by adding buffers after it or dropping buffers that the tree stage put ahead of it;
- repair: extraction again, placement estimates for the changed clock nets, repair_design at a 35% slew margin, repair_timing for setup (no buffer removal) and hold (15 ps margin), legalization and a full reroute, since the detailed router counts wires that are kept against itself;
- trim: on the routed database and the SPEF of the repair session, each driver's own LVT clock buffers change to RVT (later) or SLVT (earlier) until it is within 5 ps of the median tap. The cells share one layout, so no wire moves.

Three trials failed on the way and shaped the stage. Repair without a placement estimate timed its new nets without wire and put an HB1xp67 on a 44 fF route (-370.8 ps once routed), because the ECO session had not set the barred cells either. Repair stopped with EST-0104 on cells moved or added in the same session while their nets kept extracted parasitics, hence the separate sessions. Extraction after the reroute dropped the router's patches from the database, which the first whole sign-off run counted as 22,221 router violations and 20,000 DRC markers, hence the routed database is written ahead of extraction and trimmed in a session of its own.

============================== =============== =============== ===============
Figure (ECO reports)           Routed          ECO, before     After reroute
                                               reroute         and trim
============================== =============== =============== ===============
Setup WNS, slow                +0.3 ps         +15.6 ps        +19.6 ps
Hold WNS, fast                 -31.2 ps        +15.0 ps        +2.8 ps
Slew violations                59              0               4
Port registers from the mean   56.5 / 40.0 ps  14.6 / 12.3 ps  8.4 / 14.4 ps
(slow / fast)
============================== =============== =============== ===============

Sign-off of the routed top (``signoff run signoff/pfp_top.toml --record``, build/signoff/pfp_top, both modes, drc included): SIGNOFF FAIL, 26 checks passed, failed drc, clocks and electrical, which stand in signoff/pending.

=============================== ===============================================
Check                           Result
=============================== ===============================================
slack                           setup +22.4 ps SS, +151.6 ps TT, +210.3 ps FF;
                                hold +35.4 ps SS, +21.2 ps TT, +2.8 ps FF
                                (shift: setup +690.4 ps, hold as func)
clocks                          port registers 10.1 / 13.3 / 16.6 ps from the
                                mean (limit 47.6); one leaf pin at 68.7 ps of
                                slew at TT (limit 60)
electrical                      4 pins over 320 ps at SS, worst 414 ps on a
                                north bank net; scan_out[34] has no port buffer
drc                             2,871 M4.W.3 (double-width clock trunk routes),
                                1 V7.M7.EN.1 at 500.50 123.86 um
ir                              1.27% VDD, 1.40% VSS (limit 2.0%)
routing, lvs, equiv, gatesim    pass (0 router violations)
=============================== ===============================================

The M4.W.3 markers lie on the trunk along the middle channel, whose non-default rule routes at twice the minimum width, which the rule forbids on M4. The slew pins are on rerouted bank nets that repair saw on placement estimates. The commit message of 33ec5b8 blamed buffer removal for scan_out[34], but the port is still unbuffered with removal off, so the cause is open. None of the three was fixed in this run.

The first whole run on this top (before 33ec5b8) failed routing, drc and lvs as well, with 22,221 router violations and some 20,000 DRC markers, because the extractor had dropped the router's patches from the database that was written after it. Its slack was +8.1 ps setup and +0.3 ps hold.

Own checks on this top and partition run 7: scan shift simulation passes through all 36 chains (26,282 flops), the floorplan targets pass (keep-out clear on 20 layers, channels 8.86 um, middle 11.88 um, strips 9.99 um, M2 to M7), SLVT is 19.5% of the top and 18.7% of the die. Flat timing fails hold by 21.4 ps at slow and 19.8 ps at fast (u_part2/sts_rows[3] to u_frame_ctrl/rows_seen[13]), a path that passes on the partition's views. Its setup is +10.0 ps at slow.

The stage was run by hand, not through flow/pfp_top/Makefile. The RTL change of 5dd8efe, a generate loop in pfp_status with the same logic, would have made the Makefile synthesize and rebuild the whole top. ``make signoff`` from a clean checkout runs every stage.
