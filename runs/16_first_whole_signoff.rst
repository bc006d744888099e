First whole sign-off run
========================

The six-engine placement of 04:09 was taken through the clock tree, routing and the GDS merge in a folder
of its own and judged by a whole run of the sign-off command (``-D build=build/f2/six``). The run took
56 minutes with four cores. The RTL had moved on since that synthesis, so the rtl check compared the layout
with a newer design than it was built from.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 3149 s
   FAIL  electrical   6 of 13 items passed, 1207 s
           fail slew/func/SS: 975 pins over; worst rebuffer17911/A 0.2951 ns (at most 0.14)
           fail port_buffers: 31 ports meet logic with no buffer or pad between: s_axil_araddr[10], ...
   ERROR power        the workload test=workload fails on the final netlist: ... 22930 errors
   SIGNOFF FAIL rsv_slice (not signed off): 22 passed; failed: gatesim, rtl, structure, power, ir,
   electrical, record

Timing, routing, DRC, LVS, equivalence, crossings, clocks and the throughput goal passed. The failures
had five causes:

* The slew faults all lie on the scan enable's net. Case analysis holds it in the functional mode, so
  repair left it on a few buffers. Repair now names the case-analysis ports.
* The register interface's inputs fed gates straight from the ports. Every input now gets a buffer at the
  start of the clock tree stage.
* Address bits 1 and 0 and hit bits 63 to 47 are unread by design. They are now listed under ``[[allow]]``.
* The bench checks that ``scan_out`` stays low, which holds for the RTL only, and it judges the verdict port
  in the first two cycles of a random start. Both were passed to the bench's owners. Power and drop could
  not run because of the first.
* ``runs/signoff.csv`` had no row yet.

==================================  =============
figure                              this run
==================================  =============
setup / hold slack (worst corner)   +72.2 / +0.7 ps
cell area                           13,604 um2
wire length                         1.02 m
DRC windows                         141 of 704
hits per kcycle per engine          31.25
==================================  =============
