Partition run 7: outline from the first routed pass
===================================================

Run 6 routed at 50.7% utilization in the outline sized from trial synthesis, against the 54% target. Its 5,307 um2 of cells and macros over 0.5375 gave the new core, 90.72 x 108.81 um (1,680 sites by 403 rows), in a die of 91.80 x 109.89 um (flow/pfp_part/floorplan.mk, 9f8c23f). The RTL is that of 9222569, whose only change since run 6 is at the top, so the partition netlist was synthesized again and came out the same size (22,691 cells). Everything else in the partition flow is as in run 6.

The smaller core cost nothing in routing. Detailed routing went from 7,235 violations after the first pass to 0 after the seventh, with the top's ECO test routing on the same machine.

======================== ===================== =====================
Figure                   Run 6                 Run 7
======================== ===================== =====================
Core                     93.42 x 112.05 um     90.72 x 108.81 um
Utilization, sign-off    50.7%                 53.6%
Setup WNS, placement     +34.2 ps              +26.9 ps
Setup WNS, tree          -22.9 ps              -27.3 ps
Setup WNS, global route  -1.3 ps               -0.9 ps
Cells, global route      25,290                25,182
Cell area, global route  3,347.8 um2           3,338.9 um2
Setup WNS, sign-off SS   +17.5 ps              +10.0 ps
Hold WNS, sign-off FF    +4.4 ps               +2.6 ps
Static drop VDD, VSS     0.23%, 0.28%          0.30%, 0.33%
Worst slew, SS           256 ps                257 ps
Wire length              103,510 um            102,503 um
Router violations        0                     0
======================== ===================== =====================

Sign-off of the routed partition (``signoff run signoff/pfp_part.toml --record``, build/signoff/pfp_part): every check passed but ``record``, which failed only because signoff/pending still named it. The run wrote the partition's first rows to runs/signoff.csv. The pending row was removed and the run was repeated without ``--record`` to compare against them.

::

    setup/func/SS  0.010042 ns, g_unit[0].g_lane.u_baseline.recip[9] to product_high[29]
    hold/func/FF   0.00262 ns, u_rowbuf.retry_address[5] to u_rowbuf.u_rowbuf0.u_macro/addr_in[5]
    ir drop/VSS    0.32929 % (at most 0.5), 2.31 mV at clkbuf_macro_u_window_u_window_u_macro

The worst hold path is an SRAM address at the fast corner, 2.6 ps over its limit although the flow repairs to 10 ps. The extracted wires cost the margin. Flat timing at the top has lost 4 to 6 ps on such paths, so this one may miss there.

The repeat (``signoff run signoff/pfp_part.toml``, build/signoff/pfp_part_pass, with the row removed and runs/signoff.csv committed) read ``SIGNOFF PASS pfp_part: 28 passed``, with frozen, antenna, rebuilt, levels, goals and faults not applicable to this block.
