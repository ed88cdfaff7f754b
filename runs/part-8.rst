Partition run 8: grid vias and view limits
==========================================

Run 8 repeats run 7 with two changes that the top needed. Its netlist, placement, tree and routing came out the same as run 7's (25,182 cells, setup +10.0 ps at SS, hold +2.6 ps at FF), since neither change touches timing inside the partition.

Grid vias
---------

The whole sign-off of top run 4 found 2,871 markers of the deck's rule M4.W.3 (an M4 shape may not be an even multiple of the minimum width tall). All of them sat on one via, ``via4_5_216_96_2_1_250_58``, inside the partitions. The partition's macro grids join the M5 straps to the macros' M4 supply bars, which are 96 nm tall in the kit's LEF, and pdngen pads every via to the whole bar. The macros' GDS holds no bars, so the pad stands alone in the merged layout at four times the minimum width. The partition's own sign-off had not seen it, because its deck runs on 36 of 110 windows.

flow/pfp_part/pdn_vias.tcl, a POST_PDN_TCL hook, takes the vertical M4 enclosure off every M4-M5 via whose pad would be an even multiple of the minimum width. The pad is then the two cut rows, 82 nm tall::

    pdn_vias: via4_5_216_96_2_1_250_58 M4 pad 96 -> 82 nm

Views
-----

Fully annotated flat timing of top run 4 found the partition views optimistic at their pins. The views give every arc at one input slew, which was a sharp edge since the driving cell had been dropped, and carry no slew limit on the inputs, so the top's sign-off never saw 138 partition inputs over 320 ps (up to 984 ps at ``u_part0/pix_frame[3]``). Each input now has a ``max_transition`` of 100 ps (flow/scripts/view_pin_limits.py, in the views stage), and the slow view is written at that input slew, so its setup arcs cover any edge the top may deliver. The fast and typical views stay at a sharp edge, which gives the longest hold arcs. With 40 ps at the input, the fast hold arc of ``pix_frame[3]`` fell from 105.0 to 95.1 ps, which is why a sharp edge is the safe side for hold.

Sign-off
--------

``signoff run signoff/pfp_part.toml`` (build/signoff/pfp_part) read::

    SIGNOFF PASS pfp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================ =============== ===============
Figure                       Run 7           Run 8
============================ =============== ===============
Setup WNS, sign-off SS       +10.0 ps        +10.0 ps
Hold WNS, sign-off FF        +2.6 ps         +2.6 ps
Cells                        25,182          25,182
Die area goal                not set         10,088 um2, met
M4.W.3 markers in the top    2,871 (top run 4)  to be seen in top run 5
Checks passed                28              29
============================ =============== ===============

The drc check of this run covered 36 of the 110 windows again, so it cannot show on its own that the via markers are gone. The top's sign-off covers the partitions in many more windows.
