First global route of the placed slice
======================================

The plan leaves soft placement blockages in the channels for the line buses open until the first global
route shows whether they are needed. The placed database of the flow (placed WNS +28.6 ps at SS with ideal
clocks, RTL from the working tree after commit 74d1837) was routed globally on M2 to M7 in a folder of its
own, with no clock tree.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 15390 tracks on 4896 gcell edges, 4896 edges short of tracks.
   [INFO GRT-9038] Overflow: 39 tracks on 39 gcell edges, 39 edges short of tracks.
   Total         13069494       2122930           16.24%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (128.8, 83.2) (131.1, 85.5) um: 119% of what detailed routing can fill;
   1.4% of the die is above 100%.

=====================  ==========
figure                 this run
=====================  ==========
overflow, final        0
usage M4 / M6          20.8% / 19.1%
wire length            1.45 m
WNS after the route    +19.5 ps
=====================  ==========

The route ends without overflow, and the tightest spot lies beside the read-data pins of
``u_engine_6/u_transition/u_macro`` in the south engine band, not in a channel. The channels carry the
crossbar buses without overflow, so no soft blockages were added. Detailed routing and the clock tree were
not run here.
