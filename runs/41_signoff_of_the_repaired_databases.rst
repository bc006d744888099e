Sign-off of the repaired databases
==================================

The six databases laid out from the repaired RTL (run record *RTL repair: ACTIVE, the waiting hit's context
and PAUSE, and the layouts laid out anew*) were signed off whole, one at a time, in a clone of the repository
with ``build/`` linked to an empty folder.

Procedure
---------

The clone was made at commit ``df4e20d`` and ``make signoff SIGNOFF_FLAGS="--release --record -j 8"`` started.
It rebuilt the six databases from synthesis and their hand-off views, with every drop-in LEF equal to A0's, and
then stopped at each sign-off at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures that the record check compares had moved with the new layouts, so the record had to be written
first, in runs without the release bars. The same make also ran the project's checks on A0, and its clock
check failed: the latest ``clk_core`` register reached 359.0 ps at SS, over 350 ps. A0's trunk padding was
then bounded by a 342 ps ceiling (commit ``e8123b9``), and the clone was moved to that commit. That commit
changes only A0's settings, so the base and the ECO database kept their layouts, and the eight-engine
databases were rebuilt in the clone with their views. Each database then ran its own make target with
``SIGNOFF_FLAGS="--record -j 8"``: the whole sign-off, then the project's checks. The base's run started while
the clone was still at ``df4e20d`` and the ECO's after the move.

Every database came out byte for byte as its development run in ``build/`` of the working checkout.

.. code-block:: text

   SHA-256 of 6_final.def, in the clone and in development
   86f15b6ce6c94955f2cd6366dbacf52791c158229aaf4958b3611105774b7011  base
   ccf8accfdf1585847f98df0f5e00714f364789fbb08ee9dbca6d59e9ce58e095  ECO database
   46f475d4a6e07c9efe0dbe1291382fa4246d2b913681549a672122eecb6c60d1  A0, 937.5 MHz
   20dab0f3172d5fc33f7d3b918c985f766f14535b44a36a26d5fbad40f2c1cff6  speed grade
   a8c91309130434d46e1eb453881873716e8eca81ada9b2f0f939cf73dccc882c  A1
   1cc7bc0ee21d77348955bfbc0d4e42667b3d064f4efe83319b5e8f00f38d9e58  B0

Results
-------

.. code-block:: text

   SIGNOFF PASS rsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS rsv_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco_count: PASS, the ECO changed 1.53% of the instances, within 4%
   own checks: PASS
   SIGNOFF PASS rsv_slice8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS rsv_slice8_g1094: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS rsv_slice8_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: PASS
   B0, project checks alone: clock_check: MISS clk_core reaches u_slice/u_engine_2/u_transition/u_macro/clk
                             at 349.5 ps, over 345 ps; own checks: FAIL: clock_check.func.SS

==================================  ===========  ===========  ===========  ===========  ===========  ===========
figure                              base         ECO          A0           speed grade  A1           B0
==================================  ===========  ===========  ===========  ===========  ===========  ===========
clock period                        1,066.7 ps   1,066.7 ps   1,066.7 ps   914.286 ps   1,066.7 ps   1,066.7 ps
setup slack, SS                     +150.9 ps    +151.8 ps    +97.1 ps     +42.5 ps     +97.1 ps     +109.9 ps
hold slack, FF                      +6.8 ps      +3.1 ps      +4.8 ps      +7.1 ps      +4.8 ps      +5.3 ps
power on the workload, TT           136.2 mW     136.2 mW     163.4 mW     189.8 mW     163.4 mW     138.4 mW
cell area                           13,255 um2   13,342 um2   17,463 um2   17,382 um2   17,463 um2   17,627 um2
==================================  ===========  ===========  ===========  ===========  ===========  ===========

B0's slack figures come from run 40's slack group on the same DEF, and its power and cell area from the
size, placement, power, drop, goals, frozen and clocks groups run alone in the clone (``--only``, ``-j 4``).
There size, placement, frozen, power (138.4 mW against at most 155.0 mW), drop (1.05% on VDD, 1.16% on VSS)
and clocks passed. Goals failed on the cell area (17,627 um2 against at most 15,600 um2, the pending item) and
could not judge the bench and setup goals, whose figures come from groups that the run left out. B0's project
checks, run alone in the clone, failed only the clock check at SS (engine 2's transition bank at 349.5 ps,
over B0's own 345 ps), as the README's open points describe.

Each run wrote its figures to ``runs/signoff.csv`` in the clone, and its record check was not applicable
("16 figures were written to runs/signoff.csv, not compared"). The file is committed with these figures, and
B0's rows keep those of release 1.4 until B0's whole sign-off runs.

Not run
-------

No run with the release bars followed, so no figure of these runs was compared with the record. Sign-off's
DRC drew only its default windows on each database, and no further seed ran. The testbench's cases for
mutants 4 and 105 (commit ``215cd68``) came after these runs, so their function groups ran on the testbench
before them. CI, which runs the slice's lock, design, bench, coverage and mutant checks, ran on that commit.
