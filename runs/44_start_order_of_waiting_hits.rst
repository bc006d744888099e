Start order of waiting hits: repair, directed case and layouts
==============================================================

A younger hit could take an engine's free context ahead of an older hit that waited in the same engine, so the
RTL that every level shares was mended, the latency run gained a case for it, and the six databases were laid
out anew from synthesis. This record covers the fault, the failing and passing runs of the new case, the
development layouts in ``build/`` at commits ``7031ab0`` (RTL), ``898b762`` (A1's stage), ``324d5fe``
(testbench) and ``b436309`` (the grade's spare reach), and their slack and electrical groups.

Fault and repair
----------------

Each engine holds its waiting hits in two next-walk slots. A free context took the oldest slot whose first
line had come back, and the line requests of the two slots do not leave in age order: a new hit's first line
is requested at once, ahead of a waiting slot's pending first-line request, and slot 0's requests rank above
slot 1's. When an older hit arrived in the cycle in which the walking context loaded its request for the line
before, the older hit's first-line request had to wait, and a younger hit one cycle later had its line
requested first. Its line returned first, the free context started it, and the older hit waited for the
younger one's whole walk.

A free context now starts only the older of the two slots, once that slot's first line is there and its second
line has been requested (``rsv_walk_engine.sv``, the start slot is chosen by age alone). The request order is
unchanged, so an older hit whose lines come back second waits a cycle or two for them, and the younger hit
waits behind it. The reasoning of run record *RTL repair: ACTIVE, the waiting hit's context and PAUSE, and the
layouts laid out anew* on a slot started again before its earlier second line returns rests on a slot's
readiness, which is unchanged, and still holds.

Directed case
-------------

The latency run now ends its directed part with an older and a younger hit on every engine at once. Column 0
walks every byte to the packet start, a long walk takes one context of each engine, and the older hit (17 to 48
bytes) and the younger hit (49 to 96 bytes) follow one cycle apart, at offsets of 20 to 85 cycles after the
long walk at six engines (20 to 83 at eight), two periods of its line requests. The older hit's verdict must
come within 2N + 16, the bench's bound for a hit on an engine that already walks, and before the younger one's,
and the younger hit's verdict within 2N + 12 of the first context that frees.

On the RTL before commit ``7031ab0`` (``BENCH_RTL_DIR`` pointing at a copy of it), the case failed on both tops
with seeds 1, 2 and 3, two trials a run, one line-request phase seen in both periods. The younger hits came at
exactly 2N + 9, so they started at once. Seed 1:

.. code-block:: text

   six engines
   ERROR oldest-hit trial 2, engine 4, older hit 66 cycles after the long walk: verdict after 258 cycles,
         limit 112 for 48 bytes, younger hit's after 161 cycles for 76 bytes
   ERROR oldest-hit trial 3, engine 1, older hit 34 cycles after the long walk: verdict after 228 cycles,
         limit 102 for 43 bytes, younger hit's after 141 cycles for 66 bytes
   run latency failed with 2 errors
   eight engines
   ERROR oldest-hit trial 0, engine 1, older hit 28 cycles after the long walk: verdict after 212 cycles,
         limit 72 for 28 bytes, younger hit's after 155 cycles for 73 bytes
   ERROR oldest-hit trial 0, engine 5, older hit 60 cycles after the long walk: verdict after 206 cycles,
         limit 52 for 18 bytes, younger hit's after 169 cycles for 80 bytes
   run latency failed with 2 errors

After the repair:

.. code-block:: text

   oldest waiting hit: 11 trials on 6 engines, offsets 20 to 85, older hits' verdicts after 2N + 9 to 2N + 12, 0 late or overtaken
   oldest waiting hit: 8 trials on 8 engines, offsets 20 to 83, older hits' verdicts after 2N + 9 to 2N + 12, 0 late or overtaken

All twelve runs passed at six and eight engines, the latency run gave equal counts in both simulators
(148,421 cycles, 3,580 verdicts and 3,559 walks at six engines; 218,995, 5,841 and 5,820 at eight), and the
patched benches of A1, B0 and B1 passed all twelve. The case adds 6,226 cycles to the latency run at six engines
and 5,556 at eight. The younger hit's bound was seen to fail on the walk engine of release 1.4, which tied a
waiting hit to one context (317 cycles against 130). The case's checks on its stimulus, that each hit is
accepted in its planned cycle and that every hit is answered, were seen to fail on a copy of the testbench
that offered hits late and stalled verdicts.

The older hit's allowance of 4 cycles over the specification's 2N + 12 is the bench's, not the
specification's, and one trial a period covers the failing phase, so detection rests on two trials a run.

Layouts
-------

The six databases were laid out from synthesis at their outlines, pins and pin orders, with the flow's settings
unchanged. Synthesis gives 63,116 cells at six engines (62,926 before), 76,569 at eight (76,275), 76,682 for
B0's patched copy and 76,427 for A1's reference.

A1's stage stopped twice on the new A0:

* Bit 1's read data now comes down from the engines on M6 and M7 through two rebuffered nets, the last driven
  by a BUFx16f about 63 um from its flop. The change cuts that net, so removing its wiring changes M6, M7, V5
  and V6 as well, and the splice refused it (``def_wiring: FAIL, the change touches held layers M6 M7 V5
  V6``). The stage and A1's frozen check now hold M8, M9, V7 and V8, and the change's new wiring stays on M2
  to M5. A1 therefore changes thirteen masks (M1 to M7, V1 to V6) against nine before. Keeping the cut net's
  wiring on the side that stays connected, as B1's procedure does, was not tried on A1.
* The bits' gates were taken near the midpoint of each flop and its data driver, which put bit 1's inverter
  about 30 um from its flop: 110.3 ps at its D against the stage's 95 ps. They are now taken beside the flop,
  since the data net's driver already drives its wire there. The change then connects 13 spares and changes
  24 nets, with 71.9 ps worst slew, 555.7 ps setup and 82.6 ps hold through its nets.

On the grade, the tree stage's repair resized a buffer at the top edge and legalization moved it 26.6 um from
its nearest spare cluster, over the 25 um reach, so the spare check failed on the final DEF with 2 cells beyond
it. The grade's tree stage now sets such cells back as placement does (commit ``b436309``, the setting
``spare_pull_back_after_tree``): it moved three cells, and the farthest logic cell lies 24.00 um from a
cluster. The other levels do not take the step. A0's and B0's final DEFs lie within 24.23 and 23.22 um.

Each database's slack and electrical groups then ran alone (``--only slack,electrical -j 4``) on the
development layouts, and passed:

==============  ===================  ===================  ===================  ===================
database        setup slack, before  setup slack, after   hold slack, before   hold slack, after
==============  ===================  ===================  ===================  ===================
base            +150.9 ps            +132.6 ps            +6.8 ps              +3.7 ps
ECO             +151.8 ps            +132.6 ps            +3.1 ps              +6.8 ps
A0              +97.1 ps             +89.8 ps             +4.8 ps              +5.2 ps
speed grade     +42.5 ps             +27.5 ps             +7.1 ps              +3.9 ps
A1              +97.1 ps             +89.8 ps             +4.8 ps              +5.2 ps
B0              +104.8 ps            +136.5 ps            +6.7 ps              +6.0 ps
==============  ===================  ===================  ===================  ===================

The before column is that of run records *Sign-off of the repaired databases* and *Stepping B0: the macro
branch limit and the whole sign-off*. The whole sign-offs are in run record *Sign-off of the start-order
repair*.

Not run
-------

No proof covers the start order, only the directed case and the random runs. The coverage and mutant groups
ran only in the whole sign-offs.
