Release 1.1 sign-off of the three databases
===========================================

Release 1.1 is commit ``59e2eef``. It adds the eight-engine derivative, the ECO's new hold repair (run record
*ECO hold padding beyond the margin*) and a testbench that gives the same traffic in both simulators and
serves both levels. The commit was cloned into a new folder beside the project, with ``build/`` linked to an
empty folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` rebuilt the three databases from synthesis
and ran the sign-off of each with the release bars, followed by the project's own checks. The make took
98 minutes. ``signoff run --release -j 8`` then ran once more on each of the three configurations in the same
checkout, each with its own output folder, on the databases that the make had built.

The slice's synthesis and its base database came out byte for byte as in release 1.0 (``1_synth.v`` and
``6_final.def`` by checksum), and the ECO database and the derivative came out byte for byte as in the
runs before this one.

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
   make signoff exit 0

   signoff run --release, base:
   SIGNOFF PASS rsv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run --release, ECO:
   SIGNOFF PASS rsv_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run --release, derivative:
   SIGNOFF PASS rsv_slice8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed on the three databases, and nothing is listed as pending. The separate release
runs gave the same figures as the make's runs.

=================================  ================  ================  ================
figure                             base              ECO               derivative
=================================  ================  ================  ================
setup slack, SS                    +133.6 ps         +134.4 ps         +110.3 ps
hold slack, FF                     +9.2 ps (5 ps)    +8.4 ps (10 ps)   +4.2 ps (10 ps)
worst slew, SS                     127.1 ps (140)    93.4 ps (100)     96.2 ps (100)
clk_core mean, SS / TT / FF        320.5 / 241.4 /   320.5 / 241.4 /   324.1 / 241.6 /
                                   196.9 ps          196.9 ps          195.2 ps
latest clk_core sink, SS           331.7 ps          331.7 ps          341.5 ps
skew, func and shift, SS           46.2 ps           46.2 ps           44.7 ps
static drop, VDD / VSS             1.30% / 1.39%     1.30% / 1.39%     1.46% / 1.51%
power on the workload, TT          136.7 mW          136.8 mW          163.7 mW
SLVT share / hold-cell area        2.19% / 2.51%     2.16% / 2.60%     1.96% / 2.26%
cells at synthesis / placed        61,786 / 83,855   61,786 / 85,139   74,214 / 109,855
die area                           67,324 um2        67,324 um2        78,953 um2
instances changed (eco_count)      -                 1.53%             -
walked verdicts per 1,000 cycles   187.5 (31.25 per  187.5             250.0 (31.25 per
                                   engine)                             engine)
coverage, lines / branches         100% / 100%       100% / 100%       99.8% / 99.7%
mutants, all / control             29 of 30 /        29 of 30 /        30 of 30 /
                                   20 of 20          20 of 20          20 of 20
=================================  ================  ================  ================

The derivative's worst slew is at the input of a macro clock branch's tail buffer. Its workload run offered
568.3 hits per 1,000 cycles and gave 4,000 walked verdicts and no error verdict in its window, and the
tables and errors runs walked every group from 0 to 63. Its latency run checked 909 verdicts within 2N + 12
with a worst margin of one cycle.

The mutant that survives in the slice is bit 5 of engine 2's group register stuck at 0, which no input can
reach, as in release 1.0. The derivative's rtl check rests 5 of 65,983 compare points on 64 random runs of
20,000 cycles (the slice's, 10 of 54,594), and its DRC ran on 168 of the die's 840 windows (the slice's, 141
of 704).

Further DRC draws
-----------------

After the sign-off, the drc check alone ran once more on each database of the release checkout with
another seed, each with its own output folder (``signoff run CONFIG --only drc --seed N -j 4``). Before the
release, the same check had run with a third seed on each database in the development folder, whose DEFs
are the same as the release's by checksum (its GDS files were streamed from them there).

==============  ===========================  ==========  ===========  =============
database        windows a draw               default     release      development
                                             seed        checkout     folder
==============  ===========================  ==========  ===========  =============
base            141 of 704                   pass        seed 3 pass  seed 2 pass
ECO             141 of 704                   pass        seed 3 pass  seed 2 pass
derivative      168 of 840                   pass        seed 2 pass  seed 3 pass
==============  ===========================  ==========  ===========  =============

Each draw passed with no marker beyond the rules that stock blocks break. The draws may overlap, and the
reports do not name the windows, so the three draws of each database cover at most 423 of the slice's 704
windows and 504 of the derivative's 840. The rest was not checked by the deck.

Views
-----

After the sign-off, ``make views eco-views derivative`` in the same checkout wrote the hand-off views of the
three databases. Each view build passed its corner order check and its name check, and the ECO's abstract
kept the base's pins and outline.

.. code-block:: text

   view_names: PASS, 9 views name rsv_slice
   compare_lef: PASS, 842 pins and the outline (213.3 BY 315.63) are equal
   view_names: PASS, 9 views name rsv_slice
   view_names: PASS, 9 views name rsv_slice8

The name check was seen to fail on a copy of the derivative's views whose LEF named ``rsv_slice``.
