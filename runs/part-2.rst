Partition run 2: clock tree
===========================

The partition (RTL at c7b620a, two baseline units) was taken through the clock tree with post-tree repair. Placement met setup with 19.4 ps to spare, but after the tree the slow corner lost 58 ps and the fast corner showed hold misses.

=================== ================= ==================
Figure              After placement   After clock tree
=================== ================= ==================
Setup WNS           +19.4 ps          -39.2 ps
Setup TNS           0                 -1,187 ps (64)
Hold WNS            -11.9 ps (ideal)  -24.1 ps (fast)
Cells               22,653            26,121
Utilization         47.8%             51.5%
=================== ================= ==================

Causes, from build/flow_part/reports/4_cts_setup_paths.rpt:

- Settings registers feed arithmetic in the same clock: ``u_settings.energy_recip`` into the first quantizer multiply stage (-39.2 ps, depth 24) and ``u_settings.filter_shift`` through the variable shift and add of the baseline update (-37.7 ps, 40 endpoints).
- ``u_input.accumulate_beat`` into the segment sum (-31.4 ps) and ``u_control.bank_above`` into the cluster column sums (-22.7 ps).
- The tree builder put the four SRAM clock pins on a macro tree and balanced it with five BUFx24 delay buffers at the root, and hold repair then added 2,985 buffers.

Fixes that followed: the settings are registered or pre-decoded before their arithmetic, and the other two paths are split, in the RTL. The SRAM clock pins are detached before the tree and hung on the register tree after it.
