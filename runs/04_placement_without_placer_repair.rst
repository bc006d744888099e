Placement without the placer's own repair
=========================================

Timing-driven global placement buffers and sizes the netlist while it places. In run 03 that added
19,470 buffers and inverters, so the trial asked whether placement was better off leaving the netlist alone
(``-keep_resize_below_overflow 0``) and letting the repair of slew, load and fanout do the rest. The trial
ran from the floorplan of run 03 in a folder of its own. The flow's scripts were not changed for it.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 13352.79 (+0.00%)
   [INFO RSZ-0038] Inserted 12742 buffers in 6858 nets.
   worst slack max -101.8
   tns max -4603.6

========================  ===========  ===========
figure                    run 03       this trial
========================  ===========  ===========
WNS, ps                   -2.1         -101.8
TNS, ps                   -2.9         -4,603.6
cell area, um2            15,829       14,833
buffers added             21,771       12,742
========================  ===========  ===========

The repair of slew and load alone adds most of the buffers back, and the slack is 100 ps worse, so the
placer keeps its repair. Timing repair after the trial's placement was not run.
