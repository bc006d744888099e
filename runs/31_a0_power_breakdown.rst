Power and area of the 937.5 MHz database before recovery
========================================================

The database is A0, the eight-engine slice ``rsv_slice8`` at 937.5 MHz of release 1.3 (commit ``7f33572``),
as signed off in run record *Release 1.3 sign-off of the five databases*. Its workload power at TT is 163.5 mW,
which is the 87.499 mW of sign-off's instance power table plus the 76 mW that the specification states for the
macros (16 x 4.0 mW for ``fakeram_256x128`` and 8 x 1.5 mW for ``fakeram7_256x32``). This run splits that
power and the 17,046.97 um2 of cell area by cause. Nothing was rebuilt or timed again.
``scripts/power_breakdown.py`` reads sign-off's run folder and ``build/flow8``, and it first checks
``6_final.def`` and ``1_synth.v`` against the checksums that sign-off recorded.

.. code-block:: text

   python3 scripts/cell_kinds.py build/flow8        # before and after the change to it, outputs identical
   python3 scripts/power_breakdown.py               # sign-off folder of A0 and build/flow8, about 50 s
   python3 scripts/power_breakdown.py --signoff BAD # on the bad inputs under "Not checked"

``scripts/cell_kinds.py`` now has its sorting, its net connection and its buffer tracing as functions, which
the new script imports. Its own output on ``build/flow8`` did not change.

Exact and estimated figures
---------------------------

Each cell's internal, switching and leakage power is taken from the table as it stands, so each row that
holds whole cells is exact. The table books a net's switching power on its driver. For the 1,861 clock nets
that a tree cell or a clock gate drives, that power is split between the wire and each load pin in proportion
to their capacitance. The SPEF lists no pin capacitance (``PIN_CAP NONE``), so the pins take the larger of
Liberty's capacitance, rise capacitance and fall capacitance. With these figures, C V\ :sup:`2` f / 2
reproduces the table's switching power of every clock net within 0.032% (4.4172 mW in all), so the split
uses the timer's own capacitances.

The internal power of the register clock pins is an estimate. It takes Liberty's CLK energy at each pin's TT
slew from sign-off's timing, averaged over rise and fall and weighted by the pin's ``when`` conditions at the
workload's duties of D, SE, SI and QN, times the clock's toggle rate. The table can check this on the 1,531
flops whose other pins never toggle, because there the clock pin is all of their internal power. On those
flops the estimate matches the table within 0.000%. The rest of each flop's power is counted as the
registers' own power. The macros' clock pins take 1.345 pJ for each edge from their Liberty views, whether or
not ``ce_in`` is asserted, which leaves 0.063 mW of the macros' internal power for their other pins.

Power by group
--------------

===================================  =======  ========  =========  =======  =======  ======  =======================
group                                cells    internal  switching  leakage  total    share   basis
===================================  =======  ========  =========  =======  =======  ======  =======================
clock: tree cells and divider gate   1,570    2.193     0.444      0.005    2.642    1.62%   exact, inputs split
                                                                                             by capacitance
clock: clock gates of the units      291      0.332     0.811      0.013    1.157    0.71%   exact, inputs split
                                                                                             by capacitance
clock: tree wires                    1,861    0.000     1.245      0.000    1.245    0.76%   split by capacitance
                                     nets
clock: register clock pins           21,253   8.107     1.641      0.000    9.749    5.96%   internal estimated
clock: macro clock pins              24       60.563    0.276      0.000    60.839   37.21%  internal from Liberty
registers' own                       21,253   1.193     0.277      0.061    1.531    0.94%   table less estimate
combinational cells of synthesis     48,084   1.026     1.230      0.047    2.303    1.41%   exact
placer's repair                      19,702   0.808     2.160      0.049    3.017    1.85%   exact
slew and load repair                 3,496    0.175     0.325      0.010    0.510    0.31%   exact
timing repair, buffers               6,501    0.190     0.593      0.011    0.794    0.49%   exact
timing repair, rebuilt logic         2,944    0.057     0.080      0.004    0.142    0.09%   exact
hold cells                           5,901    0.085     0.062      0.002    0.149    0.09%   exact
port buffers                         228      0.010     0.013      0.000    0.023    0.01%   exact
scan input delays                    16       0.000     0.000      0.000    0.000    0.00%   exact
spare cells (not flops)              910      0.000     0.000      0.001    0.001    0.00%   exact
tie cells split by repair            60       0.000     0.000      0.000    0.000    0.00%   exact
macros, rest of Liberty power        24       0.063     0.242      3.094    3.399    2.08%   table less clock pins
macros, stated power                 24                                     76.000   46.48%  specification
all                                           74.801    9.400      3.298    163.499  100%
===================================  =======  ========  =========  =======  =======  ======  =======================

