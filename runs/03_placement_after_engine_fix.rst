Placement after the engine's address selects were registered
============================================================

The engine's RTL registered every data input of its macro address selects. The slice was synthesized and
placed again with no change to the flow. Synthesis gave 76,003 cells with 20,924 registers, and the core
grew to 222.6 um by 334.0 um.

.. code-block:: text

   Startpoint: m_vrd_ready (input port clocked by clk_core)
   Endpoint: u_collector/g_source[8].count_q[2]$_DFF_P_
                                 -2.1   slack (VIOLATED)

========================  ===========  ===========
figure                    run 02       this run
========================  ===========  ===========
WNS, ps                   -17.5        -2.1
TNS, ps                   -20.2        -2.9
hold WNS, ps              -3.7         -3.9
cell area, um2            15,741       15,829
utilization               56%          55%
========================  ===========  ===========

The placement target (no worse than -53 ps) is met. The worst paths now start at ``m_vrd_ready``, which
passes an inverter pair, two slew buffers, a select tree and a three-bit adder before the collector's credit
counters. That input has 535 ps outside the block, and the plan wants every input to enter a register
first, so the path is reported to the collector's RTL. The next paths (``u_intake/tail_q``, 6.8 ps) meet.

Timing-driven global placement added 19,470 buffers and inverters and repair another 2,301, so the placed
netlist holds 96,925 cells against 76,003 synthesized. Clock tree, routing and hold were not run here.
