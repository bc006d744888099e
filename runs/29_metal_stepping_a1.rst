Metal stepping A1 of the eight-engine slice
===========================================

A1 was built with ``make stepping`` from the 937.5 MHz database of run record *Spare cells and hold after
detailed routing in the eight-engine databases* (A0). The patches in ``eco/`` change the ID value from
``0x5253_5601`` to ``0x5253_5602`` and the testbench's expected ID, on a copy of the frozen sources in
``build/flow8a1/src``. The copy's synthesis (74,141 cells against A0's 74,238, with every register and clock
gate of A0 by name) is A1's equivalence reference and is not laid out.

The change at gate level
------------------------

The read data register takes ``s_axil_rdata`` behind the read gate on ``clk_lite``, and for the ID word its
low two bits go from ``01`` to ``10``, out of reset. ``word_decode.py`` found in A0's netlist, by its function,
the one net that decodes word bits 13 to 4 as zero (``_024377_``), the inverted outputs of ``read_word[3:0]``
and the register interface's reset flop, and ``eco.tcl`` took the inverted reset from ``net18472``, the
buffer-driven net of that flop's tree nearest the word register.

A first build took the free spare of each cell nearest the centre of the change. Its 8 gates lay 14 to 22 um
from that centre, but the bit 0 read data flop lies 100 um north of the word register, and sign-off's
electrical check failed 8 pins, the worst at 247.4 ps on the input of the inverter that took bit 0's old D
from 90 um away. A second build placed each gate by what it drives and took the reset through a bit that is 1
in the ID, and its x1 gates, spread over single cells of several clusters, still drove 30 to 60 um wires at up
to 270 ps in the flow. The stage now takes each part of the change from the one cluster nearest the logic
that it serves that holds all its cells, and carries the decoded word between clusters through spare
buffers, on the chain with the least sum of squared hops of at most 46 um.

=============================================  ==============  ================================================
spare                                          cell            function
=============================================  ==============  ================================================
``spare_59_mux_1``, ``spare_59_mux_2``         AO22x1          ``q0 & q1``, ``q2 & q3`` (second pair tied low)
``spare_59_nand2``                             NAND2x1         word bits 3 to 0 not all 0
``spare_59_nor2``                              NOR2x1          bits 3 to 0 all 0 and out of reset
``spare_59_aoi21``                             AOI21x1         not the ID word out of reset (B tied low)
``spare_59_inv``, ``spare_59_buf``             INVx1, BUFx2    the ID word out of reset, buffered
``spare_02_buf``                               BUFx2           hop to bit 1, 20.6 um
``spare_60_nor2``, ``spare_60_inv``            NOR2x1, INVx1   new D of bit 1: old D or the ID word
``spare_08_buf``, ``_63_buf``, ``_14_buf``     BUFx2           hops to bit 0, 24.2, 24.3 and 23.3 um
``spare_19_inv``, ``spare_19_nor2``            INVx1, NOR2x1   new D of bit 0: old D and not the ID word
=============================================  ==============  ================================================

Before the change ``_064461_`` and ``net26414`` drove the D pins of ``s_axil_rdata[0]`` and ``[1]``; after it
they drive the inverter of cluster 19 and the NOR2 of cluster 60, and ``eco_a1_data_0`` and ``eco_a1_data_1``
drive the D pins. Thirty nets changed: the four word bits, ``_024377_`` and ``net18472``, which each gained a
load, the two old D nets, the fifteen new nets, and the tie nets of the seven clusters, which lost loads. No
cell was added, moved, resized or removed.

.. code-block:: text

   eco: word decode at (104.1, 7.0) um, upper word bits by _024377_
   eco: read data bit 0 at (69.8, 110.4) um, bit 1 at (78.5, 51.2) um
   eco: inverted reset from net18472, 39.0 um from the decode and across
   eco: 15 spare gates connected, 30 nets changed
   eco: 301330 instances, as in A0
   def_wiring: 113650 nets held as special wiring and 30 left to route in build/flow8a1/5_2_held.def
   def_wiring: layers changed: M1 M2 M3 M4 M5 V1 V2 V3 V4
   def_wiring: held layers unchanged: M6 M7 M8 M9 V5 V6 V7 V8
   report_change: 15 new nets, worst setup slack through them 525.5 ps, worst hold slack 77.3 ps
   report_change: worst slew on the changed nets 77.2 ps at spare_19_nor2/B

