Speed grade run 2: the top with the settings bus stages
========================================================

Run 2 built the grade's top again from synthesis at 8a03d64, on run 1's partition and views, which its stamps kept. It adds the settings bus stages of grade/rtl.patch, the flavour swaps that reach cells of generate blocks (design review H9) and a 20 ps setup margin for the ECO's repair. The scan port feeds (d5131c9) and the frame event stages (0342df1) came later and are not in it.

The netlist holds the eight settings stages as eight modules of 20 flops each (design review G1). Detailed routing ended with 0 violations after 24 min 44 s. The ECO stages read, on extracted wires:

============================ ============= ============ ============== ================
Session                      Setup (ps)    Hold (ps)    Slew misses    Port skew (ps)
============================ ============= ============ ============== ================
After the route              -90.8         -34.9        17             21.1
Clock trim                   -55.5         -27.2        17             
Repair (on estimates)        -51.2         +10.0        0              13.5
Routed again                 -79.0         0.0          1              18.2
Mend (on estimates)          -52.1                      0              18.2
Mend routed, final           -52.3         -3.8         0              18.8
============================ ============= ============ ============== ================

The repair changed 1,428 instances and routed 4,727 nets again. It could not reach its margin, because the failing endpoints are the scan inputs of ``u_part4``, whose nets run 570 um through placement buffers.

On the routed database before the mend, with the ECO's extraction, only three endpoints fail, all scan inputs of ``u_part4``. Every other class meets with at least 19.5 ps:

========================================================================== ============
Path                                                                       Slack (ps)
========================================================================== ============
``scan_in[19]`` to ``u_part4/scan_in[3]``                                  -89.0
``scan_in[17]`` to ``u_part4/scan_in[1]``                                  -62.1
``scan_in[18]`` to ``u_part4/scan_in[2]``                                  -42.0
``gen_bank[2].u_bank/since_start[3]`` to ``u_frame_ctrl/row_forward[7]``   +19.5
``scan_in[16]`` to ``u_part4/scan_in[0]``                                  +27.3
``axis_tready`` into the output skid buffer                                +29.2
========================================================================== ============

Against run 1, the settings bus (-21.7 ps), the frame controller's ``part_row`` to ``u_part3`` (-12.7 ps) and the banks' row starts into the frame controller (-21.3 ps) now meet. The scan feeds of d5131c9 are the fix for what is left. At the trial's global route they took the repair's worst endpoint from -184.5 to -19.9 ps (runs/grade-trial.rst), but no routed top has them yet.

The final stage's report (reports/6_final_timing.rpt) had not been written when this record was, and the final classes were not read. Not run on the top of run 2: sign-off and the own checks.
