Final sign-off of both databases
================================

The slice was rebuilt in ``build/flow`` from commit ``a13dcc1``, with the trunk padding aimed at a 330 ps
mean (run 17), and ``make signoff SIGNOFF_FLAGS="--record -j 8"`` judged the base database, then the ECO
database built from it, each with a whole run of the sign-off command followed by the project's own checks.
The RTL is the frozen RTL of ``cc392ac``, and no flow input changed after ``a13dcc1``.

Base database
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_check: func SS clk_core: 17154 sinks, register mean 320.5, ... latest 331.7 (u_engine_0\/u_transition\/u_macro/clk), skew 46.2 ps
   scan_shift: PASS, every one of the 16 chains shifted its pattern to scan_out

The lower padding target brought the clock check back within its limits: the transition bank of engine 0,
which came at 353.6 ps in run 17, now comes at 331.7 ps, and the FF mean fell from 210.6 to 196.9 ps.

===============================  ==================  ==================
figure                           run 17              this run
===============================  ==================  ==================
setup / hold slack (sign-off)    +122.8 / +4.6 ps    +133.6 / +9.2 ps
core register mean SS / FF       343.7 / 210.6 ps    320.5 / 196.9 ps
latest core sink, SS             353.6 ps            331.7 ps
skew, func / shift at SS         43.0 / 43.0 ps      46.2 / 46.2 ps
static drop, VDD / VSS           1.30% / 1.39%       1.30% / 1.39%
SLVT share / hold-cell area      1.55% / 2.61%       2.19% / 2.51%
cell area                        13,163 um2          13,123 um2
===============================  ==================  ==================

ECO database
------------

The ECO stage read the routed base with the ECO's constraints (hold uncertainty 10 ps, transition limit
100 ps). It found 567 pins over 100 ps and no hold miss, inserted 1,033 buffers in 1,027 nets, resized one
cell, held the 1,709 clock-tree cells as they were and routed the changed nets again. One round was
enough.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst rebuffer8958/Y 0.09338 ns (at most 0.1)
   PASS  slack        36 of 36 items passed
   FAIL  sdc          20 of 22 items passed
           fail limits/func: set_max_transition: 0.14 (at most 0.1)
           fail limits/shift: set_max_transition: 0.14 (at most 0.1)
   SIGNOFF FAIL rsv_slice_eco (not signed off): 28 passed; failed: sdc
   eco_count: PASS, the ECO changed 1.23% of the instances, within 4%

Every check but sdc passed, and so did every project check (clock, scan shift, four-state, floorplan, SLVT
share 2.16%, hold cells 2.50% of the cell area, 1.23% of the instances changed). The ECO constraints sourced
the base constraints, whose 140 ps limit the sdc check read ahead of the ECO's 100 ps. The ECO constraints
now read the base file with its transition limit left out. The timing that the ECO was closed to is
unchanged, because the later 100 ps limit already bound every check. A run of the sdc and electrical checks
alone (``--only sdc,electrical``) on the same ECO database with the changed constraints then passed.

.. code-block:: text

   PASS  sdc          22 of 22 items passed
           limits/func: holds at 3 corners
   PASS  electrical   13 of 13 items passed

The whole run of the ECO database has not been repeated since that change, so the ECO database is not
signed off yet.

=================================  ================  ================
figure                             base              ECO
=================================  ================  ================
setup slack                        +133.6 ps         +133.3 ps
hold slack (FF)                    +9.2 ps (5 ps)    +4.2 ps (10 ps)
worst data-net slew (SS)           127.1 ps          93.4 ps
cells added / resized / moved      -                 1,033 / 0 / 0
placed cells                       83,855            84,888
=================================  ================  ================
