Base and ECO sign-off
=====================

``make signoff`` rebuilt nothing (the stages were current at a13dcc1) and ran the whole base run, the
project's checks on the base, the whole ECO run and the project's checks on the ECO database, in that order,
with ``--record`` and four to eight cores.

The base passed every check. The clock tree padded one buffer less than in runs 14 puts the mean core
insertion at 320.5 ps at SS, 241.4 ps at TT and 196.9 ps at FF, with the latest sink at 331.7 ps.

The ECO stage found on the base's routed wires no hold end and 567 pins over the ECO's 100 ps, all of them
on data nets, so the estimate from the base's margins was about one buffer for each such net, some 600 to
1,100 instances. Repair added 1,033 buffers in 1,027 nets and resized none, and a second round was not
needed. The ECO run failed only its sdc check.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 218 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 283 s
   FAIL  sdc          20 of 22 items passed, 1383 s
           fail limits/func: set_max_transition: 0.14 (at most 0.1)
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL rsv_slice_eco (not signed off): 28 passed; failed: sdc

The ECO's constraints lowered the transition limit on the clocks' data paths only, while the base
constraints had since moved their 140 ps limit onto the design, which the sign-off command reads. The ECO
constraints now set 100 ps on the design. That change was judged by ``--only sdc,electrical`` on the same
ECO database, not by a new whole run.

==================================  ================  ================
figure                              base              ECO
==================================  ================  ================
setup / hold slack (worst corner)   +133.6 / +9.2 ps  +133.3 / +4.2 ps
hold uncertainty                    5 ps              10 ps
transition limit                    140 ps            100 ps
cell area                           13,123 um2        13,199 um2
instances added / resized / moved   -                 1,033 / 0 / 0 (1.23%)
hold cells, share of cell area      2.51%             2.50%
SLVT share                          2.19%             2.16%
static drop                         1.39%             1.40%
power                               136.7 mW          136.8 mW
whole run                           SIGNOFF PASS      FAIL (sdc)
==================================  ================  ================

The figures of power and drop rest on the SRAMs' typical view and on the stated macro power, so they are
estimates.
