Grade release run 2
===================

This record has two parts: the causes of release run 1's misses, read from that run's build, with the changes that answer them (c4fa576, 710eb12, f0e5fb1) and the trials that tried them; then release run 2 itself.

Causes of release run 1's misses
--------------------------------

Read from release run 1's build folder (databases, sign-off folders and flow logs), not from a new run.

**Floorplan.** Both levels failed grade-floorplan-check on their pins. The partition's pins were placed by the stock pin placer inside release 1.1's edge ranges, so they followed the grade's netlist: 84 of 128 moved along their edges. The partition's LEF differed from release 1.1's in those pin rectangles only, and the top's pixel pins, which pins.tcl centres under the partitions' pixel pins, moved with them. The top's grid differed in one M5 strap pair east of the keep-out (x = 202.99 um in release 1.1, 202.90 um in the grade) with its vias and fill.

*Change:* the grade's partition places every signal pin at release 1.1's position, read from the floorplan reference (flow/pfp_part/pins_released.tcl in grade/flow.patch; make grade-sources copies grade/reference/pfp_part.floorplan.json beside it). The stock placer is then left no pin to place. The pins come out FIRM where release 1.1's were PLACED, so the check now compares pin geometry and judges the status as an item of its own, which fails on any change other than PLACED to FIRM.

*Trial (build/grade of the working checkout, 710eb12):* the grade's partition LEF is byte-identical to release 1.1's; grade-floorplan-check passes the partition's routed database, and at the top's 2_floorplan.odb every pin and grid item passes (the strap pair is back at 202.99 um, so its shift followed the pins). grade-floorplan-bad still passes (the check fails on a moved pin and a wider die).

**IR drop.** The worst node (41.5 mV, 5.92%) is in the row just above the TSV keep-out (y = 62.91 um), and the whole hub stretch of that row reads 24 to 41 mV. That row has no VDD rail over the keep-out's width: its rail would run on the keep-out's edge and enter the keep-out's metal obstruction by 9 nm, so the grid leaves it out from x = 100.64 to 201.33 um (release 1.1 has the same grid). A cell there draws its supply along its neighbours' M1 pins from the rail's ends. Release 1.1 had 9 cells in that stretch and read 2.2 mV there; release run 1 had 22, among them the leaf clock buffer `clkbuf_leaf_24_clk_tap_1_south_net_regs`.

*Change:* the grade blocks that row over the keep-out's width after global placement (flow/pfp_top/place_keepout.tcl of the grade), and its four tap cells there go at the tap cell stage (keepout_row_taps.tcl; the detailed placer failed them inside the blockage, DPL-0033, in the first trial). The grid is unchanged. The blockage is a change from release 1.1's floorplan, so it is named with its cause in grade/reference/pfp_top.changes.json, which the top's floorplan check adds to the reference (the check fails if the named blockage is missing, as it did on release run 1's database).

**Scan port buffers.** port_feeds.tcl removed the placement buffers of each scan port's net and put repeaters every 70 um along the channel; the nets of chains 12 to 15 (u_part3, beside the east edge) are shorter than that and were left with none. *Change:* a net shorter than the spacing keeps one buffer 3 um from its port (TOP_FEED_PORT_GAP). In the trial placement 248 repeaters went on the 64 nets, 8 more than in release run 1.

**Clock pin slew.** `u_frame_ctrl/rows_seen[4]` was clocked straight from a branch net of the tree (`clknet_1_0__leaf_clk_tap_1_south_net_regs`, driven by `clkbuf_1_0__f_clk_tap_1_south_net_regs`, with eleven leaf buffers over 60 um), not from a leaf. The ECO's clock step moved that net's driver to its pins' centre, which left 74.3 ps at SS. *Change:* a register over ECO_CLOCK_PIN_SLEW on a net that also drives clock buffers moves to the output net of the nearest of those buffers (eco_rehang_registers in eco_procs.tcl). *Trial on release run 1's routed database (ECO clock and clock-route sessions only):* the register moved to `clknet_leaf_1_clk_tap_1_south_net_regs` (41.1 um away) and the worst register clock pin after the clock route read 42.6 ps at SS (was 74.3), with the port registers within 12.9 ps of their mean (was 16.4).

