Partition late kit ECO 1
========================

``make kit-update eco-part NUM_CORES=8`` ran on partition run 8 (the same layout as partition run 9 of the clean-checkout run) at b5c21ad, and ``signoff run signoff/pfp_part_eco.toml`` judged the result under the updated kit (build/signoff/pfp_part_eco).

The kit update bans 34 cells in each flavour. The first closure held only one of them::

    eco: before,     1 AOI221x1_ASAP7_75t_L
    eco: before,    14 AOI221x1_ASAP7_75t_SL
    eco: before,     7 AOI221x1_ASAP7_75t_R
    eco: 0 instances resized, 22 rebuilt as two cells
    eco: swapped, 0 banned instances

No allowed drive of AOI221 is left, so each instance was rebuilt as an AND2x2 feeding an AOI211x1 that keeps the instance's name, with the AND pair of less slack going straight into the AOI211. The stage checks every input pattern of each rebuilt pair against the Liberty function of the old cell. The new cells were placed with every other cell locked, the partition was extracted with the raised capacitance, and repair added 47 buffers (4 for slew, 43 for hold). The ECO then routed every signal net again, since the incremental route stopped twice on a pin without access point (DRT-1231).

=============================== =================== =================== ===================
Figure                          First closure       Raised capacitance, After ECO,
                                (stock kit)         before the ECO      updated kit
=============================== =================== =================== ===================
Banned instances                22                  22                  0
Setup WNS, SS                   +10.0 ps            +4.2 ps             +9.0 ps
Hold WNS, SS / TT / FF          +20.3 / +12.3 /     +4.0 (worst)        +29.1 / +16.1 /
                                +2.6 ps                                 +7.7 ps
Wire capacitance, SS            16.84 pF                                18.41 pF
Placed cells                    25,182                                  25,251
IR drop, VSS                    0.33%                                   0.33%
Router violations, DRC          0, 0                                    0, 0
=============================== =================== =================== ===================

The middle column is the first closure timed with the raised extraction, before any change, by the project's report script; it shows what the raised capacitance cost (5.8 ps of setup). Sign-off counts 69 cells added, 22 resized, 0 moved and 0 removed. ``make eco-floorplan-check ECO_LEVELS=part`` passed every item (die, core, rows, 128 pins and their order, the four macros, blockages and the grid's 36,464 vias), and sign-off's frozen check passed ports, pins, pin order, outline and the clock tree.

Sign-off read 29 checks passed and failed record only, because runs/signoff.csv had no row for this configuration yet. The repeat with ``--record`` wrote the rows and read::

    SIGNOFF PASS pfp_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not done in this record: the top's ECO on the first closure of this checkout, the banned count across both levels (``make eco-banned-check`` needs the top's post-ECO database), and the hand-off views of the post-ECO build.
