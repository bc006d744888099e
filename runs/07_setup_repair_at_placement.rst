Setup repair at placement
=========================

With the RTL of the working tree after commit 7e08216 the placement ended at -67.6 ps, outside the target of
-53 ps, on the register interface's table command to ``u_table_access`` (run 06). The placer's own repair
had run, but no timing repair followed the repair of slew and load. The flow now runs ``repair_timing -setup``
after ``repair_design``, with ideal clocks, before detailed placement. The clock-tree stage repairs again
with the real tree.

.. code-block:: text

   [INFO RSZ-0051] Resized 14233 instances: 6651 up, 0 up match, 4905 down, 2677 VT
   [INFO LPN-0001] repair_timing: wall 5.73 s, cpu 33.55 s, peak 790 MB
   worst slack max 54.1

========================  ===========  ===========
figure, same netlist      before       after
========================  ===========  ===========
WNS, ps                   -67.6        +54.1
TNS, ps                   -177.5       0.0
hold WNS, ps              -6.9         -6.9
cell area, um2            15,788       16,031
SLVT share of cells       6.7%         7.1%
utilization               55%          56%
========================  ===========  ===========

The step costs 1.5% of cell area and six seconds. The worst paths are now in the intake's descriptor search
(``u_intake/tail_q[0]`` to ``near_base_q``), with 54 ps to spare. The table command path stays reported
to the register interface's RTL, since the repair only hides it until the clock tree adds skew.
The floorplan check passes on the result (55.6% utilization).
