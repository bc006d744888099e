Release 1.4 sign-off of the six databases
=========================================

Release 1.4 is commit ``0c46e0c``. It adds the full-layer stepping B0 of the eight-engine slice at 937.5 MHz
(run records *Stepping B0, attempt 1: macro clock gates* to *Stepping B0, attempt 4: hold margins of the clock
tree and route stages*). The commit was cloned into a new folder beside the project, with ``build/`` linked to
an empty folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` checked the disk (74 GB free, 60 GB
needed), rebuilt the six databases from synthesis and ran ``signoff run --release`` on each configuration in
turn, each in its own output folder under ``build/signoff/``, each followed by the project's own checks. The
make started at 14:49 and ended at 18:43 with exit status 2, because B0's sign-off ended in SIGNOFF FAIL (below).

Every database came out byte for byte as its development run. The base, the ECO database, A0, the speed grade
and A1 are those of release 1.3, so the shared stages that B0 changed (the macro branches of the clock tree
and the hold and slew stage after routing, both behind B0's settings) left them unchanged.

.. code-block:: text

   SHA-256 of 6_final.def in the release checkout, equal to the development runs
   1a69e62547e3d8be6646b087c1086383ec795a2ec5b5f71547cf35d496f1c54c  base, as in release 1.3
   9c8916babee23d89ff71da2688d0379ec0587c475088201adb88d0d5a9e2c538  ECO database, as in release 1.3
   a5893f13384aeb9fffee04d05ca18fb05f4b896e16214052299feedb1b3e976e  A0, 937.5 MHz, as in release 1.3
   5adc96cf344bef7db8218ec2277eda8f4f287b59eb6f6bfed8aa2ffd54d819e5  speed grade, as in release 1.3
   ddfdfcc45d34295b7c511cee90769f49cf73cd44619c4474278d554f3ecd7e6f  A1, as in release 1.3
   3e0693636782229561a9e518bfc2dce363fd2eacfe4496fa65e7580fb23dc06e  B0, as in its development run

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
   SIGNOFF PASS rsv_slice8_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: PASS
   FAIL  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 17196 (at most 15600) [open: 17,196 um2 against at most 15,600 ...]
   SIGNOFF FAIL rsv_slice8_b0 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   own checks: PASS

The record check passed on every database: the release figures lie within 2% of runs/signoff.csv, which the
development runs wrote. B0 passed 29 checks, its record among them, and failed only the goal on cell area,
which is the open item of its pending list (17,196 um2 against at most 15,600 um2). The release bars allow no
open item, so B0's verdict is SIGNOFF FAIL, and B0 is released on this database with the item open. Its power
(138.9 mW against at most 155.0 mW), setup margin (+84.1 ps against at least +30 ps) and every limit of A0 are
met.

==================================  ===========  ===========  ===========  ===========  ===========  ===========
figure                              base         ECO          A0           speed grade  A1           B0
==================================  ===========  ===========  ===========  ===========  ===========  ===========
clock period                        1,066.7 ps   1,066.7 ps   1,066.7 ps   914.286 ps   1,066.7 ps   1,066.7 ps
setup slack, SS                     +133.6 ps    +134.4 ps    +103.0 ps    +48.6 ps     +103.0 ps    +84.1 ps
hold slack, FF                      +9.2 ps      +8.4 ps      +5.9 ps      +7.7 ps      +5.9 ps      +5.9 ps
power on the workload, TT           136.7 mW     136.8 mW     163.5 mW     190.9 mW     163.5 mW     138.9 mW
cell area                           13,124 um2   13,214 um2   17,047 um2   17,072 um2   17,047 um2   17,196 um2
==================================  ===========  ===========  ===========  ===========  ===========  ===========

CI
--

CI ran ``.ci/run`` on commit ``b8dbbea``, which has the release's code and further documents, from a clean
clone with ``build/`` linked to an empty folder and an empty home, while the release's sign-off ran beside it.
It passed in 1,022 s of ``make ci`` (17 minutes in all). Each step's time:

=====================================  =======  =====================================  =======
step                                   time     step                                   time
=====================================  =======  =====================================  =======
slice: lock, design, bench, coverage,  212 s    eight-engine: early sign-off           165 s
mutants
slice: engine unit testbench           7 s      grade: lock, design                    6 s
slice: flow to global placement        23 s     A1: patched copy                       0 s
slice: floorplan and scan check        21 s     A1: lock, design                       6 s
slice: early sign-off                  154 s    B0: synthesis of the patched copy      10 s
slice: equivalence                     19 s     B0: flow to global placement           17 s
eight-engine: lock, design, bench      42 s     B0: floorplan and scan check           22 s
eight-engine: flow to global           29 s     B0: spare check                        5 s
placement
eight-engine: floorplan and scan       23 s     B0: early sign-off                     189 s
check
eight-engine: spare check              5 s      B0: equivalence                        21 s
\                                               B0: lock, design, bench                46 s
=====================================  =======  =====================================  =======

Not run
-------

A second ``signoff run --release`` of each configuration after the make was not run. The make's runs are the
release runs. The hand-off views were built in the development folder (``make stepping-b0``, B0's LEF equal
to A0's), not in the release checkout. Sign-off's DRC drew its default windows only on every database.