**Hold.** The ECO's repair read +10.0 ps of hold on its estimates; after the ECO route the report session read -13.0 ps on the extracted wires and sign-off -17.2 ps at FF, at `pix_sof[3]` to `gen_bank[3].u_bank/pin_sof_q`. *Change:* the report session now mends hold as well as slew: with the routed SPEF read, repair_timing -hold to ECO_MEND_HOLD_MARGIN (10 ps), then the mended nets are routed again. *Trial on release run 1's routed database (report session only):* 29 endpoints under the margin, 3 hold buffers inserted, the worst hold read +10.1 ps on the extracted wires with the new nets estimated. The mend route was not run in the trial.

**Record.** runs/signoff.csv had no row for pfp_top_1100. A top row can be recorded only from a routed top; none of this session's builds reached it before release run 2 started, so release run 2's top sign-off was expected to fail the record check.

The partition's row was renewed with `--record` on the trial build at 710eb12 (f0e5fb1): SIGNOFF PASS on pfp_part_1100, setup +13.3 ps, hold +4.2 ps, 25,580 cells, 53.6% utilization. Its flow read -13.2 ps at global route and +11.9 ps after the route.

Release run 2
-------------

``make grade-release NUM_CORES=8 SIGNOFF_JOBS=2`` ran at f0e5fb1 in a fresh clone beside the lock, with an empty build folder. It is the top's fourth attempt. build/signoff/grade_run.txt:

::

    commit f0e5fb1cf7ba4cd60715e6579568fb94ae57d2ee
    changed files at start: 0
    flags: NUM_CORES=8 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--release FIX_SIGNOFF_FLAGS=--release
    extra steps: grade-handoff grade-handoff-note grade-layout-image
    started 2026-12-28T16:30:51Z
    ended 2026-12-28T19:39:33Z
    failed: signoff-top-1100 grade-handoff-note
    exit status 1

The run took 3 h 9 min. The partition read SIGNOFF PASS on pfp_part_1100 with ``--release`` (29 passed, record included), with the same figures as the trial build at 710eb12. pfp_top_1100 read SIGNOFF FAIL with 29 checks passed and one failed: record, since runs/signoff.csv had no row for it (expected, see above). Slack, clocks, electrical, IR, DRC and LVS all passed. grade-handoff-note failed because the power table refuses a sign-off report whose verdict is FAIL; the clock table was written before it (doc/integration.rst, grade clock table).

Every own check passed: four-state reset on both levels, the partition's scan simulation (4 chains, 2,824 flops) and the top's (36 chains, 26,561 flops), routed targets on both levels, the SLVT share (partition 18.6%, top 22.3%, whole die 18.9%, limit 28%), the banned-cell check (none at any level), grade-floorplan-check on both levels (the top with its one named change), flat timing (func SS setup +13.3 ps, hold +24.1 ps; func FF setup +215.6 ps, hold +0.8 ps; shift met), the scan enable's settling, the hand-off views and the layout picture (doc/images/pfp_top_1100_route.png).

The top's ECO, from its logs: the clock step's worst register clock pin was 50.4 ps at SS, so no register was rehung; the repair met setup +25.2 ps and hold +10.0 ps on estimates; the ECO route left hold -11.8 ps on the extracted wires; the report session's mend inserted 28 hold buffers (76 endpoints under the margin) and read +10.0 ps; after the mend route the flow read hold -0.6 ps at FF at one endpoint (``u_part0`` to ``u_status/pending_seen[0]``), where sign-off, which times the partitions from their views as the flow does, read +4.4 ps at the top's worst hold endpoint (``u_settings_xfer/held_rows[2]`` to ``u_status_xfer/status_snapshot_sticky[1]``). The flow's and sign-off's hold figures differ; the cause was not read.

Release 1.1 against the grade
-----------------------------

Printed by scripts/release_table.py from release 1.1's release build (pfp_part_eco and pfp_top_fix, the released configurations) and from this run's sign-off folders, with each level's final netlist for the SLVT share:

