Stepping B0, attempt 2: the placer's repair
===========================================

The placer's repair is the largest cause of area that the flow adds: 19,702 cells and 2,157 um2 on A0, and
23,909 cells and 2,432 um2 on B0 (run record *Power and area of the 937.5 MHz database before recovery*). The
timing-driven global placement buffers and sizes twice, first at 30% density overflow, when the cells are
still far from their places and the nets long, and again at 18%. A breakdown by cause on A0 gave 10,915 of
the kept cells to the 100 ps slew limit, 4,976 to the drivers' capacitance limits, 467 to wire length and
3,344 to nets within the limits (buffering for timing). Two settings of global placement were tried on top
of B0's, each in a build folder and a scratch settings file of its own:

* ``build/b0v2``: the placer keeps none of its repairs (``-keep_resize_below_overflow 0``), so the repair of
  slew, load and fanout after placement plans each net on the final placement. ``build/b0v3`` took the same
  placement with attempt 3's settings.
* ``build/b0v5``: the placer keeps only the repair at 18% overflow (``-keep_resize_below_overflow 0.2``),
  which works on places nearer the final ones.

.. code-block:: text

   make DESIGN=rsv_slice8_b0 FLOW_DIR=build/b0vN FLOW_SETUP=SETTINGS final
   signoff run signoff/rsv_slice8_b0.toml -D build=build/b0v5 --only slack,electrical,power,placement -j 4 --out OUT
   python3 scripts/power_breakdown.py --signoff OUT --flow build/b0v5

Without the placer's repair
---------------------------

The nets that the placer had buffered are mostly real misses. The repair after placement found 9,381 slew and
297 capacitance violations and inserted 19,704 buffers in 9,456 nets, and setup repair then found 1,037
failing endpoints and inserted 13,930 more buffers. The placed cells took 17,086.1 um2 against B0's
16,794.9 um2. The incremental global route after the tree stage's repairs left an overflow of 18,826, and
detailed routing ended with 1,031 violations (197 in ``b0v3``), so the make was stopped there and neither
database reached sign-off.

.. code-block:: text

   [INFO RSZ-0034] Found 9381 slew violations.
   [INFO RSZ-0038] Inserted 19704 buffers in 9456 nets.
   [INFO RSZ-0094] Found 1037 endpoints with setup violations.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 18826.
   [INFO DRT-0199]   Number of violations = 1031.

With the placer's second repair alone
-------------------------------------

Keeping only the repair at 18% overflow added 2,858.0 um2 in global placement against 3,104.2 um2 for both
repairs, but the repair after placement then found 1,783 slew violations and inserted 4,220 buffers, and the
5,188 cells ended in SLVT against B0's 1,449. The routed database ended 120.3 um2 above B0.

.. code-block:: text

   figures: cell_area_um2=17316 power_mw=139.37 setup_slack_ns=0.12249 hold_slack_ns=0.007575

The placer's buffers fell by 2,319 cells and 327 um2 against B0, but the synthesized cells grew by 175 um2,
sized up by the setup repair on a placement that the first repair had not shaped, and the slew and load
repair after placement added 142 um2. Setup ended 38 ps above B0's, which the flow spent on size and SLVT
cells rather than kept as area.

=======================================  ===========  ===========
figure                                   A0           ``b0v5``
=======================================  ===========  ===========
power on the workload, TT                163.50 mW    139.37 mW
cell area                                17,046.97    17,316.40
                                         um2          um2
placed cells                             110,956      114,572
setup at SS (sign-off)                   +103.0 ps    +122.5 ps
hold at FF (sign-off)                    +5.9 ps      +7.6 ps
worst slew at SS (sign-off)              88.5 ps      76.1 ps
``clk_core`` mean and latest at SS       328.2,       312.9,
                                         348.4 ps     329.6 ps
skew at SS                               34.9 ps      38.1 ps
hold cells, share of cell area           2.37%        2.67%
SLVT share of cells, RVT                 1.62%, 0     4.53%, 0
=======================================  ===========  ===========

=====================================  ========  ========
power group, mW                        A0        ``b0v5``
=====================================  ========  ========
macro clock pins                       60.839    35.741
register clock pins                    9.749     9.787
tree cells, gates and wires            5.044     5.517
placer's repair                        3.017     2.798
combinational cells of synthesis       2.303     2.502
registers' own                         1.531     1.574
timing repair, slew and load repair    1.446     1.852
hold cells                             0.149     0.165
macros' other Liberty power            3.399     3.340
macros' stated power                   76.000    76.000
=====================================  ========  ========

=================================  ==================  ==================
kind                               A0, cells and um2   ``b0v5``
=================================  ==================  ==================
synthesis                          69,489   12,848.52  71,561   13,114.74
placer's repair                    19,702    2,157.45  21,590    2,106.97
timing repair, buffers              6,501      536.14   4,800      496.64
slew and load repair                3,496      444.52   4,268      503.61
hold cells and hold padding         5,901      402.08   7,046      461.22
timing repair, rebuilt logic        2,944      253.14   2,007      188.08
clock tree                          1,569      251.23   1,752      274.37
spare cells                         1,050      130.64   1,020      126.90
=================================  ==================  ==================

Groups under 0.1 mW are left out. ``b0v5`` carries B0's macro clock gates, so its power is B0's within
0.5 mW, and the workload's counts are A0's (run record *Stepping B0, attempt 1: macro clock gates*).

Both settings lose area to B0, so B0 keeps both of the placer's repairs. Planned buffer trees for the wide
buses would take their cells from the 1,207 kept cells on the replay write bus and the 2,215 on the
crossbar's lines, 376 um2 together on A0, and a planned scan-enable tree from its 1,244 cells and 307 um2.
Even removing all of them would recover less than half of the 1,447 um2 that the area goal asks for, so
planned trees were not tried.

Not checked
-----------

``b0v2`` and ``b0v3`` stopped at detailed routing, so no sign-off group, power figure or project check ran on
them. Sign-off's other groups and the project's checks other than the clock check at SS did not run on
``b0v5``.