Masks
-----

The changed nets were routed on M2 to M5 in a session in which every other net, clock nets included, was
special wiring, and spliced into the patched DEF. The nets that the change reconnects ran on M1 to M5 in A0,
so the changed masks are M1 to M5 and V1 to V4 whatever the new wiring uses; a build that held the new wiring
to M2 to M4 rerouted the reset net at 82 ps where A0 had 59 ps. M6 to M9 and V5 to V8 are A0's.

Timing of the changed paths
---------------------------

The paths through the fifteen new nets end at the two read data flops on ``clk_lite``, with setup slack of
+525.5 ps and more at SS and hold slack of +77.3 ps and more at FF in the flow
(``build/flow8a1/change_timing.rpt``), and their worst slew is 77.2 ps in the flow. Sign-off's electrical
check passed with every changed pin under A0's own worst pin (88.5 ps). The project's clock check reads A1's
tree as A0's: ``clk_core`` at 328.2 ps on average and 348.4 ps at the latest at SS. A first A1 database,
written from DEF without the platform's layer values, had read 6.4 ps later on every register (latest
355.7 ps, over the 350 ps ceiling); A0 read back from its own DEF gave the same, so the difference lay in the
database's layer values and not in the tree. A1's final step now sets them as the flow does for A0.

Sign-off
--------

The whole development sign-off of A1 (``signoff run signoff/rsv_slice8_a1.toml --record -j 8``) passed, and so
did the project's checks, which take A0's chains and hold lists.

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS rsv_slice8_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: PASS

=====================================  ====================  ====================
figure                                 A0                    A1
=====================================  ====================  ====================
ID register                            ``0x5253_5601``       ``0x5253_5602``
setup slack, SS                        +103.0 ps             +103.0 ps
hold slack, FF                         +5.9 ps               +5.9 ps
worst slew, SS                         88.5 ps               88.5 ps
clk_core mean / latest, SS             328.2 / 348.4 ps      328.2 / 348.4 ps
power on the workload, TT              163.5 mW              163.5 mW
static drop, VDD / VSS                 1.40% / 1.30%         1.40% / 1.30%
synthesized cells                      74,214                74,117 (patched copy)
cells added, removed, resized, moved   -                     0, 0, 0, 0
nets rerouted                          -                     30 (goal at most 30)
frozen layers M6 to M9, V5 to V8       -                     0 changes each
coverage, lines / branches             99.8% / 99.7%         99.8% / 99.7%
mutants, all / control                 30 of 30 / 20 of 20   30 of 30 / 20 of 20
=====================================  ====================  ====================

The equivalence check proved A1's netlist against the patched copy's synthesis on every output, register and
macro input, and the rtl check against the patched RTL with 14 of 66,048 compare points on random cycles, as
in A0. The bench ran on the patched testbench, which expects ``0x5253_5602``; the frozen testbench fails on the
patched RTL in all twelve runs (``register 0000 reads 52535602, expected 52535601``).

DRC windows
-----------

Sign-off's deck draws 168 of the die's 840 windows in a run (24 by 35 windows of 9.617 by 9.774 um).
``scripts/change_windows.py`` lists the windows that the change's old and new wiring touch: 28, in columns 6
to 11 and rows 0 to 12, from the word register at the south edge up to the bit 0 read data flop at
(70.0, 106.4) um. The default draw of the development sign-off covered 9 of them, (6,12), (8,0), (8,9),
(8,10), (9,4), (9,8), (10,0), (10,8) and (11,7) by column and row. Six further draws (seeds 2 to 7), each
with its own output folder, passed and raised the count to 20 of 28; run record *Release 1.3 sign-off of the
five databases* lists them and the eight windows that no draw covered.

