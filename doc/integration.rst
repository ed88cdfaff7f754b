Integration notes
=================

These notes are for the team that places ``pfp_top`` on the back-end die. Ports and registers are in the interface note, and function and timing in the specification.

Hand-off views
--------------

``make`` builds the views of each level from the routed database: GDS, LEF abstract, a Liberty view for each corner (slow, typical, fast), the final netlist, SPEF for each corner and the SDC of each mode. Each Liberty view is written in an OpenROAD session with only its own corner loaded, from an SDC without ``set_driving_cell``, so the fast view carries the fast clock-to-output and no driver delay.

The SRAM views of the kit are typical only. Timing through them carries a 10% derate, and every figure that rests on them is an estimate.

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
