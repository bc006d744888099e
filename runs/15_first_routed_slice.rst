First routed slice
==================

The eight-engine placement of 03:37 was taken through the clock tree of run 14, global and detailed
routing, fill, the final database and the GDS merge in a folder of its own, and the project's own
sign-off scripts were run on it. The sign-off command itself was not run on this database.

Global routing ends with no overflow. Detailed routing converges to 27 spacing faults, all between
neighbouring SRAMs.

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_engine_4\/u_class_map\/u_macro inst:u_engine_5\/u_transition\/u_macro
       bbox = (59.9300, 4.3440) - (59.9400, 46.3200) on Layer M1
   Violations left: 9 Metal Spacing on M4, 6 Metal Spacing on M1, 6 Metal Spacing on M2, 6 Metal Spacing on M3.

The class map of each engine tile stood 10 nm from the transition bank of the next tile, and banks
``j`` and ``j+4`` stood 20 nm apart, so their full-height M1 to M4 obstructions faced each other closer
than the spacing rule. The floorplan now abuts macros that meet.

The scan trace first stopped in chain 6 after 568 flops, because timing repair had put a ``CKINVDCx20``
on that chain's path. The trace and the clock walk now pass through that inverter as well.

=============================  ================
figure                         this run
=============================  ================
setup WNS / TNS (extracted)    +52.3 / 0.0 ps
hold WNS (extracted)           +4.4 ps
overflow / router faults       0 / 27
cells / cell area              110,369 / 16,361 um2
hold cells                     11,787, 4.52% of the cell area
SLVT share                     4.74%
scan chains                    16, 20,924 flops, all shifted
=============================  ================

The figures come from the router's own extraction, not from the sign-off command, which was not run.
