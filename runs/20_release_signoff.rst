Release 1.0 sign-off of both databases
======================================

Release 1.0 is commit ``bad1a0b``. It adds to the run before it the tests that catch the last three
surviving mutants, with the exact idle-block latency and the crossbar's grant bound in the specification,
the engines' dispatch checks held until the reset has acted, simulator scripts that fail on an error line,
the pin order file, the views of both databases and the at-speed capture check. The RTL's synthesis and both
databases are the same as in the run before.

The commit was cloned into a new folder beside the project, with ``build/`` linked to an empty folder.
``make signoff SIGNOFF_FLAGS="--record -j 8"`` rebuilt both databases from synthesis and ran the whole
sign-off of each and then the project's own checks. ``signoff run --release -j 8`` then applied the release
bars to each configuration.

Results
-------

.. code-block:: text

   make signoff, base:
   SIGNOFF PASS rsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: PASS
   make signoff, ECO:
   SIGNOFF PASS rsv_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco_count: PASS, the ECO changed 3.21% of the instances, within 4%
   own checks: PASS
   signoff run --release, base:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run --release, ECO:
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 304 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsv_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed on both databases, and nothing is listed as pending.

=================================  ================  ================
figure                             base              ECO
=================================  ================  ================
setup slack, SS                    +133.6 ps         +133.5 ps
hold slack, FF                     +9.2 ps (5 ps)    +10.0 ps (10 ps)
worst data-net slew, SS            127.1 ps          93.3 ps
clk_core mean, SS / TT / FF        320.5 / 241.4 /   320.5 / 241.4 /
                                   196.9 ps          196.9 ps
skew, func and shift, SS           46.2 ps           46.2 ps
static drop, VDD / VSS             1.30% / 1.39%     1.30% / 1.40%
power on the workload, TT          136.7 mW          136.8 mW
SLVT share / hold-cell area        2.19% / 2.51%     2.12% / 3.21%
cells added / resized / moved      -                 2,693 / 0 / 0
instances changed (eco_count)      -                 3.21%
coverage, lines and branches       100% / 100%       100% / 100%
mutants, all / control             29 of 30 /        29 of 30 /
                                   20 of 20          20 of 20
=================================  ================  ================

Mutants
-------

The new tests catch the three survivors of the run before: the crossbar's round-robin order, by a hit on an
idle engine held to 2N + 12 while another engine requests the same bank in three cycles in a row; the
dispatch bypass, by 96 hits of an idle block checked at their exact cycle (2N + 9); and the engine-0 slot
test, by replaying one engine's traffic on another and requiring the same verdict cycles.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 23 (all): rtl/rsv_walk_engine.sv:590: u_engine_2.g_engine.next_group[11] stuck at 0 (Yosys's $dff, pin Q, bit 5 of 6)
   all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The one survivor, bit 5 of engine 2's group register stuck at 0, cannot change an output, because engine 2
takes only groups 16 to 23. A run of the mutant check alone (``--only``) proved it equivalent in 26 s. In
the whole runs and the release runs here its proof did not finish within the command's time, so it counts as
a survivor, within both bars.
