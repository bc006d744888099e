First placement of the full slice
=================================

The synthesized slice was placed on its banded floorplan: floorplan, power grid and scan swap, timing-driven
global placement, scan stitching, repair of slew, load and fanout, and detailed placement. Timing was read
at SS with ideal clocks, scan flops, 5% derates and 32 ps of setup uncertainty.

The first pass showed a scan-in to scan-out path of -141 ps. The register-interface flops had not been
found (the database escapes the ``/`` and ``[`` of flattened names, the timer does not), so the interface's
chain was empty and joined ``scan_in[0]`` straight to ``scan_out[0]``. Names are now compared unescaped,
and stitching stops with an error when no flop of the divided clock is found.

.. code-block:: text

   Startpoint: u_engine_2/g_engine.phase$_DFF_P_
   Endpoint: u_engine_2/g_engine.next_valid[0]$_DFFE_PP_
                                -17.5   slack (VIOLATED)

==========================  ===========  ===========
figure                      before fix   after fix
==========================  ===========  ===========
WNS, ps                     -141.0       -17.5
TNS, ps                     -161.1       -20.2
hold WNS, ps                -3.7         -3.7
register interface chain    0 flops      304 flops
core chains                 1,378-1,379  1,358-1,359
==========================  ===========  ===========

The remaining worst path was the engine's phase register, which fans out to both contexts' selects through
about 30 cells. That is logic structure, reported to the engine's RTL. Clocks are ideal here, so hold is not
meaningful until the clock tree is built.
