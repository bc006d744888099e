Stepping B0, attempt 1: macro clock gates
=========================================

The breakdown of A0's workload power gave 60.8 mW of the 163.5 mW to the 24 SRAM macros' clock pins, whose
Liberty views charge 1.345 pJ on every edge whether ``ce_in`` is asserted or not (run record *Power and area
of the 937.5 MHz database before recovery*). On the workload a replay bank is enabled in about 25% of the
cycles and an engine's tables in about 75%. B0's patch ``eco/rsv_sram.stepping_b0.patch`` therefore puts a
clock gate (``rsv_clock_gate``) in each SRAM wrapper with the macro's chip enable as its enable and its test
enable tied low. The same build took the trunk-pad ceiling of 342 ps and the timing on sign-off's extraction
after detailed routing (run record *Flow and sign-off timing on stepping B0*). This is B0 as built by
``make DESIGN=rsv_slice8_b0`` at commit ``2f7fece``.

.. code-block:: text

   make DESIGN=rsv_slice8_b0 bench
   make DESIGN=rsv_slice8 bench BENCH_DIR=build/t/bench_a0_ref
   BENCH_DESIGN=designs/rsv_slice8.json BENCH_RTL_DIR=build/flow8b0/src/rtl scripts/bench.sh workload tables
   make DESIGN=rsv_slice8_b0 gds image
   make DESIGN=rsv_slice8_b0 signoff-stepping-b0 SIGNOFF_FLAGS="--record -j 8"
   python3 scripts/power_breakdown.py --signoff build/signoff/rsv_slice8_b0 --flow build/flow8b0

Function
--------

All twelve testbench runs pass on B0's patched copy with A0's cycle, verdict and walk counts, run by run
(for example ``workload``: 24,117 cycles, 4,548 verdicts, 4,548 walks, 250.00 verdicts per 1,000 cycles).
The frozen testbench fails on B0's RTL at its identity check only:

.. code-block:: text

   [45000] ERROR register 0000 reads 52535611, expected 52535601 under mask ffffffff
   bench: 2 of 2 runs failed

Synthesis of the patched copy gives 74,240 cells with the macros, 2 more than A0's 74,238: the 24 macro
clock gates, less 22 cells elsewhere that synthesis mapped otherwise.

Layout
------

The tree stage hangs each gate where A0 hung the macro pin, between a head buffer on the grandparent net of
the nearest leaf and a tail buffer at the macro's pin. Every macro clock arrives within 15 ps of the register
mean (-13.3 to +14.3 ps in the estimate). The first pad took the mean to 319.4 ps and the second took the
latest register past the 342 ps ceiling, so it was taken off again:

.. code-block:: text

   clock: core registers arrive at 319.4 ps on average
   clock: pad 1 taken off, it took the latest register past 342.0 ps
   clock: core registers arrive at 319.4 ps on average, the latest at 331.0 ps

After detailed routing the hold stage found no endpoint under its 3 ps margin and 21 pins over 95 ps of slew
on sign-off's extraction, which 10 buffers mended. It ended at +79.1 ps of setup and +5.80 ps of hold at FF,
where sign-off later read +84.1 ps and +5.9 ps.

Sign-off
--------

The whole sign-off passed every check but one goal, the cell area, which is pending after three more attempts
(run records *Stepping B0, attempt 2* to *attempt 4*). Every project check passed.

.. code-block:: text

   PASS  power        3 of 3 items passed, 1210 s
   PASS  clocks       13 of 13 items passed, 2082 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 17196 (at most 15600)
   figures: ... cell_area_um2=17196 power_mw=138.92 setup_slack_ns=0.084065 hold_slack_ns=0.005862
   SIGNOFF FAIL rsv_slice8_b0 (not signed off): 28 passed; failed: goals

=======================================  ===========  ===========  ===========
figure                                   A0           B0           B0 goal
=======================================  ===========  ===========  ===========
power on the workload, TT                163.50 mW    138.92 mW    155.0 mW
cell area                                17,046.97    17,196.13    15,600 um2
                                         um2          um2
placed cells                             110,956      113,873
setup at SS (sign-off)                   +103.0 ps    +84.1 ps     +30 ps
hold at FF (sign-off)                    +5.9 ps      +5.9 ps      0
worst slew at SS (sign-off)              88.5 ps      92.6 ps      100 ps
``clk_core`` mean at SS, TT, FF          328.2,       314.7,       310 to 350
                                         245.4,       237.5,       ps at SS
                                         198.4 ps     194.0 ps
latest ``clk_core`` register at SS       348.4 ps     328.9 ps     345 ps
skew at SS                               34.9 ps      35.3 ps      80 ps
hold cells, share of cell area           2.37%        2.61%        10%
SLVT share of cells, RVT                 1.62%, 0     1.27%, 0     28%
spare clusters, share of cell area       70, 0.77%    75, 0.81%    1%
=======================================  ===========  ===========  ===========

=====================================  ========  ========
power group, mW                        A0        B0
=====================================  ========  ========
macro clock pins                       60.839    35.741
register clock pins                    9.749     9.770
tree cells                             2.642     2.977
clock gates of the units               1.157     1.179
tree wires                             1.245     1.280
placer's repair                        3.017     3.402
combinational cells of synthesis       2.303     2.286
registers' own                         1.531     1.504
timing repair, slew and load repair    1.446     1.166
hold cells                             0.149     0.185
port buffers                           0.023     0.096
macros' other Liberty power            3.399     3.340
macros' stated power                   76.000    76.000
all                                    163.499   138.925
=====================================  ========  ========

The macro clock gates are booked with the tree cells and gates. The replay buffer's power falls from
55.3 mW to 40.2 mW and each engine's from about 12.0 mW to 10.8 mW. The clock gates of the units already
stop 66% of the register clock edges on the workload: 14,714 of A0's 21,113 registers sit behind a gate and
see 4.9% of the edges on average, so the 9.8 mW of register clock pins is mostly that of the registers
clocked in every cycle.

=================================  ==================  ==================
kind                               A0, cells and um2   B0, cells and um2
=================================  ==================  ==================
synthesis                          69,489   12,848.52  70,265   12,940.25
placer's repair                    19,702    2,157.45  23,909    2,434.19
timing repair, buffers              6,501      536.14   4,248      337.05
slew and load repair                3,496      444.52   2,993      361.73
hold cells and hold padding         5,901      402.08   6,614      448.26
timing repair, rebuilt logic        2,944      253.14   2,409      214.63
clock tree                          1,569      251.23   1,738      270.84
spare cells                         1,050      130.64   1,125      139.97
port buffers                          228       19.71     472       44.61
=================================  ==================  ==================

B0 meets the power goal with 16.1 mW to spare and misses the area goal by 1,596 um2. Its area is 149 um2
above A0's, mostly in the placer's repair (277 um2 more on a placement whose global phase ran 3,104 um2 of
repairs against A0's 3,079) and the port buffers, while the timing repair took 238 um2 less.

Not checked
-----------

The power rests on the macros' stated power and Liberty, so it is an estimate, and the workload's activity
comes from a simulation without cell delays. The bench's cycle counts were compared run by run in Verilator
only. Sign-off's DRC drew its default windows only.
