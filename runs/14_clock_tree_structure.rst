Clock tree structure on the full slice
======================================

The tree was built on the eight-engine placement of 03:37 (runs 03 and 07 describe its netlist), routed
and extracted in a folder of its own, and then judged by the clock check in both modes at SS, TT and FF,
without on-chip variation. Five structures were tried in turn.

The first left every clock gate as a leaf, so that gated registers would sit at the depth of free ones.
The gates drive 16 to 64 registers, and placement spreads one gate's registers over 50 to 150 um
(``u_engine_3`` verdict register: 154 x 120 um). No gate can drive that within the clock slew limit.

.. code-block:: text

   [INFO CTS-0901]  Latency 280.7 - 409.6 ps, skew 128.9 ps, largest slew at a register 607.6 ps
   u_axil_regs/g_stage[1].stage_q[30]$_DFFE_PP_/CLK  320.00  789.83 -469.83 (VIOLATED)
   cts: hold repair added 13958 cells

The tree builder now buffers below each gate and balances the gated branches itself. The divided
registers then arrive within 2 ps of the core registers without moving the divider's gate.

The SRAM clock pins are taken off the tree before it is built and hung on it afterwards. Hung from the
parent net of the nearest leaf with one buffer at the pin, the far engine macros came 70 ps late. Moved
one level up, they loaded a shared net with four long branches, which delayed the 200 registers below it
by 40 ps. With the buffer beside the parent's driver, the far macros came up to 80 ps late in the
estimate. Each macro now hangs on a branch of two strong buffers from the grandparent net of its nearest
leaf, the head beside the grandparent's driver and the tail at the pin, so the long way to the pin edge
loads no net that registers share. In the tree step's estimate every macro then lies within 14 ps of the
register mean.

=========================  ==================  ==================  ==================
figure (routed, SS)        gates as leaves     one buffer at pin   two-buffer branch
=========================  ==================  ==================  ==================
core register mean         not routed          324.4 ps            321.9 ps
latest core sink           not routed          395.8 ps (SRAM)     339.5 ps
skew, func / shift         129 ps (estimate)   61 / 88 ps          39 / 43 ps
hold cells, tree step      13,958              7,699               7,273
clock check                not run             fails               passes
=========================  ==================  ==================  ==================

The core register mean is 238.3 ps at TT and 191.5 ps at FF, inside the windows of the specification.
The placement used here has the macro gaps that run 15 describes, so its router faults remain.
