Stepping B0, attempt 3: setup slack given back for area
=======================================================

A0 signed off with +103.0 ps of setup slack at SS against B0's goal of +30 ps, so the sizes of paths with
slack to spare looked like area that could be recovered. Two ways of giving the slack back were tried on
top of B0's settings (macro clock gates, trunk-pad ceiling, timing on sign-off's extraction after routing),
each in a build folder and a scratch settings file of its own:

* ``build/b0v4``: after the setup repair on the global routes, ``repair_timing -recover_power 100
  -setup_margin 40``, and hold repaired only at the endpoints below the margin (the margin added to the hold
  uncertainty and a repair margin just under zero, as in the ECO of the base) in the clock tree and route
  stages.
* ``build/b0v6``: the router's setting that has timing-driven placement and every setup repair spend the
  slack beyond their target on area and power, set in every stage from global placement on.

Sign-off's timing, electrical, power and placement groups ran on each database with an output folder of its
own, and ``scripts/power_breakdown.py`` split both.

.. code-block:: text

   make DESIGN=rsv_slice8_b0 FLOW_DIR=build/b0v4 FLOW_SETUP=SETTINGS final
   make DESIGN=rsv_slice8_b0 FLOW_DIR=build/b0v6 FLOW_SETUP=SETTINGS final
   signoff run signoff/rsv_slice8_b0.toml -D build=build/b0vN --only slack,electrical,power,placement -j 4 --out OUT
   python3 scripts/power_breakdown.py --signoff OUT --flow build/b0vN

Result
------

Neither way recovers area. On the global routes the flow reads only 24 to 48 ps of setup slack where
sign-off later reads 84 ps, because the global routes are about 20 ps pessimistic and the repairs aim at the
worst paths, so a 40 ps margin leaves little to give. ``b0v4`` ended 101 um2 above B0. Its hold repair at the
missed endpoints added more cells in the clock tree stage, not fewer: 17,202.5 um2 after the tree against
B0's 17,065.8 um2.

Spending the slack in every stage took ``b0v6`` to 16,414.5 um2 after placement, 380 um2 under B0, but
placement then left the setup at -134.0 ps once the tree was built, and the tree stage's repair put back all
but 31 um2 of it. The routed database ended 40 um2 above B0 with +44.9 ps of setup. It also failed
sign-off's electrical group, on a pin that B0 holds to 89 ps: the clock pin of engine 3's transition-bank
gate, at the end of the branch from its head buffer (137 um long in B0), read 108.5 ps at SS against the
100 ps limit.

.. code-block:: text

   b0v4  figures: cell_area_um2=17297 power_mw=139.01 setup_slack_ns=0.077305 hold_slack_ns=0.00506
   b0v6  FAIL  electrical   7 of 13 items passed
         figures: cell_area_um2=17236 power_mw=139.03 setup_slack_ns=0.044929 hold_slack_ns=0.006509

=======================================  ===========  ===========  ===========
figure                                   A0           ``b0v4``     ``b0v6``
=======================================  ===========  ===========  ===========
power on the workload, TT                163.50 mW    139.01 mW    139.03 mW
cell area                                17,046.97    17,297.20    17,235.70
                                         um2          um2          um2
placed cells                             110,956      114,082      113,417
setup at SS (sign-off)                   +103.0 ps    +77.3 ps     +44.9 ps
hold at FF (sign-off)                    +5.9 ps      +5.1 ps      +6.5 ps
worst slew at SS (sign-off)              88.5 ps      84.8 ps      108.5 ps, fails
``clk_core`` mean and latest at SS       328.2,       313.0,       324.2,
                                         348.4 ps     327.7 ps     341.8 ps
skew at SS                               34.9 ps      34.4 ps      36.2 ps
hold cells, share of cell area           2.37%        2.89%        2.71%
SLVT share of cells, RVT                 1.62%, 0     1.32%, 0     3.22%, 0
=======================================  ===========  ===========  ===========

=====================================  ========  ========  ========
power group, mW                        A0        ``b0v4``  ``b0v6``
=====================================  ========  ========  ========
macro clock pins                       60.839    35.741    35.741
register clock pins                    9.749     9.782     9.735
tree cells, gates and wires            5.044     5.430     5.589
placer's repair                        3.017     3.442     3.304
combinational cells of synthesis       2.303     2.302     2.334
registers' own                         1.531     1.507     1.487
timing repair, slew and load repair    1.446     1.183     1.218
hold cells                             0.149     0.180     0.185
macros' other Liberty power            3.399     3.339     3.338
macros' stated power                   76.000    76.000    76.000
=====================================  ========  ========  ========

=================================  ==================  ==================  ==================
kind                               A0, cells and um2   ``b0v4``            ``b0v6``
=================================  ==================  ==================  ==================
synthesis                          69,489   12,848.52  70,265   12,949.17  71,307   13,023.09
placer's repair                    19,702    2,157.45  23,909    2,457.15  22,417    2,355.62
timing repair, buffers              6,501      536.14   4,248      342.05   5,158      440.17
slew and load repair                3,496      444.52   3,075      370.78   3,117      389.17
hold cells                          5,748      391.04   6,609      489.06   6,796      455.46
timing repair, rebuilt logic        2,944      253.14   2,409      216.03     889       79.50
clock tree                          1,569      251.23   1,738      270.84   1,939      296.91
spare cells                         1,050      130.64   1,125      139.97   1,080      134.37
=================================  ==================  ==================  ==================

Groups under 0.1 mW are left out. Both databases carry B0's macro clock gates, so their power is B0's within
0.1 mW, and the workload's verdict and cycle counts are A0's (run record *Stepping B0, attempt 1: macro clock
gates*). The kit's RVT views are read by sign-off's timing and power (the RVT Liberty at SS, TT and FF and
the RVT LEF), but the flow keeps to LVT and SLVT. An LVT-to-RVT swap was not tried, because the placed
cells' leakage at TT is 0.23 mW of B0's 139 mW and the RVT cells have the same area.

Not checked
-----------

Sign-off's other groups and the project's checks other than the clock check at SS did not run on these
databases. The router's slack setting was not tried with a margin of its own, and the branch to the macro
gate that failed in ``b0v6`` was not buffered.
