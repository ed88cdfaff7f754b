Fix run 3: the functional ECO on top ECO 4, through sign-off
==============================================================

We ran ``make eco-fix-changes`` at 6a94cfc on top ECO 4, the top late kit ECO of clean-checkout rebuild 6 at 4e9ae41, with that rebuild's first-closure netlist, views and kit update (NUM_CORES 8). Top ECO 4 gave the same figures as the released top ECO 3 in every sign-off item, so this is the fix as release 1.1 builds it, but from a rebuild and not from one release run.

The first attempt at 904e1a8 took the stages of fix run 2 (through route) and ran flavour, mend and final. The chains stage then stopped: "chain 16 ends without reaching scan_out[16] after 0 flops". Repair had put a ninth buffer (wire9391) on scan_in[16] on its way into u_part4, and the walk from a scan port gave up after eight. It now follows up to 64 (6a94cfc). The stage script is an input of the cone stage, so make ran every stage again from the cone. Each stage gave the log lines of fix run 2 again, the route included.

Stages
------

::

    eco: 141 cells added, 175 removed, 0 flops stitched, 176 wires removed      (cone)
    eco: repaired, slow setup 8.2 ps, hold 21.6 ps
    eco: repaired, fast setup 221.6 ps, hold 10.0 ps
    [INFO DRT-0199]   Number of violations = 0.                                  (route, 34.5 min, peak 18.7 GB)
    eco: 5 cells changed flavour after the route
    eco: trimmed, slow setup 7.5 ps, hold 17.7 ps
    eco: trimmed, fast setup 224.9 ps, hold 9.3 ps
    eco: no pin over its slew limit, nothing to mend
    frozen: 5123 items compared, 0 differ                                        (final, against top ECO 4)
    scan: chain 35 on apb_pclk, 314 flops                                        (chains: 32 to 35 are the top's own)

The change report (build/eco_fix/6_final_changes.rpt) gives 218 cells added, 175 removed, 4 resized, 0 moved and 9,509 nets with new wiring. Sign-off counts 9,074 nets rerouted, since it compares the wires themselves.

Sign-off
--------

``signoff run signoff/pfp_top_fix.toml -j 8`` read 31 checks passed and failed only ``record``, because runs/signoff.csv had no row for the configuration yet. A second run with ``--record`` wrote that row. The fault, which plants the RTL of release 1.0, turned the bench check into a failure, as it must.

======================================== ================== ==================
Figure                                   Top ECO 4          Fix build
======================================== ================== ==================
Placed cells                             19,660             19,703
Cell area                                2,995.1 um2        3,008.0 um2
Setup, func, SS / TT / FF                +8.2 / +152.8 /    +7.5 / +159.6 /
                                         +210.6 ps          +228.2 ps
Hold, func, SS / TT / FF                 +20.0 / +18.2 /    +17.4 / +18.4 /
                                         +9.2 ps            +9.6 ps
Setup, shift, SS / FF                    +685.5 / +806.8 ps +687.1 / +809.7 ps
Hold, shift, SS / FF                     +20.0 / +9.2 ps    +17.4 / +9.6 ps
Worst slew (limit 320 ps)                317.8 ps at SS     317.7 ps at SS
Port skew of core_clk                    16.4 ps            18.2 ps
Clock pin slew                           37.2 ps            37.2 ps
Power at TT, workload                    297.81 mW          297.86 mW
Static IR drop                           1.35%              1.35%
DRC, router violations                   0, 0               0, 0
Mutants caught, all / control            100% / 95%         100% / 95%
======================================== ================== ==================

The frozen check against top ECO 4 passed on ports, pins, pin order, outline, placement and clock tree, and on M8 and M9 with their vias. Its only exceptions are the 175 gates that the fix leaves without a load. Equivalence proved 3,702 of 3,702 registers and 166 of 166 outputs against the synthesized patched RTL. Every bench run, the crossings run included, passed on the patched RTL, on the synthesized netlist and on the final netlist, from three random starts and from all ones.

Own checks
----------

All were run in the working checkout, with its build folder linked to the rebuild's results.

================================ ==========================================================================
Check                            Result
================================ ==========================================================================
``make fix-bench-old``           PASS, 320 failure lines of the three expected kinds on the RTL of 1.0
``make fourstate-fix``           PASS, 3,200 samples, 0 unknown
``make eco-banned-check-fix``    PASS, 0 banned instances at any level
``make eco-floorplan-check-fix`` PASS against the first closure and against top ECO 4
``make scan-sim-top-fix``        PASS, 36 chains, 26,282 flops
``make vt-mix-fix``              PASS, top 21.0% SLVT, die 18.9% (limit 28%)
``make top-targets-routed-fix``  PASS, all floorplan rules met
``make flat-timing-fix``         PASS; func SS setup +7.5 ps, hold +7.7 ps at FF; shift met
``make scan-enable-timing-fix``  PASS, every SE pin reached, settle slack +2,627.5 ps at least, slew 214.5 ps at most
``make handoff-fix``             PASS, both folders complete, Liberty and SPEF parse
``make layout-image``            the picture in the README
================================ ==========================================================================

Flat timing and scan-enable timing ran as ``make flat-timing`` and ``make scan-enable-timing`` with the settings of their -fix targets, but pointed at a copy of the first sign-off run's folder, since the ``--record`` run was emptying build/signoff/pfp_top_fix at the time. Mutant 98 survives here as in every top build. The design review lists it with the partition's three under Surviving mutants.

Not run
-------

``make release``                 itself, which builds every stage from an empty build folder at one commit and runs the ``--release`` bars, has not run with the fix's steps. ``release-top-fix`` and ``handoff-note`` were not run here.
