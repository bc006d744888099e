Power grid and the base sign-off
================================

After the electrical faults of run 16 were mended, the slice was rebuilt in ``build/flow`` from committed
files and judged by a whole run. Everything passed except the static drop.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 929 s
           fail drop/VDD: 3.5786 % (at most 3), 25 mV at u_engine_0/u_class_map/u_macro (68.342, 290.136)
           fail drop/VSS: 5.3686 % (at most 3), 37.6 mV at u_engine_0/u_class_map/u_macro (68.342, 290.52)
   M6,203.8600,290.5200,M7,204.1200,290.5200,5.190e-03

The worst points were the class maps of the north band. Their current left through the M6 strap over them
and one M6-to-M7 via array, which carried up to 5.2 mA, because at a 21.6 um pitch at most one pair of
straps crosses an 8.36 um macro. With M6 and M7 every 10.8 um the drop fell to 1.39%, and the whole run
that followed passed every check.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1067 s
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS rsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's clock check then failed on that database. The denser straps load the clock wires, so the
padded tree came out 6 ps above its estimate, at a 343.7 ps mean at SS, with one transition bank at
353.6 ps (ceiling 350) and a 210.6 ps mean at FF (window 161 to 207). The padding target was lowered from
335 to 330 ps, which stops it one buffer (24 ps) earlier.

===============================  ================  ================
figure                           grid at 21.6 um   grid at 10.8 um
===============================  ================  ================
static drop, VDD / VSS           3.58% / 5.37%     1.39% (worst)
setup / hold slack (sign-off)    +101.2 / +9.1 ps  +122.8 / +4.6 ps
core register mean SS / FF       326.3 / 191.4 ps  343.7 / 210.6 ps
latest core sink, SS             340.8 ps          353.6 ps
power                            136.6 mW          136.8 mW
cell area                        13,104 um2        13,163 um2
===============================  ================  ================
