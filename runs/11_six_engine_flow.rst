Six-engine slice through the CI flow
====================================

Once the collector built queues only for engines that exist (commit a9393be), the six-engine slice went
through the whole front of the flow in ``build/flow`` with every check in place, from the RTL of the working
tree after that commit. Synthesis gave 62,614 cells. The core came to 205.0 um by 307.5 um, with channels of
27.8 um and an intake of 23.2 um.

.. code-block:: text

   check: every endpoint is constrained and every register clocked
   check: 20 macros fixed, on the grid, inside the core and apart
   worst slack max 69.6
   SIGNOFF PARTIAL rsv_slice (not signed off): 5 passed
   equiv: PASS
   check_floorplan: 17432 flops on 16 chains, core chains 1141 to 1142 long

==============================  ===========
figure                          this run
==============================  ===========
cells, synthesis                62,614
cells, placed (taps aside)      78,470
cell area placed, um2           13,084
utilization                     55%
WNS at placement, ps            +69.6
TNS, ps                         0.0
hold WNS, ps (ideal clocks)     -7.0
SLVT share of cells             2.2%
==============================  ===========

The early sign-off passed lock, placement (taps), exceptions, constrained and sdc in both modes, and the
equivalence check proved the stitched global placement equal to the RTL with scan held off. The worst paths
lie in the intake's descriptor search (``g_descriptor[*].base_q`` to ``near_base_q``) with 70 ps to spare.
Another engineer's run rebuilt the same stages in ``build/flow`` while this one was checked, so the figures
are of the stages dated 04:09. The bench, the clock tree and routing were not run here.
