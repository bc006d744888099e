The flow's checks on bad inputs
===============================

The flow through global placement stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply. Each check was run once on a spoiled input, in a session that read
the placed ``3_1_global.odb`` of the flow, and each stopped the session with exit 1.

========================  ==========================================  =====================================
check                     spoiled input                               result
========================  ==========================================  =====================================
constraint matches        SDC copy naming ``m_verdict_*``             4 queries match nothing, exit 1
unconstrained endpoints   SDC copy without the ``scan_out`` delays    16 outputs without delay, exit 1
macros                    ``u_replay/u_bank_1`` moved onto bank 4     overlap reported, exit 1
supplies                  VDD of ``u_engine_3/u_class_map`` opened    unconnected supply pin, exit 1
========================  ==========================================  =====================================

.. code-block:: text

   FAIL: 4 queries of build/f1/bad/unmatched.sdc match nothing
   Warning: There are 16 output ports missing set_output_delay.
   FAIL: 1 macro faults
   FAIL: 1 supply pins are unconnected

The floorplan check (``scripts/check_floorplan.tcl``) was run the same way on a copy of ``3_place.def``
with ``u_replay/u_bank_0/u_macro`` turned from FN to N, and failed with ``is R0, not MY``.
