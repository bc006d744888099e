First synthesis at eight engines
================================

The first synthesis of the whole slice ran at ``NUM_ENGINES = 8`` with the slow-corner LVT and SLVT
libraries, every register kept and flops without a scan twin barred. It met the 1066.666 ps clock by the
synthesis estimate with 1 ps to spare.

.. code-block:: text

   Note: [FLOW-040] 74509 cells, 20684 of them registers, area 36398.9; the clock of 1067 ps is met
   with 1 ps to spare, by an estimate of the layout

The count is about 55% over the 48,000 cells planned for eight engines, and stays under the 96,000 ceiling
of the specification. Flops and their inverters explain most of it: 20,607 ``DFFHQNx1`` cells and 13,284
``INVx1``, since the kit's flops have only an inverted output. The engines alone come to about 4,600 cells
each against 3,800 planned.

=====================  ===========  ===========
figure                 plan         this run
=====================  ===========  ===========
cells, macros included  48,000       74,509
registers               19,200       20,684
cell area, um2          9,900        11,118
cell area with scan     n/a          13,140
=====================  ===========  ===========

The outline follows from this run: 52% utilization of 13,140 um2 of cells (scan flops counted) and
25,281 um2 of macros gives a core of 221.9 um by 332.9 um, which holds the three macro bands with two
40 um channels. The engine count was left at eight.
