Eight-engine derivative: first layout
=====================================

The derivative ``rsv_slice8`` was taken from synthesis to GDS with the slice's flow (``make DESIGN=rsv_slice8
gds``, commits ``139c62a`` to ``05b1b72``). Its synthesis gave 74,238 cells counted with the 24 macros, of
which 21,113 are registers, 2.6% above the planned 72,000 and well under the 144,000 ceiling. With scan flops
the cells take 13,210 um2 and the macros 25,281 um2, which at 52% and 3:2 gives a core of 222.156 x 333.450 um
and a die of 230.796 x 342.090 um (78,953 um2). The outline was frozen there and the die area became a goal.

The floorplan places four engine columns of 55.5 um in each outer band, the eight replay banks in four facing
pairs against the east edge of the middle band, and the intake in the 40.4 um left to the west. The two
channels are 40.7 um high, against 27.5 um in the slice, so the 512 bus wires and about 300 other wires of
each use 55% of the M4 and M6 tracks. Global placement with ideal clocks ended at +52.4 ps and detailed
placement at +106.0 ps. The first global route ended without overflow, and detailed routing without a
violation.

Three changes were needed on the way.

* The tree reached its registers at 302.7 to 326.5 ps at SS, a mean of 317.5 ps. The slice's BUFx4 trunk
  pad (24 ps) took the mean to 341.7 ps, where the late sinks would pass the 350 ps ceiling. A BUFx12f pad,
  now a setting, gives 324.5 ps.
* With the slice's 2 ps margin on the global routes, sign-off found one hold miss at FF, 1.5 ps on
  ``scan_in[10]`` into its chain's first flop. That repair now keeps the tree's 8 ps margin as well.
* Shift mode then missed hold by 0.1 ps at FF on ``scan_in[7]``, because its port budgets count from the scan
  clock's arrival, which the functional repair does not see. Each scan input now gets an HB1xp67 delay cell.

.. code-block:: text

   clock: core registers arrive at 317.5 ps on average
   clock: core registers arrive at 324.5 ps on average
   cts: hold repair added 3616 cells
   route: 16 scan inputs padded with HB1xp67_ASAP7_75t_L
   route: hold repair added 2003 cells
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.0667 setup_slack_ns=0.11031 hold_slack_ns=0.004231

==============================  =================  ==================  ==================
figure                          route margin 2 ps  route margin 8 ps   scan inputs padded
==============================  =================  ==================  ==================
setup slack, SS                 not read           +108.5 ps           +110.3 ps
hold slack, FF, func / shift    -1.5 ps / -0.2 ps  +0.5 ps / -0.1 ps   +4.2 ps (both)
hold cells, tree / routes       3,616 / 1,959      3,616 / 1,987       3,616 / 2,003
==============================  =================  ==================  ==================

On the first routed layout the project's insertion check gave a ``clk_core`` mean of 324.1 ps at SS (latest
341.4 ps, skew 45.2 ps) and 195.2 ps at FF, and the hold cells took 2.25% of the cell area with SLVT at 1.97%
of the cells. The clock, constraint and exception checks of sign-off passed on the layout with the 8 ps margin
before the scan inputs were padded. Only sign-off's timing groups were run here. The whole sign-off, with the
bench at eight engines, was left to the release sign-off.
