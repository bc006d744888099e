First layout of the speed grade
===============================

The grade ``rsv_slice8_g1094`` was built from synthesis with ``make DESIGN=rsv_slice8_g1094`` in ``build/flow8g``,
with the derivative's flow at 914.286 ps and two changes: the port budgets take their reference registers corner
by corner once the wires are estimated, and the scan inputs get no delay cell. Two layouts were made. The first
(commit ``b9994ea``) met every sign-off check but missed the project's clock ceiling at SS; the second (commit
``d8bf7fe``) adds one rule to the trunk padding and is the grade's database.

Netlist
-------

The grade's synthesis is the eight-engine one: ``build/flow8g/1_synth.v`` is byte for byte
``build/flow8/1_synth.v`` (cmp). A trial synthesis against the 914.286 ps constraints gave 74,403 cells against
74,238 (a 2 ps margin by synthesis's own estimate), and through the same flow its routed layout ended at +13.5 ps
of setup slack in the flow's timing, against +34.3 ps with the eight-engine netlist. The netlist was kept.

First layout
------------

The flow's own timing ended at +34.3 ps setup and +7.5 ps hold, and sign-off's timing group agreed within
3.3 ps: +37.6 ps at SS and +7.1 ps at FF. The whole sign-off run passed 27 checks. Power and drop failed because
the workload ran at the 937.5 MHz period; the grade's configuration now passes ``+period_ns=0.914286`` to the
workload, and a run of the power and drop checks alone then passed, at 189.9 mW and 1.68% of drop.

The project's clock check failed at SS. The tree builder reached the registers at 296.4 ps on average, faster
than the derivative's 317.5 ps, and the trunk padding added BUFx12f pads until the mean passed 322 ps. The
third pad added 15.9 ps and left the mean at 335.5 ps, and after routing the latest register,
``u_intake/near_base_q[1][2]``, arrived at 356.4 ps, over the 350 ps ceiling.

.. code-block:: text

   clock: core registers arrive at 296.4 ps on average
   clock: core registers arrive at 303.6 ps on average
   clock: core registers arrive at 319.6 ps on average
   clock: core registers arrive at 335.5 ps on average
   clock_check: MISS clk_core reaches u_slice\/u_intake\/near_base_q\[1\]\[2\]$_DFF_P_/CLK at 356.4 ps, over 350 ps

Fix
---

The trunk padding now takes a pad off again if it takes the latest register past a ceiling in the placement
estimate. The grade sets that ceiling at 344 ps, which leaves 6 ps for routing. The base and the derivative leave it
unset, and their databases rebuilt byte for byte as released (checksums of ``6_final.def`` for the base, the ECO
and the derivative against release 1.1).

.. code-block:: text

   clock: pad 2 taken off, it took the latest register past 344.0 ps
   clock: core registers arrive at 319.6 ps on average, the latest at 339.7 ps

Second layout
-------------

With the tree unchanged below the trunk, the timing repair took another course. The flow's timing ended at
+13.2 ps setup and +1.8 ps hold, and sign-off's at +26.2 ps and +1.0 ps
(``signoff run signoff/rsv_slice8_g1094.toml --only timing,layout,size,goals --record``).

==============================  ====================  ====================  ====================
figure                          937.5 MHz database    grade, first layout   grade, second layout
==============================  ====================  ====================  ====================
setup slack, SS (sign-off)      -42.1 ps at 914 ps    +37.6 ps              +26.2 ps
hold slack, FF (sign-off)       +4.2 ps               +7.1 ps               +1.0 ps (shift)
setup / hold, flow's timing     not run               +34.3 / +7.5 ps       +13.2 / +1.8 ps
``clk_core`` mean, SS           324.1 ps              337.7 ps              323.6 ps
latest ``clk_core`` sink, SS    341.5 ps              356.4 ps (miss)       345.0 ps
skew, SS                        44.7 ps               40.5 ps               44.3 ps
SLVT share of cells             1.96%                 7.02%                 5.53%
hold cells, share of area       2.26%                 2.74%                 2.61%
placed cells                    109,855               113,167               112,772
==============================  ====================  ====================  ====================

Worst paths of the second layout, all in ``clk_core`` (names below ``u_slice/``):

=====  ======  ===============================================  ==================================================  ========
check  corner  start                                            end                                                 slack
=====  ======  ===============================================  ==================================================  ========
setup  SS      ``u_intake/g_descriptor[28].base_q[5]``          ``u_intake/near_base_q[3][4]``                      +26.2 ps
setup  SS      ``u_engine_0/u_transition/u_macro/rd_out[127]``  ``u_engine_0/g_engine.u_verdict/.../value[34]``     +38.1 ps
hold   FF      ``scan_in[11]``                                  ``u_engine_6/.../u_line_next_second/.../value[17]``  +1.0 ps
                                                                (scan input, shift; +1.2 ps functional)
hold   FF      ``u_engine_0/g_engine.u_table_data/.../value[0]`` ``u_engine_0/u_transition/u_macro/wd_in[64]``      +7.2 ps
=====  ======  ===============================================  ==================================================  ========

No endpoint fails. Of the 200 worst setup endpoints at SS, 112 are macro outputs, 61 dispatch and intake, 18 in the
collector, 4 engine registers, 3 in the register interface, one port path (``m_vrd_ready``, +62.0 ps) and one walk
recurrence (+65.7 ps). Of the 200 worst hold endpoints at FF, 161 are scan shifts into a flop's scan input.

The thin hold margin on ``scan_in[11]`` is the detailed routes' doing: the repair on the global routes left it at
its 8 ps margin, and the detailed routes took 6 ps of it in the flow's timing as in sign-off's, with the reference
register picked as sign-off picks it. It is met, so the scan inputs keep no delay cell.

Flow against sign-off
---------------------

``scripts/flow_slack.tcl`` timed the grade's database as its route stage does (both corners, the constraints read
again after extraction) and ``scripts/compare_slack.py`` joined it with sign-off's tables of the second layout. The
reference registers of the flow lie within 0.9 ps of sign-off's at both corners. On sign-off's 200 worst hold
endpoints at FF, the flow reads a median of +0.5 ps above sign-off (-0.3 to +3.8 ps on registers, ports and scan
inputs, up to +8.3 ps at macro pins, whose pin capacitance only sign-off's extraction counts). On the 200 worst
setup endpoints at SS, it reads register paths 12.0 ps low on average and macro paths 3.2 ps high. In the 937.5 MHz
database the worst hold on an input port read +9.8 ps in the flow against +4.7 ps in sign-off, because the flow's
reference register arrived 7.1 ps late at FF (run record *Flow and sign-off timing on the eight-engine database*).

Placed cells by kind
--------------------

``scripts/cell_kinds.py`` counted the placed cells of both eight-engine databases by the stage and repair that added
them (fill, decap, taps and macros apart).

==============================  ==================  ==================
kind                            937.5 MHz           speed grade
==============================  ==================  ==================
synthesis cells kept            70,195              69,704
placer's repair                 19,491              21,119
timing repair, buffers          7,335               7,575
timing repair, rebuilt logic    1,756               2,792
hold cells                      5,760               6,651
slew and load repair            3,208               2,873
clock tree                      1,806               1,593
port buffers                    228                 405
tie cells split by repair       60                  60
scan input delay cells          16                  0
all placed cells                109,855             112,772
==============================  ==================  ==================

Hold cells count those of the hold lists and those that the setup repair added as hold padding (157 and 239).
``scan_en`` takes the most buffers in both (1,495 and 1,486, mostly from the placer's repair, for 21,405 loads),
followed by the engines' phase registers (``g_engine.phase`` of engines 0 and 3, 70 and 44 buffers in the grade)
and wide select nets of the flat logic (40 to 45 each).

Power
-----

The power and drop checks passed on both layouts with the workload at 914.286 ps: 189.9 mW and 1.68% on the first,
189.8 mW and 1.66% on each rail on the second, against 163.7 mW and 1.51% for the 937.5 MHz database. The macros
count for 88.7 mW of the drop analysis, scaled with the clock. The leakage that SLVT cells add over their LVT twins
at TT (``scripts/slvt_leakage.py``) is 33.1 uW at 937.5 MHz and 84.8 uW in the grade, of 232.1 and 279.5 uW of cell
leakage.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: cell_area_um2=16884 power_mw=189.81 period_ns=0.91429 setup_slack_ns=0.026238 hold_slack_ns=0.001

The goals check of that run had no bench figures, since the bench was not in the groups run. The worst slew is
90.8 ps at SS, and the registers on port paths lie at most 19.2 ps from the mean arrival.

Not run here
------------

The whole sign-off of the second layout, with its bench, gate-level runs, equivalence, DRC and LVS, and the
project's scan, capture, four-state and floorplan checks on it, were left to the release run. The first layout passed
all of them except the clock ceiling. The flow's endpoint-by-endpoint comparison with sign-off (run record *Flow and sign-off timing on the
eight-engine database*) was made on the 937.5 MHz database only.
