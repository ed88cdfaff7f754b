Top run 7: the first-closure ECO without the full reroute
=========================================================

Top run 7 is the top rebuilt from the frozen RTL (5dd8efe) on the views of partition run 8, with the flow of ba2e2a1 up to routing (the same stages as top run 6). Its routed database was the input of the ECO trials below, each run as the ECO stages of flow/pfp_top/Makefile by hand in the working build, from the routed database (5_route.odb) onward. The trials are steps towards the ECO of 68bd276; none of them is a sign-off run.

Cause
-----

Top run 6 (clean-checkout run at d74a5a3) missed setup by 27.4 ps after its ECO. The ECO repaired on extracted wires to +2.5 ps setup and +10.0 ps hold, then removed every signal wire and routed the top again from fresh global routes. The reroute moved the clock taps: the 28 tap and partition drivers spread from 815 to 869 ps before it and from 773 to 851 ps after it, setup fell to -23.9 ps, and the clock trim that followed, with no repair after it, took setup to -27.4 ps.

Trials
------

Each line is the ECO's own report (``eco:`` lines of 5_5_eco_route.log, flow SDC with test pins free and the boundary uncertainty), worst setup and hold over the slow and fast corners on the extracted routes::

    repaired                     setup  +2.5 ps   hold +10.0 ps   (placement estimates for the changed clock nets)
    1 keep unchanged wires       router stalled at 115 violations from its 4th pass (stopped)
    2 incremental global route   setup -38.3 ps   hold -0.6 ps    (nets of earlier sessions got no guides)
    3 clock nets routed first    setup +21.6 ps   hold -5.0 ps    (before repair; drivers within 3 ps of their estimates, 10.7 ps at most)
      repaired                   setup  +5.1 ps   hold +10.0 ps   (5 ps setup margin)
      routed, first guides       setup  -9.8 ps   hold -2.5 ps    (three south taps 35 to 39 ps early)
      clock trim after route     setup -27.3 ps   hold -2.4 ps

=================================== =========================================================================
Trial                               What it showed
=================================== =========================================================================
1: kept wires, 8,393 nets routed    The detailed router cannot clear violations against kept wires whose nets
                                    have no guide; with 27 clock nets routed the same way it left 210 spacing
                                    violations on M1 and M2 after its first pass.
2: incremental global route         In a fresh session, global_route -start_incremental/-end_incremental gives no
                                    guides to nets made by an earlier session (69 on the partition's ECO), and
                                    the router then leaves them unrouted or routes them off any guide.
3: clock route, first guides        Routing the changed clock nets before repair removes the estimate error.
                                    The route after repair still moved three south taps: 11 clock drivers had
                                    moved in legalization, and 313 clock nets were routed again as neighbours
                                    of changed cells. A trim after the route costs setup, since nothing repairs
                                    after it.
=================================== =========================================================================

Fixes in 68bd276
----------------

- The whole level is routed globally; the nets that the ECO did not change get their first-route guides back before detailed routing (flow/scripts/incremental_route.tcl). The router then clears to 0 violations, in 30 to 40 minutes on a loaded machine.
- The changed clock nets are routed, and the top extracted again, before repair (ECO_STEP=clock_route).
- The clock trim runs in the repair session, ahead of repair; the last session only reports.
- Cells that drive clock nets are locked while repair legalizes, and clock nets are never routed again as neighbours of changed cells.
- Repair keeps 5 ps of setup margin (ECO_SETUP_MARGIN).

The result of these fixes is measured by the clean-checkout run that follows this record.
