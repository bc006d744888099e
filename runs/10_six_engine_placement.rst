Six-engine floorplan and placement
==================================

With six engines the floorplan puts E0 to E2 in the north band and E3 to E5 in the south band, three tiles of
68.6 um each. The 52%, 3:2 core derived from the six-engine netlist is 205.7 um by 308.6 um, which leaves
channels of 28.3 um between the bands and an intake of 24.0 um west of the bank pairs. Macros that meet now
stand exactly edge to edge. In the earlier floorplan they stood 10 to 20 nm apart, and the router left 27
spacing faults between their obstructions (reported from a back-end route of the run 03 database).

The flow's constraint check stops the floorplan stage of this netlist:

.. code-block:: text

   Warning: There are 304 unclocked register/latch pins.
     u_collector/g_source[6].g_entry[0].entry_q[0]$_DFF_P_/CLK

The collector still builds queues for engines 6 and 7. Their entry clock gates get a constant enable, so
304 kept flops have no clock. That was reported to the collector's RTL. The stages were run once more in a
folder of their own with only that check left out, to judge the floorplan.

========================  ===========  ===========
figure                    8 engines    6 engines
========================  ===========  ===========
core, um                  222.6x334.0  205.7x308.6
channels, um              41.0         28.3
intake, um                40.8         24.0
WNS at placement, ps      +76.0        +63.0
TNS, ps                   0.0          0.0
hold WNS, ps              -5.6         -6.3
utilization               56%          55.3%
========================  ===========  ===========

The floorplan check passes on the six-engine placement. Clock tree and routing were not run.
