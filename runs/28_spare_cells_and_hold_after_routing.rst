Spare cells and hold after detailed routing in the eight-engine databases
=========================================================================

Release 1.3 gives both eight-engine databases spare cells, so that the first metal stepping can be made on
them, and a stage that times hold after detailed routing. Both databases were laid out again from synthesis
with ``make DESIGN=rsv_slice8`` and ``make DESIGN=rsv_slice8_g1094``; the netlist of synthesis is the released
one byte for byte. The layouts of release 1.2 are the last without spares (SHA-256 of ``6_final.def``):

.. code-block:: text

   743fcee2f4b1ce4f030c33e5115f6612778f0c2498cf0e12e0ad6106e283e654  937.5 MHz database, release 1.2
   85c72e10cfff0b79ac76cb599947694af9aeff846141c2646389c9d22e8c7bc9  speed grade, release 1.2

The base and its ECO database rebuilt byte for byte with both stages left off in the six-engine flow (DEF and
netlist checksums against release 1.2).

Spare clusters
--------------

The first build placed clusters of 17 cells (two NAND2 and two NOR2) wherever a logic cell lay farther than
25 um from the grid's clusters: 63 clusters. ``scripts/spare_check.py`` failed the routed database, because
three buffers that placement repair added after the clusters were placed lay 25.07 to 25.36 um from the
nearest cluster. Covering to 24 um left two of them out. Counting the signal pins as logic, so that the port
and slew buffers beside them would be covered, gave 102 clusters, since the pins on the east edge lie beside
macros with no free row within reach, and was dropped. The clusters now cover to 23 um, 2 um inside the
checked reach, and hold 15 cells (one NAND2 and one NOR2), which keeps them under 1% of the placed cells.

.. code-block:: text

   spares: 59 grid points over 100427 logic cells, 23.0 um radius
   spares: 70 clusters of 15 cells, 1050 in all, fixed, every logic cell within 23 um of one
   spare_check: nearest cluster: worst 22.95 um (_113089_ at (143.6, 234.5)), 99th percentile 21.36 um, median 12.48 um
   spare_check: PASS

The grade's own global placement gave 61 grid points and 75 clusters (1,125 cells, 0.99% of 113,894 placed
cells), with its worst logic cell 23.99 um from a cluster. In both databases every cluster holds the planned
cell in the planned count and every spare is free on the final DEF, so no repair sized or removed a spare
flop. The 140 and 150 spare flops are on the chains (1,396 or 1,397 flops a core chain) and on ``clk_core``
leaves, and the scan shift simulation passed through every chain.

Hold and slew after detailed routing
------------------------------------

The new stage times hold at SS and FF, in the functional mode and then the shift mode, on the extracted
detailed routes, and repairs to the 8 ps margin of the repair on the global routes. The detailed routes took
9 functional endpoints of the 937.5 MHz database below the margin at FF (the worst at +6.5 ps) and one of the
grade's (+7.96 ps); 43 and 29 delay cells brought them back to +9.1 and +8.8 ps. No shift-mode endpoint was
below the margin in either database.

The first sign-off of the new 937.5 MHz layout failed its electrical check on 15 pins at SS (worst 163.6 ps
against 100 ps). The delay cell of a scan input drove a chain's first flop, which the spare flops had moved
farther away, and no repair runs after those delay cells are added. The stage now repairs slew as well, with
the scan enable free. With a 5% margin the flow's 14 pins went to none, but sign-off still failed one pin at
102.1 ps that the flow read at 70.7 ps. Sign-off times the slow corner at maximum RC, which scales the
resistance and the capacitance of a wire-dominated net together (1.44 times here), so the stage holds slew to
70% of the limit: 296 pins, 118 buffers. That net runs 86 um on M5 along the seam between two abutted replay
banks, where no buffer fits, so nets that repair cannot bring under 70 ps now take wires of twice the width
and spacing and are routed again. ``net43703`` went from 70.7 to 38.8 ps in the flow.

.. code-block:: text

   hold: 9 endpoints of the func mode below the 8 ps margin and 296 pins over 30% under the slew limit after detailed routing
   hold: 1 nets widened for slew: net43703
   hold: after repair, func mode, FF corner, worst hold slack 9.11 ps
   hold: 0 endpoints of the func mode below the 8 ps margin and 4 pins over 30% under the slew limit after repair

Results
-------

The whole sign-off of each database (``signoff run --record -j 8``, development runs) gave SIGNOFF PASS, and
the project's checks passed on both.

.. code-block:: text

   SIGNOFF PASS rsv_slice8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsv_slice8_g1094: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ==================  ==================  ==================  ==================
