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

The Liberty views give each clock pin a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc, meant as the earliest and latest arrival at the level's registers, with no source latency; the top's ``core_clk`` arcs stop at the partitions' clock pins instead (below). The rising-edge figures below are read from the first-closure views that ``make handoff-first`` wrote from clean-checkout run 4 (partition run 12, top run 10); the views of clean-checkout run 5 (partition run 13, top run 11) have the same figures (the Liberty files compared line by line, their date lines left out). The post-ECO views carry their own.

============ ============ ============== ============== ==============
Level        Clock        slow (ps)      typical (ps)   fast (ps)
============ ============ ============== ============== ==============
``pfp_part`` ``core_clk`` 219 to 283     165 to 213     134 to 174
``pfp_top``  ``core_clk`` 458 to 499     349 to 395     285 to 335
``pfp_top``  ``apb_pclk`` 241 to 271     196 to 218     170 to 189
============ ============ ============== ============== ==============

The top's ``core_clk`` figures are not the arrival at its registers. Sign-off gives a clock latency of 732 ps at the slow corner for top run 10 (the mean at its port registers), and the ECO's report puts them at a mean of 775.9 ps. The hand-off session now prints the rising arrival at every register clock pin before it writes the model (flow/handoff/timing_model.tcl). Run on top run 10's database with the hand-off's slow-corner setup, it read 752.2 to 785.4 ps at the top's 3,382 own register clock pins and 490.6 to 523.6 ps at the eight partitions' clock pins, with the 5% late derate of the constraints. The view's latest figure is the latest partition clock pin without that derate (523.6 / 1.05 = 498.6 ps), and its latest ``apb_pclk`` figure is the latest APB register read the same way (284.3 / 1.05 = 270.8 ps); the earliest figures were not compared, since the session printed only late arrivals. So the top's ``core_clk`` arcs stop at the partitions' clock pins; the arrival at the partitions' registers adds their own view's arcs, and the top's own registers are not in them. Why write_timing_model leaves the top's registers out was not traced. Integration should take the top's register latency from the figures above, not from the view.

Power
~~~~~

The supply pins are ``VDD`` and ``VSS``. The partition's are straps on M6. The top is fed from its M9 bump array, although its abstract lists the whole grid from the M1 rails up as pin shapes. The Liberty views and the netlists carry no supply pins, so supply connection comes from the LEF and the GDS. The static IR drop inside the die is shared out between the levels: a partition may add 0.5% of the supply and the top 2.0%.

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

- ``core_clk`` must be 952 ps or slower and ``apb_pclk`` 10 ns or slower. The two are asynchronous and may start in either order.
- Assert ``core_rst_n`` for at least 16 ``core_clk`` cycles and ``apb_presetn`` for at least 4 ``apb_pclk`` cycles, with both clocks running. Either can be asserted alone.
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
