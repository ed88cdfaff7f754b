Partition runs 3 and 4: Booth multipliers
=========================================

After the first tree (run 2) the failing paths were the multiplies of the baseline units and the quantizer, and the settings registers that feed them. Pipelining them in the RTL did not help: four-way partial products synthesized as slowly as the two-way split, and unrelated stages moved by up to 80 ps between runs. The cause was the mapping of the multipliers, so run 3 changed synthesis only, adding ``-booth`` to the Yosys arguments (radix-4 Booth encoding ahead of the flow's Kogge-Stone adders).

Run 3 left one group failing after the tree, the energy reciprocal settings register feeding both quantizer multipliers:

::

    -47.8  20  u_settings.energy_recip[13]/QN  u_quantizer.product_high[0][55]/D
    -47.5  20  u_settings.energy_recip[13]/QN  u_quantizer.product_high[0][54]/D

Run 4 added a copy of the reciprocal beside the multipliers, loaded one clock after the settings register, which is in turn loaded one clock earlier than before, so the applied frame still switches on its first pair.

========================= ============ ============ ============
Figure                    Run 2        Run 3        Run 4
========================= ============ ============ ============
Placement setup WNS       +19.4 ps     +45.2 ps     +33.1 ps
Tree setup WNS            -39.2 ps     -47.8 ps     -17.6 ps
Tree setup TNS            -1,187 ps    -391 ps      -176 ps
Tree failing endpoints    64           19           18
Cells after the tree      26,121       25,069       (not kept)
========================= ============ ============ ============

The main partition run (run 5) took the run 4 netlist to global route with +0.8 ps setup, +1.6 ps hold and no overflow. The tree figures use a trial global route for parasitics.
