Release bars on the repaired databases
======================================

This run put the repaired databases through the release bars, which compare every figure with the record
(``runs/signoff.csv``) that the whole sign-offs of run records *Sign-off of the repaired databases* and
*Stepping B0: the macro branch limit and the whole sign-off* wrote. It ran at commit ``333e254`` and was
stopped after four of the six databases for lack of time, so it gives no release.

Procedure
---------

The commit was cloned into a new folder beside the project, with ``build/`` linked to an empty folder. A
script there first built the six databases from synthesis in two chains side by side (the base, its ECO and
the grade; A0, A1 and B0), each stage with its usual thread count, and then ran ``make signoff
SIGNOFF_FLAGS="--release -j 8"``. The make checked the disk (87 GB free, 60 GB needed), found the databases
up to date, wrote the hand-off views of each, compared the drop-in levels' LEF with A0's, and ran ``signoff
run --release`` on each configuration in turn, each in its own output folder under ``build/signoff/``, each
followed by the project's own checks. The script started at 17:40 and the builds ended at 17:54. Each
eight-engine sign-off took about 52 minutes and its project checks about 12 more, so the last two would have
ended near 23:30. The make was stopped at 21:50, five seconds into A1's sign-off, once the grade's project checks had ended.

All six databases came out byte for byte as their development runs and as runs 41 and 42:

.. code-block:: text

   SHA-256 of 6_final.def in the release checkout, equal to the development runs
   86f15b6ce6c94955f2cd6366dbacf52791c158229aaf4958b3611105774b7011  base
   ccf8accfdf1585847f98df0f5e00714f364789fbb08ee9dbca6d59e9ce58e095  ECO database
   46f475d4a6e07c9efe0dbe1291382fa4246d2b913681549a672122eecb6c60d1  A0, 937.5 MHz
   20dab0f3172d5fc33f7d3b918c985f766f14535b44a36a26d5fbad40f2c1cff6  speed grade
   a8c91309130434d46e1eb453881873716e8eca81ada9b2f0f939cf73dccc882c  A1
   874e6c7ceb5d31e2b4cd2327820c82dedb90d781837b4665d36094a581717d7c  B0

The netlists (``6_final.v``) are equal as well.

Results
-------

.. code-block:: text

   SIGNOFF PASS rsv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: PASS
   SIGNOFF PASS rsv_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_count: PASS, the ECO changed 1.53% of the instances, within 4%
   own checks: PASS
   SIGNOFF PASS rsv_slice8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: PASS
   SIGNOFF PASS rsv_slice8_g1094: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: PASS
   signoff: metal stepping A1, log in build/signoff_rsv_slice8_a1.log     (stopped)

The record check passed on each of the four (18 or 19 items), so their figures lie within 2% of
``runs/signoff.csv``. The mutant checks ran on the final testbench: the base and the ECO database caught 29 of
30 and 19 of 20, their survivors being 24 and 90, which cannot show at the ports (see the README's open
points), and A0 and the grade caught 30 of 30 and 20 of 20. On A0 and the grade the check set mutant 104
aside by rule, as one that changes only a RAM's idle pins or unused reads, and drew another; on B0 the same
mutant survived its whole sign-off (run record *Stepping B0: the macro branch limit and the whole sign-off*).
The excerpts of these four runs are in ``signoff/reports/``, and those of A1 and B0 remain from runs 41 and 42.

CI
--

CI ran ``.ci/run`` on commit ``38ebf40``, which has the release's code and further documents, from a clean
clone with ``build/`` linked to an empty folder and an empty home, while the release's views were written and
its first sign-off ran beside it. It passed in 1,143 s of ``make ci``, in 19 steps:

=====================================  =======  =====================================  =======
step                                   time     step                                   time
=====================================  =======  =====================================  =======
slice: lock, design, bench, coverage,  252 s    eight-engine: early sign-off           191 s
mutants
slice: engine unit testbench           10 s     grade: lock, design                    7 s
slice: flow to global placement        27 s     B0: synthesis of the patched copy      13 s
slice: floorplan and scan check        20 s     B0: flow to global placement           20 s
slice: early sign-off                  167 s    B0: floorplan and scan check           24 s
slice: equivalence                     19 s     B0: spare check                        6 s
eight-engine: lock, design, bench      57 s     B0: early sign-off                     181 s
eight-engine: flow to global           30 s     B0: equivalence                        28 s
placement
eight-engine: floorplan and scan       21 s     B0: lock, design, bench                65 s
check
eight-engine: spare check              5 s      \
=====================================  =======  =====================================  =======

Not run
-------

A1 and B0 did not run with the release bars, so no release number was given and release 1.4 stays the last
release. Their whole sign-offs with ``--record`` passed (A1) and ended open on B0's pending cell area (B0) in
runs 41 and 42, on the same DEFs. Sign-off's DRC drew its default windows only. B1 is not part of this run and
was not rebuilt.
