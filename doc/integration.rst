Integration notes
=================

These notes are for the team that places ``pfp_top`` on the back-end die. Ports and registers are in the interface note, and function and timing in the specification.

Hand-off views
--------------

Each level is handed over as one folder of views written from its routed database. ``make handoff-first`` builds the folders of the first closure in ``build/handoff/first/pfp_part`` and ``build/handoff/first/pfp_top``, and ``make handoff-eco`` those of the post-ECO build, which takes the late kit update, in ``build/handoff/eco``. Both end with a check that every file is present and not empty and that every Liberty view and SPEF reads back in a fresh STA session. ``make handoff-check-first`` and ``make handoff-check-eco`` run that check alone.

=========================== =================================================================
File                        Use
=========================== =================================================================
``LEVEL.gds``               Layout. The top's GDS contains the eight partitions.
``LEVEL.lef``               Abstract for placement and routing, with every occupied layer
                            blocked over the core
``LEVEL_slow.lib``          Timing model at SS, 0.63 V, 100 C
``LEVEL_fast.lib``          Timing model at FF, 0.77 V, 0 C
``LEVEL_typical.lib``       Timing model at TT, 0.70 V, 25 C
``LEVEL.v``                 Netlist, without physical-only cells and supply connections
``LEVEL_CORNER.spef``       Parasitics of the level's own nets, one file a corner
``LEVEL_func.sdc``          Functional mode
``LEVEL_shift.sdc``         Scan shift mode
=========================== =================================================================

The die is placed with ``pfp_top.lef`` and ``pfp_top.gds`` and timed as a block with ``pfp_top_CORNER.lib``. To time into the die, ``pfp_top.v`` is read with its SPEF and each ``u_part`` instance is linked to ``pfp_part_CORNER.lib`` from the partition's folder, which must sit beside the top's. For flat timing, ``pfp_part.v`` and its SPEF are read in as well.

The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction and the corners differ only in their cell libraries. The post-ECO SPEF is extracted with the late kit's rules, which raise wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7.

Each SDC is written from the routed database with its clock tree built. The port budgets are counted from the mean clock arrival at the level's registers, so every ``set_input_delay`` and ``set_output_delay`` carries ``-reference_pin`` at the clock pin of the register nearest that mean. A budget therefore starts at the clock's arrival inside the level, and the path outside must be budgeted with the insertion delay below. Both test pins are held by case analysis, at 0 in ``func`` and at 1 in ``shift``.

Port budgets
~~~~~~~~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output has a 5 fF load. Every minimum delay is 0. In shift mode both clocks run at 10 ns.

=================================== ========== =========== ===========
Ports                               Clock      ``func``    ``shift``
=================================== ========== =========== ===========
``pix_*``                           core_clk   340 ps      2.5 ns
``axis_*``                          core_clk   430 ps      2.5 ns
``apb_*``                           apb_pclk   5 ns        2.5 ns
``scan_in``, ``scan_out`` 0 to 34   core_clk   190 ps      2.5 ns
``scan_in[35]``, ``scan_out[35]``   apb_pclk   2 ns        2.5 ns
``core_rst_n``                      core_clk   see below   2.5 ns
``pfp_part`` data ports             core_clk   524 ps      5.5 ns
=================================== ========== =========== ===========

In ``func``, ``core_rst_n`` is bounded to 952 ps without clock latency and has no hold check, because it is released through the reset synchronizer. Paths between ``core_clk`` and ``apb_pclk`` are bounded the same way.

Clocks and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views give each clock pin a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc. They are the earliest and the latest rising arrival at any register of the level, counted from the clock pin, with no source latency and no OCV. A partition's registers count at the top with their own tree, which is the arrival at the partition's clock pin plus the arcs of the partition's view. The clock pins of the clock gates are not sinks, and the registers behind a gate count like any other.