Figures are in mW. The divider's clock gate is counted with the tree cells. The 140 spare flops are counted
with the registers, and their clock pins take 0.165 mW. Fill, decap and tap cells draw no power in the table.
The clock network and the pins it clocks take 75.631 mW (46.26%), and the tree cells, gates and wires alone
take 5.044 mW (3.08%). Sign-off's own groups are recovered from these figures. Its clock group of 1,861 tree
cells and gates with their nets is 6.961 mW, its sequential group of 9.638 mW is the registers' own power and
their clock pins' internal power, and its macro group less the stated power, 63.962 mW, is the macros' clock
pins' internal power and the rest. The ``clk`` port's own net is not in the table.

Power by unit
-------------

Flops, clock gates and macros carry their unit in their names. Every other cell (the flattened logic, the
repair buffers and the spares) goes to the unit in which most of its real loads lie, with chains of buffers
followed to their ends, and a cell whose loads are split evenly goes to no unit. Tree cells are booked to
the clock network. Cells and area are those of the placed cells, without the macros.

==========================  =======  =========  ========  =========  =======  ======  =======  ======
unit                        cells    area um2   internal  switching  leakage  stated  total    share
==========================  =======  =========  ========  =========  =======  ======  =======  ======
``u_engine_0``              7,860    1,227.75   5.925     0.483      0.273    5.5     12.182   7.45%
``u_engine_1``              7,262    1,167.87   5.886     0.414      0.270    5.5     12.070   7.38%
``u_engine_2``              7,418    1,183.91   5.875     0.387      0.272    5.5     12.034   7.36%
``u_engine_3``              7,312    1,178.68   5.859     0.354      0.271    5.5     11.984   7.33%
``u_engine_4``              7,292    1,175.56   5.874     0.331      0.272    5.5     11.977   7.33%
``u_engine_5``              6,990    1,145.14   5.851     0.334      0.270    5.5     11.955   7.31%
``u_engine_6``              6,965    1,151.94   5.854     0.331      0.271    5.5     11.956   7.31%
``u_engine_7``              7,303    1,176.20   5.865     0.360      0.271    5.5     11.995   7.34%
``u_replay``                6,486    1,023.82   21.305    0.974      1.043    32.0    55.322   33.84%
``u_intake``                9,750    1,489.17   1.973     0.309      0.015    0       2.297    1.40%
``u_dispatch``              14,722   1,973.93   1.006     0.395      0.022    0       1.423    0.87%
``u_crossbar``              983      174.99     0.403     0.014      0.002    0       0.419    0.26%
``u_collector``             4,085    844.31     0.205     0.046      0.010    0       0.261    0.16%
``u_table_access``          4,287    561.33     0.043     0.010      0.012    0       0.066    0.04%
``u_axil_regs``             3,120    466.84     0.363     0.019      0.006    0       0.387    0.24%
``u_clock_divider``         11       1.88       0.010     0.012      0.000    0       0.022    0.01%
``u_reset_tree``            31       8.18       0.020     0.000      0.000    0       0.020    0.01%
clock network               1,569    251.23     2.189     4.332      0.005    0       6.526    3.99%
spare cells                 1,191    148.92     0.166     0.001      0.001    0       0.168    0.10%
top-level ports             469      45.52      0.007     0.026      0.001    0       0.034    0.02%
several units, no majority  5,627    640.05     0.121     0.267      0.012    0       0.399    0.24%
drives no real load         223      9.75       0.000     0.000      0.000    0       0.000    0.00%
all                         110,956  17,046.97  74.801    9.400      3.298    76.0    163.499  100%
==========================  =======  =========  ========  =========  =======  ======  =======  ======

