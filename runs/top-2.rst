Top run 2: the routed partition's views
=======================================

The top was run from synthesis through placement against the partition's hand-off views in ``build/views`` (abstract, and Liberty at the slow, fast and typical corners, each written in a session of its own). The stage stamps saw the new views and started again from synthesis. The flow is the one of commit a98730f; placement is untouched by the clock tree changes in that commit.

After placement (ideal clocks, placement estimate), from ``reports/.../3_place_timing.rpt``::

    cells       16801, 2547.5 um2 (no taps, fill or partitions)
    slow  setup WNS    -52.5 ps  TNS    -625.0 ps  failing 27
    fast  hold  WNS    -19.1 ps  TNS   -2925.9 ps  failing 280

=================== ====================== ======================
Figure              Stand-in view (top-1)  Partition views
=================== ====================== ======================
Setup WNS (slow)    -39.5 ps               -52.5 ps
Setup TNS (slow)    -236 ps                -625.0 ps (27)
Hold WNS (fast)     -71.1 ps               -19.1 ps (280)
Cells (no taps)     16,741                 16,801
Cell area           2,539 um2              2,547.5 um2
=================== ====================== ======================

Setup misses the placement target of -48 ps by 4.5 ps. All 27 endpoints are in the merge: the worst path starts at a count FIFO's head key (``gen_fifo[3].u_fifo/head_key[2]``, in the middle channel east of the hub), whose SDFHx1 drives 18 fF of route at 236 ps of slew (149 ps clock to output), and ends at ``u_merge/pair_stale[1]`` after 13 levels of the merge's slice selection. Scan flops are barred from sizing until the clock tree stage, where repair may size them. The 280 hold misses are the partitions' count outputs into the FIFOs and the pixel pins into the banks, with ideal clocks.

Not judged here: clock tree, routing and sign-off with these views, which follow in the same run.
