ECO hold padding beyond the margin
==================================

The ECO of release 1.0 added 1,660 delay cells although only 119 endpoints lay within its 8 ps hold
margin. The hold slack that the repair works on was compared, endpoint by endpoint, with the slack of
sign-off's extraction at FF, on the base database under the ECO constraints. The two agree. The flow
finds 117 endpoints short of 8 ps and sign-off 118, and on the core clock sign-off reads the flow's slack
0.3 ps lower on average (from 7.4 ps lower to 17.4 ps higher). The hold uncertainty is counted once, as
10 ps plus the 8 ps repair margin. A session with the fast corner alone gives the same slack at FF on all
37,344 endpoints as the session with both corners, the AXI4-Lite clock's included, and reading the
extraction as SPEF for each corner gives the same repair. Of the 1,682 endpoints that the ECO raised,
1,564 already met the margin by sign-off, nearly all of them between 8 and 15 ps at FF.

With a margin above zero, the router's hold repair also pads endpoints that meet the margin narrowly, as
an allowance for crosstalk and variation that sign-off does not count. From the same repair point, a
margin of 8 ps gave 1,660 cells, a margin of 0 gave 386 and a margin of -0.1 ps gave none. The ECO now
adds its 8 ps margin to the hold uncertainty for the repair alone (18 ps) and gives the repair a margin
of -0.01 ps, which turns that padding off, and then sets the uncertainty back to 10 ps.

A second, smaller difference remains on the AXI4-Lite input ports. With both corners loaded, the port
budgets take their reference register near the mean over both corners, which at FF is a register 21 ps
earlier than the one that sign-off picks with one corner. The flow sees 15 such endpoints under 8 ps and
sign-off 3, and 27 of the new cells feed the register interface directly.

``make eco eco-gds`` on the unchanged base rebuilt the ECO database, and a second build gave the same DEF
and database byte for byte. Sign-off ran its timing, electrical and frozen checks on it, and the project
ran its change and hold-cell counts.

.. code-block:: text

   eco: 117 hold endpoints within the 8 ps margin and 567 pins over the ECO limits before repair
   eco: after round 1, 0 hold endpoints within the margin, 0 setup endpoints and 0 pins over the ECO limits
   eco: hold repair added 251 cells
   eco_count: PASS, the ECO changed 1.53% of the instances, within 4%
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  frozen       6 of 6 items passed

=================================  ================  ================
figure                             ECO, release 1.0  ECO, this run
=================================  ================  ================
delay cells added by hold repair   1,660             251
slew buffers                       1,033             1,033
cells added (eco_count)            2,693             1,284
instances changed (eco_count)      3.21%             1.53%
hold cells, share of cell area     3.21%             2.60%
hold slack, FF (10 ps)             +10.0 ps          +8.4 ps
hold slack, TT / SS                +15.9 / +28.8 ps  +14.3 / +23.5 ps
endpoints under 8 ps at FF         0                 0
setup slack, SS                    +133.5 ps         +134.4 ps
worst data-net slew, SS            93.3 ps           93.4 ps
=================================  ================  ================

The base flow's repairs on the tree (8 ps) and on the global routes (2 ps) pad in the same way. They are
left as they are, because the base database is released and must rebuild unchanged. The whole sign-off
of the new ECO database and its other project checks were not part of this run.