Power is in mW, and "stated" is the macros' stated power. Each engine holds one macro of each size, and the
replay buffer holds eight ``fakeram_256x128``, so the macros' clock pins make up most of their internal power.
Of the 223 cells that drive no real load, 159 timing-repair buffers, 48 placer buffers and 15 synthesis cells
drive nets that reach no pin at all.

Cell area by kind
-----------------

Sign-off's cell area of 17,046.97 um2 and its 110,956 placed cells count every placed cell except fill, decap,
taps and macros. The script reproduces both from the LEF sizes of the final masters.

============================  =======  =========  ======
kind                          cells    area um2   share
============================  =======  =========  ======
synthesis cells               69,489   12,848.52  75.37%
placer's repair               19,702   2,157.45   12.66%
timing repair, buffers        6,501    536.14     3.15%
slew and load repair          3,496    444.52     2.61%
hold cells                    5,748    391.04     2.29%
timing repair, rebuilt logic  2,944    253.14     1.48%
clock tree                    1,569    251.23     1.47%
spare cells                   1,050    130.64     0.77%
port buffers                  228      19.71      0.12%
hold padding in setup repair  153      11.04      0.06%
tie cells split by repair     60       2.62       0.02%
scan input delay cells        16       0.93       0.01%
placed cells                  110,956  17,046.97
not counted: fill and decap   178,964  28,776.21
not counted: taps             11,386   332.02
not counted: macros           24       25,280.64
============================  =======  =========  ======

The placer's repair
-------------------

