Engine count from the first synthesis
=====================================

The plan sets ``NUM_ENGINES`` from the first synthesis, between 6 and 8, as the count that comes nearest to
the 48,000 cells planned. The slice was synthesized at each count with the same script (slow corner, LVT and
SLVT, registers kept, scan-less flops barred).

.. code-block:: text

   Note: [FLOW-040] 76003 cells, 20924 of them registers, area 36594.4 ...     (8 engines, build/flow)
   Note: [FLOW-040] 70190 cells, 19255 of them registers, area 33987.4 ...     (7 engines, build/ne7)
   Note: [FLOW-040] 64917 cells, 17586 of them registers, area 31323.5 ...     (6 engines, build/ne6)

=========  ==========  ==========  =================
engines    cells       registers   area with macros
=========  ==========  ==========  =================
8          76,003      20,924      36,594 um2
7          70,190      19,255      33,987 um2
6          64,917      17,586      31,324 um2
=========  ==========  ==========  =================

Every count is over the plan, so the slice is built with six engines and 20 macros. Cell counts include the
macros. The 7 and 8 engine figures were made by the same synthesis script in build folders of their own; the
6-engine figure is from the same netlist as run 10.