Each timing-model session of the hand-off measures these arrivals at every kind of sink and writes them beside the views as ``LEVEL_CORNER_clocks.tsv``, and the hand-off check holds every view's arcs to that table. The session stops when a register's clock pin has no arrival of any clock, since that register would be missing from the table and the arcs. ``make handoff-clock-table`` turns the tables of one build (``HANDOFF_TABLE_BUILD``, ``first`` by default) into the table below, between its marks, and into ``clock_arrivals.rst`` in that build's folder. The line above the table names the build and the run whose views it comes from, and each build's hand-off folder carries its own table. The view rows are the arcs. Registers behind a clock gate are also counted among the registers.

.. clock table begin

From the hand-off views of the fix build, the release run of 1.1.

============ ============ ============================= ===== ============== ============== ==============
Level        Clock        Sinks                         Count slow (ps)      typical (ps)   fast (ps)
============ ============ ============================= ===== ============== ============== ==============
``pfp_part`` ``core_clk`` registers                     2,824 222.1 to 274.8 167.4 to 208.7 136.0 to 171.8
``pfp_part`` ``core_clk`` registers behind a clock gate 1,799 222.1 to 274.8 167.4 to 208.7 136.0 to 171.8
``pfp_part`` ``core_clk`` clock gates                   43    84.4 to 192.2  66.0 to 147.3  55.3 to 122.5
``pfp_part`` ``core_clk`` SRAM clock pins               4     262.2 to 284.6 196.2 to 214.5 159.2 to 174.9
``pfp_part`` ``core_clk`` view arcs                           222.1 to 284.6 167.4 to 214.5 136.0 to 174.9
``pfp_top``  ``core_clk`` registers                     3,382 711.6 to 762.6 544.3 to 586.6 442.1 to 486.8
``pfp_top``  ``core_clk`` registers behind a clock gate 77    723.6 to 748.4 550.2 to 569.5 450.9 to 467.4
``pfp_top``  ``core_clk`` clock gates                   1     641.5 to 654.2 489.8 to 499.4 402.9 to 410.7
``pfp_top``  ``core_clk`` partition clock pins          8     464.5 to 509.8 351.3 to 404.1 286.1 to 343.2
``pfp_top``  ``core_clk`` partition registers                 686.6 to 794.5 518.7 to 618.5 422.2 to 518.1
``pfp_top``  ``core_clk`` view arcs                           686.6 to 794.5 518.7 to 618.5 422.2 to 518.1
``pfp_top``  ``apb_pclk`` registers                     320   250.9 to 279.5 204.5 to 226.0 178.3 to 195.5
``pfp_top``  ``apb_pclk`` registers behind a clock gate 154   250.9 to 279.5 204.5 to 226.0 178.3 to 195.5
``pfp_top``  ``apb_pclk`` clock gates                   7     183.1 to 190.8 154.8 to 160.9 138.7 to 143.9
``pfp_top``  ``apb_pclk`` view arcs                           250.9 to 279.5 204.5 to 226.0 178.3 to 195.5
============ ============ ============================= ===== ============== ============== ==============

.. clock table end

The top's arcs are written by the hand-off session, and not left as OpenSTA's write_timing_model writes them. For each clock, write_timing_model picks the sink whose arrival plus that sink's own clock tree arcs is the earliest or the latest, but it writes only the arrival at that sink's pin. At the top both ends are set by the partitions' registers, so the ``core_clk`` arcs were the earliest and the latest partition clock pin (458 to 499 ps at the slow corner in clean-checkout runs 4 and 5 and in the release 1.0 build), which no register of the level sees. On small netlists of a few cells and a hand-written block view, the arcs followed that rule whenever a block with clock tree arcs was among the sinks, with ideal or propagated clocks, with derates or none, and with the test pins held or free. The session now replaces both arcs of every clock pin with the measured earliest and latest arrival, after checking them against OpenSTA's ``report_clock_latency -include_internal_latency``, which picks the same sinks and adds their own arcs.

============ ================== ================= ======================= ====================
Slow corner  View arcs before   View arcs now     Flat timing, partition  Flat timing, top
             (ps)               (ps)              registers (ps)          registers (ps)
============ ================== ================= ======================= ====================
``core_clk`` 458.3 to 498.6     677.4 to 781.3    681.4 to 785.4          699.6 to 748.0
``apb_pclk`` 241.4 to 270.8     241.4 to 270.8                            241.4 to 270.8
============ ================== ================= ======================= ====================

