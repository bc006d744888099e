Stepping B0, attempt 4: hold margins of the clock tree and route stages
=======================================================================

Hold cells take 435 to 451 um2 of B0's cell area. Once B0's flow timed the routed database on sign-off's
parasitics (run record *Flow and sign-off timing on stepping B0*), the 8 ps hold margin of the clock tree
stage and of the repair on the global routes looked like guard bands that the stage after detailed routing
could stand in for. This attempt set both to 3 ps, the routed stage's margin, in a scratch settings file on
top of B0's (``set hold_margin 3`` and ``set route_hold_margin 3``), with ``clock.tcl`` reading an
existing ``hold_margin``. The database is ``build/b0v7``, and sign-off's timing, electrical, power and
placement groups ran on it with an output folder of their own.

.. code-block:: text

   make DESIGN=rsv_slice8_b0 FLOW_DIR=build/b0v7 FLOW_SETUP=SETTINGS final
   signoff run signoff/rsv_slice8_b0.toml -D build=build/b0v7 --only slack,electrical,power,placement -j 4 --out OUT
   python3 scripts/power_breakdown.py --signoff OUT --flow build/b0v7

Result
------

The margins hardly change the hold repair. The clock tree stage added 4,195 cells instead of 4,267, and the
repair on the global routes 2,249 instead of 2,233. The stage after detailed routing found 9 endpoints under
3 ps and added 27 cells. Almost every hold cell therefore mends a real miss of the 10 ps uncertainty, mostly
at register D and scan inputs, and not the margin on top of it.

.. code-block:: text

   cts: hold repair added 4195 cells
   route: hold repair added 2249 cells
   hold: 9 endpoints of the func mode below the 3 ps margin and 23 pins over 5% under the slew limit after detailed routing
   figures: cell_area_um2=17192 power_mw=138.93 setup_slack_ns=0.073412 hold_slack_ns=0.005581

=======================================  ===========  ===========
figure                                   A0           attempt 4
=======================================  ===========  ===========
power on the workload, TT                163.50 mW    138.93 mW
cell area                                17,046.97    17,191.95
                                         um2          um2
placed cells                             110,956      113,872
setup at SS (sign-off)                   +103.0 ps    +73.4 ps
hold at FF (sign-off)                    +5.9 ps      +5.6 ps
worst slew at SS (sign-off)              88.5 ps      91.5 ps
``clk_core`` mean and latest at SS       328.2,       313.3,
                                         348.4 ps     327.7 ps
skew at SS                               34.9 ps      34.6 ps
hold cells, share of cell area           2.37%        2.60%
SLVT share of cells, RVT                 1.62%, 0     1.29%, 0
=======================================  ===========  ===========

The power by group (groups under 0.1 mW left out) and the area by kind come from
``scripts/power_breakdown.py`` on both sign-off folders.
The workload ran on B0's patched RTL, whose verdict and cycle counts are A0's in all twelve runs (run record
*Stepping B0, attempt 1: macro clock gates*). The macro clock gates of B0 are in this attempt too, so its
power is B0's.

=====================================  ========  =========
power group, mW                        A0        attempt 4
=====================================  ========  =========
macro clock pins                       60.839    35.741
register clock pins                    9.749     9.770
tree cells, gates and wires            5.044     5.439
placer's repair                        3.017     3.405
combinational cells of synthesis       2.303     2.289
registers' own                         1.531     1.504
timing repair, slew and load repair    1.446     1.170
hold cells                             0.149     0.180
macros' other Liberty power            3.399     3.338
macros' stated power                   76.000    76.000
=====================================  ========  =========

=================================  ==================  ==================
kind                               A0, cells and um2   attempt 4
=================================  ==================  ==================
synthesis                          69,489   12,848.52  70,265   12,940.25
placer's repair                    19,702    2,157.45  23,909    2,431.77
timing repair, buffers              6,501      536.14   4,248      337.05
slew and load repair                3,496      444.52   3,015      363.52
hold                                5,901      402.08   6,591      445.56
timing repair, rebuilt logic        2,944      253.14   2,409      214.63
clock tree                          1,569      251.23   1,738      270.84
spare cells                         1,050      130.64   1,125      139.97
=================================  ==================  ==================

The hold rows count the hold padding of setup repair with the hold cells. The attempt's area is 4.1 um2
under B0's 17,196.1 um2 and its setup slack 10.7 ps lower, so B0 keeps its 8 ps margins in those two stages.

Not checked
-----------

Sign-off's other groups, the project's checks other than the clock check at SS, and the shift mode's clock
figures were not run on this database. The lower margins were not tried with the router's own extraction.