============================= ============== ============== ============== ==============
Figure                        1.1 partition  1.1 top        1.2 partition  1.2 top
============================= ============== ============== ============== ==============
Configuration                 pfp_part_eco   pfp_top_fix    pfp_part_1100  pfp_top_1100
Verdict                       PASS (release) PASS (release) PASS (release) FAIL (release)
Clock period (ps)             952            952            909            909
Placed cells                  25,251         19,703         25,580         19,820
Utilization (%)               53.7           67.2           54.0           67.3
Setup slack, func SS (ps)     +9.0           +7.5           +13.3          +28.2
Setup slack, func FF (ps)     +213.6         +228.2         +188.6         +215.6
Setup slack, shift SS (ps)    +4112.5        +687.1         +4108.4        +626.2
Setup slack, shift FF (ps)    +4285.6        +809.7         +4279.6        +748.1
Hold slack, func SS (ps)      +29.1          +17.4          +24.1          +29.0
Hold slack, func FF (ps)      +7.7           +9.6           +4.2           +4.4
Hold slack, shift SS (ps)     +29.1          +17.4          +24.1          +29.0
Hold slack, shift FF (ps)     +7.7           +9.6           +4.2           +4.4
Worst data slew, func SS (ps) 262.5          317.7          231.1          310.5
Worst clock pin slew, TT (ps) 25.2           37.2           20.9           42.5
Clock skew (ps)               41.0           34.8           39.6           36.5
Port register skew (ps)       10.1           18.2           15.5           21.8
SLVT share (%)                18.6           21.0           18.6           22.3
Power (mW)                    35.7           297.9          36.8           307.4
Static IR drop (%)            0.33           1.35           0.33           1.39
DRC violations                0              0              0              0
============================= ============== ============== ============== ==============

============= ======= ========== ================================================ ====================================================
Configuration Corner  Slack (ps) Startpoint                                       Endpoint
============= ======= ========== ================================================ ====================================================
pfp_part_eco  func SS +9.0       u_input.accumulate_beat[1]$_SDFF_PN0_            g_unit[1].g_lane.u_baseline.sum[19]$_DFF_P_
pfp_part_eco  func FF +213.6     cnt_ready                                        u_out.skid_fields[20]$_DFFE_PP_
pfp_top_fix   func SS +7.5       gen_fifo[3].u_fifo/fill[3]$_SDFF_PN0_            gen_fifo[7].u_fifo/fill[2]$_SDFF_PN0_
pfp_top_fix   func FF +228.2     axis_tready                                      u_skid/out_data[127]$_SDFFE_PN0P_
pfp_part_1100 func SS +13.3      g_unit[1].g_lane.u_baseline.recip[11]$_SDFF_PP0_ g_unit[1].g_lane.u_baseline.product_high[29]$_DFF_P_
pfp_part_1100 func FF +188.6     cnt_ready                                        u_out.skid_fields[17]$_DFFE_PP_
pfp_top_1100  func SS +28.2      axis_tready                                      u_skid/out_data[32]$_SDFFE_PN0P_
pfp_top_1100  func FF +215.6     axis_tready                                      u_skid/out_data[31]$_SDFFE_PN0P_
============= ======= ========== ================================================ ====================================================

The top's record row
--------------------

After the run, ``signoff run signoff/pfp_top_1100.toml --record`` (a run of its own, since ``--release`` and ``--record`` don't combine) on the same build at f0e5fb1 read SIGNOFF PASS on pfp_top_1100 with 29 checks passed, and wrote the top's row to runs/signoff.csv (setup +28.2 ps, hold +4.4 ps, 19,820 placed cells, 307.4 mW). With that row, the grade's power table was written into the integration note by scripts/handoff_power/power_table.py, called by hand with the record run's folder for the top, since make's power table reads the release run's folder, whose verdict is FAIL.

This is not a signed-off release: the run at f0e5fb1 had no top row, and the sign-off that passed is not the release run's. The next release run, at a commit with the row, should give the same databases (the flow repeats exactly at 8 threads: the partition here equalled the trial build's figures), and has to show it.

A second mend round (tried, not committed)
------------------------------------------

The top flow's own final report read hold -0.6 ps at FF at one endpoint (``u_part0`` to ``u_status/pending_seen[0]``) after the mend route, which sign-off did not see. On a copy of this run's database, a mend_report session that mends again (5 hold buffers for 8 endpoints, 14 nets) and a second mend route gave +2.2 ps on the flow's extracted wires, setup +24.0 ps. A mend margin of 20 ps instead of 10 was tried too and stopped: it changed 2,736 instances and took setup from +33.6 to +4.5 ps before the route. Neither is in the flow, so that the next release run repeats this one.