The flat figures are from both netlists and their SPEF in one sta session, without derates. The partitions' registers come 4 ps later there than in the view, because the partition's view is written with a sharp edge at its clock pin. The partition's own views are right as written, since its SRAM views have no clock tree arcs, and the hand-off only checks them against its own measurement.

Sign-off's clock latency of the top (731.6 ps at the slow corner in the release 1.0 build) is the mean arrival at the top's own registers, midway between early and late, so it lies within their row of the table and leaves the partitions' registers out.

In shift mode ``scan_en`` holds the test enable of every clock gate at 1, and OpenSTA then passes no rising edge through ``ICGx1_ASAP7_75t_L``. The views are written in ``func``, where every gate passes the clock, so the arcs and the table include the registers behind gates. A shift-mode analysis of the netlists in OpenSTA with the kit's Liberty leaves those registers untimed: 77 ``core_clk`` and 154 ``apb_pclk`` registers of the top, and 1,799 registers of each partition.

Power and supply
~~~~~~~~~~~~~~~~

The supply pins are ``VDD`` and ``VSS``. The Liberty views and the netlists carry no supply pins, so supply connection comes from the LEF and the GDS. The top is fed from bumps on M9, each rail on a 40 um grid and the two grids offset by half a pitch in both directions, with no bump over the TSV keep-out. Each bump pad must be joined to the M9 straps of its rail that run under it, and to nothing else. The top's abstract lists every shape of its grid from the M1 rails up as pin shapes (below), because write_abstract_lef writes the whole supply net as the pin, but only the M9 straps under the bumps are meant to be joined from outside. The partitions' pins are the M6 straps of their own grid, which the top's grid joins inside the die.

The static IR drop of each level is held to its share of the specification's 2.5% per rail, because the drops of the levels add: 0.5% in a partition and 2.0% at the top. In the release 1.0 build the two together drop at most 0.33% + 1.35% = 1.68% of the supply, on ``VSS``.

