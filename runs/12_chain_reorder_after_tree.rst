Scan chains reordered after the clock tree
==========================================

The back end's first six-engine tree (build/f2/six) needed 4,814 hold cells at the clock-tree stage. Sorted
by the pin that each hold cell finally drives, 2,395 fed a scan input directly and 1,345 fed another hold
buffer, against 506 at macro inputs and 444 at data pins. The chains are stitched by location before the
tree exists, so neighbours on a chain often hang on different leaf buffers, and the hop from one flop's
output to the next one's scan input is short and fast.

The trial built the back end's tree on the flow's placement in a folder of its own, counted the scan inputs
with less than the repair's 8 ps of hold slack at FF, and then reordered each chain so that the flops of one
clock net follow each other, keeping each chain's flops and the first-seen order of the nets.

.. code-block:: text

   hold before: SI pins under 8 ps: 2216, instances 87986
   scan: chain 6 reordered over 207 clock nets
   hold after: SI pins under 8 ps: 252, instances 87911
   check: every endpoint is constrained and every register clocked
   Verdict: EQUIVALENT (exit 0)

==================================  ===========  ===========
figure, six engines, FF             stitched     reordered
==================================  ===========  ===========
scan inputs under 8 ps hold slack   2,216        252
data inputs under 8 ps hold slack   630          634
flops on chains                     17,432       17,432
core chain lengths                  1,141-1,142  1,141-1,142
==================================  ===========  ===========

Neighbours on one leaf net share their whole clock path, so the hop between them keeps its clock-to-output
as hold margin. The 75 instances that went were buffers that repair had put on scan-only nets. The reordered
database passed the floorplan check's chain trace, and its netlist was proved equal to the RTL with scan held
off. The hold repair itself was not run in this trial, so the saving in cells is an estimate from the
endpoint counts. The count before differs from the back end's 4,814 cells because a repair can add several
cells to one endpoint.
