Top sign-off, first partial run
===============================

The routed top of run top-2 (flow 15fba53, RTL 44f156d) was given to ``signoff`` with the layout and timing checks only (placement, macros, grid, routing, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, structure and crossings). Function, power, IR, DRC and LVS were not run. Verdict: FAIL.

======================= ===================================================================
Check                   Result
======================= ===================================================================
slack                   setup -31.7 ps at SS (69 endpoints, slice FIFO read index to the
                        skid buffer), hold -55.7 ps at FF (230 endpoints, bank to partition
                        ``pix_data``)
clocks                  port registers 108 ps from the mean at SS (limit 47.6 ps), 198 of
                        419 over
electrical              slew up to 444 ps on 88 pins at SS, in the banks and on a clock
                        delay buffer
routing                 one M4 spacing marker against the keep-out obstruction
macros                  the partition LEF differs in its VDD and VSS pins from the one the
                        top was routed with, because partition run 6 rewrote the views
constrained, crossings  8 endpoints from ``sts_held[2]``, which the partition ties low with
                        two baseline units, so its view has no arc for it
structure, sdc, others  pass
======================= ===================================================================

The hold misses and the port skew come from the same cause as the -118.8 ps at global route: taps of the south strip and the plain channels arrive apart on routed wires. The tap fixes of c16b1f9 and ac133d4 were not yet run through routing. The ``sts_held[2]`` endpoints need a change at the top or in the partition port, since a tied output has no timing arc.