The tables below are made by ``make handoff-power-table`` from the sign-off folders of both levels, the build's hand-off abstracts and the top's feed points (``[power] sources`` in the top's sign-off configuration, written by ``make -C flow/pfp_top power_sources``). The generator is scripts/handoff_power/power_table.py, and the tables are committed with it. Sign-off measures power at one corner, on the bench's workload run. The current of a rail is that power over the supply voltage, and the largest segment is the highest current in any one resistor of the grid. At the top the macros are the eight partitions, each counted at its own run's power. A bump's position is given as the centre of the feed points on its straps, which lies within its 12 um pad.

.. power table begin

From the sign-off of the release run of 1.1: power at corner TT (0.70 V), mode ``func``, on the bench run ``test=workload``, and static IR drop at that power.

============ ========== =========== ========== ============
Level        Power (mW) Macros (mW) Clock (mW) Leakage (mW)
============ ========== =========== ========== ============
``pfp_part`` 35.67      29.50       2.46       0.59
``pfp_top``  297.86     285.38      5.76       0.08
============ ========== =========== ========== ============

============ ======= ============ ==================== ================ ===== ============== ======================
Level        Rail    Current (mA) Largest segment (mA) Static drop (mV) Share Worst at (um)  Supply in the analysis
============ ======= ============ ==================== ================ ===== ============== ======================
``pfp_part`` ``VDD`` 51.0         1.12                 2.13 (0.30%)     0.5%  (80.4, 73.2)   40 pin shapes on M6
``pfp_part`` ``VSS`` 51.0         0.87                 2.31 (0.33%)     0.5%  (80.4, 72.9)   41 pin shapes on M6
``pfp_top``  ``VDD`` 425.5        3.11                 8.91 (1.27%)     2.0%  (352.2, 185.8) 444 bump feed points
``pfp_top``  ``VSS`` 425.5        2.87                 9.44 (1.35%)     2.0%  (50.2, 65.0)   414 bump feed points
============ ======= ============ ==================== ================ ===== ============== ======================

============ ======= ====== ==========================================================================================
Abstract     Pin     Use    Pin shapes
============ ======= ====== ==========================================================================================
``pfp_part`` ``VDD`` power  40 on M6
``pfp_part`` ``VSS`` ground 41 on M6
``pfp_top``  ``VDD`` power  2,265 on M1, 2,265 on M2, 11,772 on M3, 237 on M5, 227 on M6, 51 on M7, 39 on M8, 62 on M9
``pfp_top``  ``VSS`` ground 2,266 on M1, 2,266 on M2, 11,865 on M3, 237 on M5, 227 on M6, 50 on M7, 39 on M8, 63 on M9
============ ======= ====== ==========================================================================================

======= ====== ===== ===================================================================================================
Rail    y (um) Bumps x of each bump's feed points, centre (um)
======= ====== ===== ===================================================================================================
``VDD`` 15.82  11    11.08, 51.08, 91.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 55.82  11    11.08, 51.08, 91.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 95.82  13    11.08, 51.08, 91.08, 131.08, 171.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 135.82 13    11.08, 51.08, 91.08, 131.08, 171.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 175.82 13    11.08, 51.08, 91.08, 131.08, 171.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 215.82 13    11.08, 51.08, 91.08, 131.08, 171.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VSS`` 35.82  9     31.08, 71.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 75.82  12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 115.82 12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 155.82 12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 195.82 12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 235.82 12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
======= ====== ===== ===================================================================================================

.. power table end

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The setup and hold arcs carry no OCV. Sign-off inside each level uses a 5% derate, and integration must apply its own to the paths outside. Flat timing found fast-corner hold 10 to 11 ps worse at the partition pins than the views give, so the top flow repairs hold at the partition boundary with 12 ps more uncertainty.
- Each output has one clock-to-output arc, the late one, which serves early analysis too. Hold from a view's output is optimistic by the spread between the early and late clock-to-output.
- The arcs are single values taken at one input slew. The partition's slow view is written at 100 ps and its fast and typical views at a sharp edge, so that the setup arcs hold for any edge up to the limit and the hold arcs are the longest. Every partition data input has a 100 ps ``max_transition``, which the top must meet.
- The top's views are written in ``func`` with ``BUFx4_ASAP7_75t_R`` on every data input and no driver on the clock ports. ``scan_en`` and ``test_mode`` have no arcs, and shift timing must be read from the netlist, the SPEF and the shift SDC.

Typical-only SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~

``fakeram_256x64``, ``fakeregfile_64x64`` and ``fakeregfile_128x64`` have only a typical view in the kit. The same model serves every corner, and the flows derate its cell delays by 10% (0.90 early, 1.10 late). Both partition SDC files carry these derates on the macros' library cells. The top's SDC files are written with the partitions as black boxes and carry none, so flat timing must take them from the partition's SDC and keep them beside its own OCV. Every partition port is registered next to its pin, so no arc of the views runs through a macro. The partition's internal timing rests on these models, and its figures are estimates.

Clocks and resets
-----------------

- ``core_clk`` must be 952 ps or slower and ``apb_pclk`` 10 ns or slower. The two are asynchronous and may start in either order, and any ratio of the two is allowed: ``core_clk`` may also be slower than ``apb_pclk``, because both crossings are handshakes that wait for each side (the specification, Clock-domain crossings). The testbench runs ``core_clk`` from 952 ps to 27.3 ns.
- Assert ``core_rst_n`` for at least 16 ``core_clk`` cycles, and ``apb_presetn`` for at least 4 ``apb_pclk`` cycles and at least 16 ``core_clk`` cycles, with both clocks running. Either can be asserted alone.
- Either clock may stop between resets. ``COMMIT`` and the status copies then wait for it.
- After a core reset alone the settings must be committed again, because the core's active settings return to their reset values while the register port keeps its staging registers.

Bring-up sequence
-----------------

1. Release both resets.
2. Write ``HIT_THRESHOLD``, ``CLUSTER_THRESHOLD``, ``ENERGY_RECIP``, ``FILTER``, ``MIN_COUNT`` and ``CTRL`` (with ``ENABLE`` and ``FRAME_ROWS`` - 1).
3. Write 1 to ``COMMIT`` and poll it until bit 0 reads 0.
4. Start the pixel streams. The first frame after the commit applies the new settings in every strip.

A later change of settings repeats steps 2 and 3 at any time. ``COMMIT`` bit 1 stays set until every partition's second pass has taken the set.

Test
----

- Scan: raise ``test_mode`` and ``scan_en`` and run both clocks at 10 ns. The design has 36 chains: chains 4k to 4k+3 run through partition k, chains 32 to 34 are the top's ``core_clk`` flops and chain 35 its ``apb_pclk`` flops. No chain is longer than 3,000 flops. The scan flops have only an inverted output, so a chain of odd length inverts the data.
- ``test_mode`` bypasses both reset synchronizers, so the reset pins drive the resets directly during test.

Physical
--------

- The TSV keep-out (x = 100.656 to 201.312 um, y = 0 to 62.91 um of the 503.28 x 251.64 um die) carries no cell and no metal on any layer.
- Signals use M1 to M7. M8 and M9 carry power only, from the M9 bump array of 40 um pitch per rail.
- Static IR drop inside the die is budgeted at 2.5% per rail, so the supply network outside the die must hold its own drop apart from that.

Speed grade 1.10 GHz (release 1.2)
----------------------------------

The grade runs ``core_clk`` at 909 ps and drops into the same module stack. The same die also runs at 952 ps in a 1.05 GHz module, with release 1.1's budgets, and is signed off there too. Its footprint is release 1.1's: die and core outlines, TSV keep-out, pin sides, positions and order, bump grid, partition and macro places and the power grid (``make grade-floorplan-check`` compares them with release 1.1's first closure). Its hand-off folders are ``build/handoff/grade/pfp_part`` and ``build/handoff/grade/pfp_top`` (``make grade-handoff``), with the same files as above.

What changes for integration is the clock and the budgets that follow it:

- ``core_clk`` at 909 ps at SS, so a row segment every 65.5 ns and a frame every 33.5 us (29.8 kHz).
- In ``func``, the scan ports on ``core_clk`` have 182 ps, and ``core_rst_n`` and the paths between the clocks are bounded to 909 ps. A scan port's clock is that of the registers it reaches, which gives release 1.1's assignment (chains 0 to 34 on ``core_clk``, chain 35 on ``apb_pclk``).
- The partition's data ports have 500 ps outside (55% of the period).
- The ``pix_``, ``axis_`` and ``apb_`` budgets are unchanged, since they describe the TSV field and the link PHY.

The grade's clock arrivals and power come from its own build, written by ``make grade-handoff-note``.

.. grade clock table begin

From the hand-off views of grade run 4 (make grade-release at d3154fb, runs/grade-4.rst).

============ ============ ============================= ===== ============== ============== ==============
Level        Clock        Sinks                         Count slow (ps)      typical (ps)   fast (ps)
============ ============ ============================= ===== ============== ============== ==============
``pfp_part`` ``core_clk`` registers                     2,823 221.2 to 269.3 167.0 to 203.7 136.0 to 167.4
``pfp_part`` ``core_clk`` registers behind a clock gate 1,799 221.2 to 269.3 167.0 to 202.6 136.0 to 165.7
``pfp_part`` ``core_clk`` clock gates                   43    83.2 to 189.3  64.8 to 144.6  54.3 to 119.3
``pfp_part`` ``core_clk`` SRAM clock pins               4     260.0 to 285.3 194.8 to 214.0 158.1 to 174.0
``pfp_part`` ``core_clk`` view arcs                           221.2 to 285.3 167.0 to 214.0 136.0 to 174.0
``pfp_top``  ``core_clk`` registers                     3,991 694.0 to 752.6 537.5 to 576.9 439.0 to 476.7
``pfp_top``  ``core_clk`` registers behind a clock gate 77    713.7 to 734.9 542.8 to 559.3 445.0 to 458.5
``pfp_top``  ``core_clk`` clock gates                   1     635.4 to 647.2 485.4 to 494.7 399.5 to 407.1
``pfp_top``  ``core_clk`` partition clock pins          8     445.3 to 476.2 342.3 to 375.8 282.6 to 318.1
``pfp_top``  ``core_clk`` partition registers                 666.5 to 761.5 509.3 to 589.8 418.6 to 492.1
``pfp_top``  ``core_clk`` view arcs                           666.5 to 761.5 509.3 to 589.8 418.6 to 492.1
``pfp_top``  ``apb_pclk`` registers                     320   250.8 to 278.6 202.6 to 223.6 175.9 to 192.7
``pfp_top``  ``apb_pclk`` registers behind a clock gate 154   250.8 to 278.6 202.6 to 223.6 175.9 to 192.7
``pfp_top``  ``apb_pclk`` clock gates                   7     184.2 to 191.6 153.8 to 160.1 137.0 to 142.5
``pfp_top``  ``apb_pclk`` view arcs                           250.8 to 278.6 202.6 to 223.6 175.9 to 192.7
============ ============ ============================= ===== ============== ============== ==============

.. grade clock table end

.. grade power table begin

From the sign-off of grade run 4 (make grade-release at d3154fb, runs/grade-4.rst): power at corner TT (0.70 V), mode ``func``, on the bench run ``test=workload``, and static IR drop at that power.

============ ========== =========== ========== ============
Level        Power (mW) Macros (mW) Clock (mW) Leakage (mW)
============ ========== =========== ========== ============
``pfp_part`` 36.82      30.29       2.63       0.58
``pfp_top``  308.33     294.53      6.04       0.09
============ ========== =========== ========== ============

============ ======= ============ ==================== ================ ===== ============== ======================
Level        Rail    Current (mA) Largest segment (mA) Static drop (mV) Share Worst at (um)  Supply in the analysis
============ ======= ============ ==================== ================ ===== ============== ======================
``pfp_part`` ``VDD`` 52.6         1.16                 1.84 (0.26%)     0.5%  (80.4, 73.2)   40 pin shapes on M6
``pfp_part`` ``VSS`` 52.6         0.90                 1.82 (0.26%)     0.5%  (80.4, 72.9)   41 pin shapes on M6
``pfp_top``  ``VDD`` 440.5        3.19                 9.14 (1.31%)     2.0%  (352.2, 185.8) 444 bump feed points
``pfp_top``  ``VSS`` 440.5        2.96                 9.72 (1.39%)     2.0%  (50.2, 65.0)   414 bump feed points
============ ======= ============ ==================== ================ ===== ============== ======================

============ ======= ====== ==========================================================================================
Abstract     Pin     Use    Pin shapes
============ ======= ====== ==========================================================================================
``pfp_part`` ``VDD`` power  40 on M6
``pfp_part`` ``VSS`` ground 41 on M6
``pfp_top``  ``VDD`` power  2,265 on M1, 2,265 on M2, 11,772 on M3, 237 on M5, 227 on M6, 51 on M7, 39 on M8, 62 on M9
``pfp_top``  ``VSS`` ground 2,266 on M1, 2,266 on M2, 11,865 on M3, 237 on M5, 227 on M6, 50 on M7, 39 on M8, 63 on M9
============ ======= ====== ==========================================================================================

======= ====== ===== ===================================================================================================
Rail    y (um) Bumps x of each bump's feed points, centre (um)
======= ====== ===== ===================================================================================================
``VDD`` 15.82  11    11.08, 51.08, 91.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 55.82  11    11.08, 51.08, 91.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 95.82  13    11.08, 51.08, 91.08, 131.08, 171.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 135.82 13    11.08, 51.08, 91.08, 131.08, 171.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 175.82 13    11.08, 51.08, 91.08, 131.08, 171.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VDD`` 215.82 13    11.08, 51.08, 91.08, 131.08, 171.08, 211.08, 251.08, 291.08, 331.08, 371.08, 411.08, 451.08, 491.08
``VSS`` 35.82  9     31.08, 71.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 75.82  12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 115.82 12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 155.82 12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 195.82 12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
``VSS`` 235.82 12    31.08, 71.08, 111.08, 151.08, 191.08, 231.08, 271.08, 311.08, 351.08, 391.08, 431.08, 471.08
======= ====== ===== ===================================================================================================

.. grade power table end
