Speed grade run 1: both levels at 909 ps
=========================================

Run 1 is the grade's first closure of both levels, from ``make grade-part`` and ``make grade-top`` with grade/flow.patch as at 9e9c343 (periods, the updated kit, the count FIFOs in the hub, a fanout limit of 32, scan ports clocked by query). The partition closed and signed off. The top missed setup by 23.2 ps on six endpoints, which led to run 2.

Partition
---------

The partition went from the trial's global route (runs/grade-trial.rst) through detailed routing (0 violations after 27 min 55 s, 15.2 GB at 8 threads), fill, the final report and its views, one corner a session. Final report (reports/6_final_timing.rpt, extracted, one SPEF a corner)::

    cells            25714 (no taps, fill or macros)
    utilization      53.8 % (cells and macros over the core)
    setup WNS        10.7 ps
    hold WNS         5.7 ps
    clock pin slew   49.9 ps at most, over both corners
    failing endpoints 0

``signoff run signoff/pfp_part_1100.toml --record`` (build/signoff/pfp_part_1100)::

    SIGNOFF PASS pfp_part_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv: setup +10.7 ps and hold +5.7 ps, 22,729 synthesized cells, 3,386.5 um2 of cells, 36.8 mW. Coverage was 99.2% of lines and 98.7% of branches, and mutants 86.7% of all and 95.0% of control, with survivors 13, 15 and 28 as in release 1.1. ``make grade-part-targets-routed`` passed at 54.1% utilization against the grade's 60%, and ``make grade-scan-sim-part`` shifted 2,824 flops through 4 chains.

Top
---

The top was built from synthesis on the grade's partition views. At global route, repair left two endpoints failing, both scan inputs of ``u_part4`` (-82.6 ps on ``scan_in[18]``). Detailed routing ended with 0 violations after 24 min 11 s (18.0 GB). The ECO stages of the top's flow then read, on extracted wires:

============================ ============= ============ ============== ================
Session                      Setup (ps)    Hold (ps)    Slew misses    Port skew (ps)
============================ ============= ============ ============== ================
After the route              -13.7         -19.5        34             45.7
Clock trim                   -22.3         +2.7         34             19.8
Repair (on estimates)        +6.6          +10.0        0              19.8
Routed again                 -65.8         0.0          3              19.8
Mend and final route         -22.9         -0.6         0              19.8
============================ ============= ============ ============== ================

The repair changed 1,476 instances and routed 5,066 nets again. Port skew at the slow corner fell from 45.7 ps, just over the grade's 45.5 ps, to 19.8 ps once the clock trim had run.

The mend stage stopped on its first pass with ``invalid command name "NULL"``. One of its three slew pins was ``gen_bank[4].u_bank/wire8011/A``, and the stage looked up the net in the database by the timer's name, which has no escapes (design review H8). The grade's copy of flow/pfp_top/eco_mend.tcl takes the net with ``sta::sta_to_db_net``, and the stage alone ran again, since its stamp held the script. It put a buffer half way along each of the three nets (144, 184 and 213 um routed) and routed them.

Final report (reports/6_final_timing.rpt)::

    cells       19319, 2950.6 um2 (no taps, fill or partitions)
    slow  setup WNS    -23.2 ps  TNS    -105.1 ps  failing 6
    slow  hold  WNS     12.5 ps
    fast  setup WNS    211.7 ps
    fast  hold  WNS     -0.6 ps  TNS      -0.6 ps  failing 1
    clock pins  slew at most 37.0 ps

Worst setup paths on the final database with the final report's SPEF, by class:

========================================================================== ============
Path                                                                       Slack (ps)
========================================================================== ============
``scan_in[17]`` to ``u_part4/scan_in[1]`` (func budget, 182 ps)            -23.2
Settings broadcast ``u_settings_xfer/cfg_data[1]`` to ``u_part7``           -21.7
``gen_bank[7].u_bank/since_start[3]`` to ``u_frame_ctrl/row_forward[3]``   -21.3
``scan_in[19]`` to ``u_part4/scan_in[3]``                                  -14.8
``u_frame_ctrl/part_row[2]`` to ``u_part3/pix_row[2]``                     -12.7
``u_frame_ctrl/part_row[0]`` to ``u_part3/pix_row[0]``                     -11.3
``u_settings_xfer/cfg_valid`` to ``u_part7/cfg_valid``                     +0.4
========================================================================== ============

The count FIFOs and the merge, the worst class at 952 ps, met with margin.

Fixes that followed (run 2)
---------------------------

- The settings bus crosses the die in one clock from the hub to the far partitions. It changes value every clock of a commit's write steps, so it cannot take a multicycle path as it is. grade/rtl.patch puts one register stage (``pfp_cfg_stage``) in front of each partition. A write then lands one clock later, and the apply flag still follows the last write into the partition by at least two clocks. The locked bench passed on the patched RTL (16 of 16 items, 72 clocks a row), and the loop probe still reads 9 clocks.
- The flavour swaps skipped cells of generate blocks, such as the bank flop that starts the ``row_forward`` path, because they looked cells up the same way (design review H9). The grade's copy of flow/scripts/flavour_swap.tcl uses ``sta::sta_to_db_inst``.
- The repair on estimates met +6.6 ps and the routed top read -65.8 ps, so the grade's ECO repairs to a 20 ps setup margin (flow/pfp_top/eco.mk, in place of 5 ps).

The scan-input paths into ``u_part4`` and the frame controller's ``part_row`` to ``u_part3`` got no fix of their own in run 2.

Not run on the top of run 1: sign-off, and the own checks.
