Release 1.2 sign-off of the four databases
==========================================

Release 1.2 is commit ``6de5a2a``. It adds the speed grade of the eight-engine derivative
(``rsv_slice8_g1094``, run record *First layout of the speed grade*) to the three databases of release 1.1. The
commit was cloned into a new folder beside the project, with ``build/`` linked to an empty folder, and ``make
signoff SIGNOFF_FLAGS="--release -j 8"`` rebuilt the four databases from synthesis and started the sign-off of
each with the release bars, followed by the project's own checks.

The disk filled during the ECO's sign-off, after the base had passed, and the ECO's run stopped writing its
layout export. Space was freed outside the checkout, and the three targets that the make runs after the base
(``make signoff-eco``, ``make DESIGN=rsv_slice8 signoff-derivative`` and ``make DESIGN=rsv_slice8_g1094
signoff-grade``, each with the same flags) then ran in the same checkout on the databases already built. ``signoff
run --release -j 8`` then ran once more on each of the four configurations, each with its own output folder.

Every database came out byte for byte as the runs before: the base, the ECO database and the derivative as in
release 1.1, and the grade as in run record *First layout of the speed grade* (``6_final.def`` and ``1_synth.v``
by checksum). The grade's ``1_synth.v`` is the derivative's. ``make views eco-views derivative grade`` in the same
checkout built the views of all four, each with its cell name, and the grade's LEF equals the derivative's in pins
and outline.

Results
-------

.. code-block:: text

   SIGNOFF PASS rsv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: PASS
   (ECO: disk full, stopped)
   SIGNOFF PASS rsv_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_count: PASS, the ECO changed 1.53% of the instances, within 4%
   own checks: PASS
   SIGNOFF PASS rsv_slice8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: PASS
   SIGNOFF PASS rsv_slice8_g1094: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: PASS

.. code-block:: text

   signoff run --release, base:
   SIGNOFF PASS rsv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run --release, ECO:
   SIGNOFF PASS rsv_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run --release, derivative:
   SIGNOFF PASS rsv_slice8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run --release, speed grade:
   SIGNOFF PASS rsv_slice8_g1094: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed on the four databases, and nothing is listed as pending. The separate release runs
gave the same figures as the make's runs, and the grade's figures are those of its development runs. A further
DRC draw on the grade (``--only drc --seed 2``, its own output folder) also passed. CI passed on the release
commit in 841 s from a clean clone with an empty home folder.

==================================  ==============  ==============  ==============  ==============
figure                              base            ECO             derivative      speed grade
==================================  ==============  ==============  ==============  ==============
clock period                        1,066.7 ps      1,066.7 ps      1,066.7 ps      914.286 ps
setup slack, SS                     +133.6 ps       +134.4 ps       +110.3 ps       +26.2 ps
hold slack, FF                      +9.2 ps         +8.4 ps         +4.2 ps         +1.0 ps
power on the workload, TT           136.7 mW        136.8 mW        163.7 mW        189.8 mW
SLVT share of cells                 2.19%           2.16%           1.96%           5.53%
hold cells, share of area           2.51%           2.60%           2.26%           2.61%
==================================  ==============  ==============  ==============  ==============

Worst paths of the grade
------------------------

=====  ======  ===============================================  ==================================================  ========
check  corner  start                                            end                                                 slack
=====  ======  ===============================================  ==================================================  ========
setup  SS      ``u_intake/g_descriptor[28].base_q[5]``          ``u_intake/near_base_q[3][4]``                      +26.2 ps
hold   FF      ``scan_in[11]``                                  ``u_engine_6/.../u_line_next_second/.../value[17]``  +1.0 ps
=====  ======  ===============================================  ==================================================  ========

Both are in ``clk_core``, the hold path in shift mode, and names are below ``u_slice/``. No endpoint fails in any
database, so no class has a failing endpoint. The worst setup path of the other three is as in release 1.1.

Not run
-------

The grade's DRC ran on the draws of its sign-off runs and one further seed, 168 of its 840 windows each, which may
overlap, so the rest of its die was not checked by the deck. The other three databases are unchanged since their
three draws of release 1.1.