figure                             937.5 MHz, 1.2      937.5 MHz, 1.3      grade, 1.2          grade, 1.3
=================================  ==================  ==================  ==================  ==================
setup slack, SS                    +110.3 ps           +103.0 ps           +26.2 ps            +48.6 ps
hold slack, FF                     +4.2 ps             +5.9 ps             +1.0 ps             +7.7 ps
worst slew, SS                     96.2 ps             88.5 ps             90.8 ps             77.7 ps
clk_core mean / latest, SS         324.1 / 341.5 ps    328.2 / 348.4 ps    323.6 / 345.0 ps    327.1 / 342.5 ps
clk_core mean, TT / FF             241.6 / 195.2 ps    245.4 / 198.4 ps    240.1 / 193.5 ps    243.7 / 197.2 ps
register skew, SS                  44.7 ps             34.9 ps             44.3 ps             40.5 ps
SLVT share of cells                1.96%               1.62%               5.53%               9.01%
hold cells, share of cell area     2.26%               2.37%               2.61%               2.34%
placed cells                       109,855             110,956             112,772             113,894
spare cells                        none                1,050               none                1,125
power on the workload, TT          163.7 mW            163.5 mW            189.8 mW            190.9 mW
static drop, VDD / VSS             1.46% / 1.51%       1.40% / 1.30%       1.66%               1.86% / 1.68%
=================================  ==================  ==================  ==================  ==================

Insertion and skew come from ``scripts/clock_check.tcl``, which takes the skew over the registers; the
latest sink includes the macro clock pins. The rest are sign-off's figures.

Placed cells by kind (``scripts/cell_kinds.py``), with the stage that added them:

==============================  ==================  ==================
kind                            937.5 MHz, 1.3      grade, 1.3
==============================  ==================  ==================
synthesis cells kept            69,489              70,326
placer's repair                 19,702              21,824
timing repair, buffers          6,501               7,276
timing repair, rebuilt logic    2,944               1,829
hold cells                      5,748 (43 after     5,821 (29 after
                                detailed routing)   detailed routing)
hold padding in setup repair    153                 210
slew and load repair            3,496 (120 after    3,162 (121 after
                                detailed routing)   detailed routing)
clock tree                      1,569               1,850
spare cells                     1,050               1,125
port buffers                    228                 411
tie cells split by repair       60                  60
scan input delay cells          16                  0
all placed cells                110,956             113,894
==============================  ==================  ==================

Worst paths and endpoints by class
----------------------------------

No endpoint fails in either database, so no class has a failing endpoint.

=========  =====  ======  =================================================  ===================================================  ========
database   check  corner  start                                              end                                                  slack
=========  =====  ======  =================================================  ===================================================  ========
937.5 MHz  setup  SS      ``u_dispatch/in_data_q[8]``                        ``u_intake/outstanding_q[27][6]``                    +103.0 ps
937.5 MHz  hold   FF      ``u_engine_2/g_engine.u_table_data/...value[43]``  ``u_engine_2/u_transition/u_macro/wd_in[43]``        +5.9 ps
grade      setup  SS      ``u_engine_1/u_transition/u_macro/rd_out[58]``     ``u_engine_1/g_engine.u_verdict/...value[36]``       +48.6 ps
grade      hold   FF      ``u_engine_7/g_engine.u_table_data/...value[40]``  ``u_engine_7/u_transition/u_macro/wd_in[104]``       +7.7 ps
=========  =====  ======  =================================================  ===================================================  ========

Names are below ``u_slice/``, and the hold paths are the same in the functional and the shift mode. The
grade's hold finding of release 1.2 (``scan_in[11]`` at +1.0 ps in shift mode at FF) is gone: no endpoint of
either mode is below +7.7 ps at FF, the scan inputs included. Its setup improved from +26.2 to +48.6 ps at
the same constraints, with more SLVT cells (9.01% against 5.53%), because the new placement's timing repair
took a different route.

Trunk-pad ceiling
-----------------

The grade keeps its 344 ps ceiling on the latest register in the placement estimate. With the spare flops
the padding stopped at a mean of 322.4 ps without reaching the ceiling; after the tree's repairs the estimate
put the latest register at 344.3 ps, and the routed tree reached 342.5 ps at SS, 1.8 ps earlier. Release 1.2
had the routed tree 5.3 ps later than the estimate at the pad (339.7 against 345.0 ps). The 6 ps that the
ceiling leaves under 350 ps still covers both, so it stays at 344 ps. The 937.5 MHz database sets no ceiling,
and its padding stopped once the mean was inside its window: the latest register is 348.4 ps at SS, 1.6 ps
under the project's 350 ps, against 341.5 ps in release 1.2. That margin is thin and is listed in the README.

Not run
-------

The development runs drew the DRC deck's default windows only. The grade's frozen check compares it with the
937.5 MHz DEF of this run.