Global placement added 29,157 buffers (named ``rebuffer*``) besides the spares, of which 19,702 are still in
``6_final``. Its log gives only the area of each of its two repair calls, not a count by reason:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 2818.679 um^2 (+21.51%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 260.122 um^2 (+1.63%)
   [INFO GPL-1013] Total timing-driven delta area: 3078.80 (+23.50%)

The reason below is therefore a classification of each root net on ``3_1_global.def``, not the repair's own
reason. Each buffer is traced back to the net that its chain starts from. The net's real loads are those
behind the placer's buffers, without the scan inputs that were stitched after the repair. Its wire is the
half perimeter of its pins' box at the flow's 0.1733 fF/um and 32.3 ohm/um. Its driver is taken as it was
before the repair, and the ``BUFx4_ASAP7_75t_L`` of the constraints stands in for a port. A net whose load
exceeds the driver's slow-corner ``max_capacitance`` counts as capacitance. A net whose driver's slow-corner
transition at a 50 ps input slew exceeds the 100 ps limit counts as slew. Wire length means that the driver
meets both limits but the wire's RC would take the far end over the slew limit. Neither the constraints nor
the Liberty views set a fanout limit, so no net counts as fanout.

==================================  ======  ======  ========  ======  ========  ===========
reason                              root    cells   area um2  cells   area um2  power in
                                    nets    placed  placed    final   final     6_final, mW
==================================  ======  ======  ========  ======  ========  ===========
capacitance                         512     7,353   995.35    4,976   719.07    0.416
slew                                5,904   16,177  1,613.47  10,915  1,142.50  1.972
wire length                         209     633     60.97     467     59.18     0.107
within the limits by this estimate  3,566   4,994   359.44    3,344   236.69    0.523
all                                 10,191  29,157  3,029.23  19,702  2,157.45  3.017
==================================  ======  ======  ========  ======  ========  ===========

Of the 10,191 root nets, 7,475 have 1 to 8 loads, 2,260 have 9 to 32, 326 have 33 to 128 and 130 have more.

The net groups follow the root net's driver and the registers around it, through the flattened logic. The
replay write bus holds the nets driven by the slice registers ``u_replay/g_slice[*].data_q`` and the nets of
which most endpoints are those registers or the banks' ``wd_in`` pins. The crossbar's line outputs are the
nets driven by a crossbar register or by a read-data register ``u_replay/g_read[*].data_q``, whose bits the
crossbar's buses carry to the engines. The hit and verdict paths are the nets that an ``s_hit_*`` port or a
register of ``u_dispatch`` or ``u_collector`` drives or feeds within the cycle, and those of which most
endpoints lie in these two units or at ``m_vrd_*``. The resets are ``rst_n``, ``s_axil_aresetn`` and the
outputs of ``u_reset_tree``.

=====================  ======  ======  ========  ======  ========  ===========
group                  root    cells   area um2  cells   area um2  power in
                       nets    placed  placed    final   final     6_final, mW
=====================  ======  ======  ========  ======  ========  ===========
replay write bus       626     1,632   158.73    1,207   125.36    0.579
crossbar line outputs  1,112   4,086   397.86    2,215   250.92    0.254
hit and verdict paths  1,939   4,613   365.91    3,227   294.30    0.282
scan enable            1       1,489   373.07    1,244   306.73    0.012
resets                 11      112     11.63     69      9.30      0.000
other                  6,502   17,225  1,722.01  11,740  1,170.83  1.891
all                    10,191  29,157  3,029.23  19,702  2,157.45  3.017
=====================  ======  ======  ========  ======  ========  ===========

Most of "other" lies within single units. By the unit that most of their registers are in, the largest shares
are ``u_table_access`` (3,384 cells placed, 411.91 um2, 0.015 mW), the eight engines (1,005 to 1,747 cells
each, 0.152 to 0.253 mW each), ``u_intake`` (1,300 cells, 0.220 mW) and ``u_axil_regs`` (1,285 cells,
0.017 mW). After ``scan_en``, the nets that take the most buffers are nets of the flattened logic with over
100 loads each:

.. code-block:: text

   1489  scan_en      scan enable            capacitance   21545 loads,  547.2 um, 22595.4 fF against 184.3 fF of BUFx4_ASAP7_75t_L
     86  _070248_     other                  capacitance     359 loads,  304.0 um,   346.9 fF against 46.1 fF of NAND2x1_ASAP7_75t_SL
     77  _070280_     other                  capacitance     359 loads,  310.0 um,   343.7 fF against 92.2 fF of AND2x2_ASAP7_75t_L
     70  _072564_     other                  capacitance     362 loads,  336.8 um,   354.6 fF against 46.1 fF of NAND2x1_ASAP7_75t_SL
     68  _054764_     hit and verdict paths  capacitance     152 loads,  255.2 um,   117.9 fF against 92.2 fF of AND2x2_ASAP7_75t_L

Causes by yield
---------------

The stated 76 mW of the macros is fixed by the specification, and no layout change reaches it. The remaining
87.499 mW and the cell area rank as follows, largest first:

=====================================  ==================  ==============
cause                                  power, mW (share)   area, um2
=====================================  ==================  ==============
macros' clock pins                     60.839 (37.21%)
register clock pins                    9.749 (5.96%)
tree cells, clock gates and wires      5.044 (3.08%)       251.23 (tree)
macros' leakage and other pins         3.399 (2.08%)
placer's repair                        3.017 (1.85%)       2,157.45
combinational cells of synthesis       2.303 (1.41%)
registers' own                         1.531 (0.94%)
timing repair, buffers                 0.794 (0.49%)       536.14
slew and load repair                   0.510 (0.31%)       444.52
hold cells                             0.149 (0.09%)       391.04, 11.04
timing repair, rebuilt logic           0.142 (0.09%)       253.14
=====================================  ==================  ==============

The hold cells' area is given for the listed hold cells and for the hold padding in the setup repair.
By area, the placer's repair is the largest cause after synthesis, at 12.66% of the cell area, and slew
accounts for most of it by the classification above.

Not checked
-----------

The register clock-pin figure is an estimate on the 19,722 flops whose other pins toggle. It assumes
independent pins in the ``when`` conditions, as the timer does. Sign-off's activity comes from a simulation
without cell delays, so glitch power is left out, and the macros' power is only what their Liberty views and
the specification state. The reasons of the placer's repair are a classification on the final global
placement, not the repair's record, and the two calls ran on earlier placements. The log's 3,078.80 um2 also
counts resizing, against 3,029.23 um2 for the buffers themselves. The 9,455 placer buffers that later steps
removed have no workload power to read. The net groups rest on the rules above, applied to names and
connections, not on the RTL's signal names, which synthesis flattened away.

The script was seen to fail with ``power_breakdown: FAIL`` and exit 1 on four bad inputs. It failed on
``instances.tsv`` cut within line 150,000 (line 150000 is not understood), and on a sign-off folder without
``TT.spef`` (cannot read). It failed on an activity file with one value removed from line 5,000 (line 5000
is not understood), and on a stated power of 1.0 mW for ``fakeram7_256x32``, after which the table and the
stated 72.000 mW no longer make sign-off's 163.499 mW.
