Sign-off of the start-order repair
==================================

The six databases laid out from the RTL with the start-order repair (run record *Start order of waiting hits:
repair, directed case and layouts*) were signed off whole, one at a time, with ``--record -j 8``, on the
development layouts in ``build/`` of the working checkout. B0's and the base's first runs showed a late macro
clock pin, so both were laid out again and signed off a second time, the base with its ECO database.

Procedure
---------

Each database ran ``signoff run signoff/NAME.toml --record -j 8`` and then the project's checks with the
arguments of its make target (``make own-checks``, as in ``signoff-derivative``, ``signoff-stepping``,
``signoff-stepping-b0``, ``signoff-grade``, ``signoff-base`` and ``signoff-eco``). The project's checks of one
database ran beside the next database's sign-off, so two sign-offs never overlapped. A0, A1, B0's first run and
the grade started at commit ``b436309``, and the base, the ECO database and B0's second run at ``be83b43``,
which changes only the tree stage of B0's flow. The sign-off's inputs (configurations, constraints, RTL,
testbench, model) are the same at both commits.

A clean clone at ``b436309``, with ``build/`` linked to an empty folder, rebuilt all six databases from
synthesis, and each came out byte for byte as its development run:

.. code-block:: text

   SHA-256 of 6_final.def, in the clean clone and in development, commit b436309
   d59f7ab5d2ab65e5b86d9d1fee2fdbe7494944684f5ecf07785e38297d1910fe  base
   2c42e3a9d043862556c0729f32a3d73ed3b20ce66bbdddb3b048f6d6490d02ed  ECO database
   9acd749e1ef0d4e939aa6d488209b98af7ef905e879309663457b74b6d76bd4d  A0, 937.5 MHz
   8dcd4dacda0e593735d4b4c711ced5e17482082ea66247051dbe484caade1f77  speed grade
   8d000418f51ab656dcbd10a90822ad22113db6a6cf226e790ab339d35cdd4074  A1
   927b9ef0a3d3a34b73c2001e35e92f146a49a5e94c274e227835c001556f374d  B0, before commit be83b43

B0's first run
--------------

B0's first whole sign-off ended in SIGNOFF OPEN on its pending cell area alone (17,406 um2), but its project
checks failed the clock check:

.. code-block:: text

   clock_check: MISS clk_core reaches u_slice\/u_engine_1\/u_transition\/u_macro/clk at 364.7 ps, over 345 ps
   own checks: FAIL: clock_check.func.SS

Engine 1's transition bank lay 171.3 um from the net one level nearer the root, over B0's 150 um branch limit,
so its branch stayed on its feed, 58.2 ps after the register mean in the flow's estimate. Commit ``be83b43``
lets such a branch take the tree net at the same depth whose driver lies nearest the pin within the limit, on
B0 alone: the bank took ``clknet_3_6__f_clk`` and arrived 7.8 ps from the mean. B0 was laid out again from its
tree stage, its project checks passed with the latest ``clk_core`` pin at 341.9 ps at SS, and its slack and
electrical groups passed alone (setup +142.4 ps, hold +5.2 ps) before its second whole sign-off.

Results
-------

.. code-block:: text

   SIGNOFF PASS rsv_slice8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS rsv_slice8_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS rsv_slice8_g1094: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: PASS
   OPEN  goals        7 of 8 items passed, 0 s
   SIGNOFF OPEN rsv_slice8_b0 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS rsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS rsv_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco_count: PASS, the ECO changed 1.49% of the instances, within 4%
   own checks: PASS

B0's open goal is its cell area, 17,406 um2 against at most 15,600 um2, the pending item.

==================================  ===========  ===========  ===========  ===========
figure                              A0           speed grade  A1           B0
==================================  ===========  ===========  ===========  ===========
clock period                        1,066.7 ps   914.286 ps   1,066.7 ps   1,066.7 ps
setup slack, SS                     +89.8 ps     +27.5 ps     +89.8 ps     +142.4 ps
hold slack, FF                      +5.2 ps      +3.9 ps      +5.2 ps      +5.2 ps
worst transition, SS                75.4 ps      81.9 ps      75.4 ps      93.5 ps
latest ``clk_core`` pin, SS         345.1 ps     342.9 ps     345.1 ps     341.9 ps
power on the workload, TT           163.4 mW     189.7 mW     163.4 mW     138.0 mW
cell area                           17,449 um2   17,246 um2   17,449 um2   17,406 um2
mutants, all and control            30/30 20/20  30/30 20/20  30/30 20/20  30/30 19/20
==================================  ===========  ===========  ===========  ===========

==================================  ===========  ===========
figure                              base         ECO
==================================  ===========  ===========
setup slack, SS                     +136.0 ps    +125.9 ps
hold slack, FF                      +3.0 ps      +0.4 ps
worst transition, SS                126.2 ps     98.5 ps
latest ``clk_core`` sink, SS        328.6 ps     328.6 ps
power on the workload, TT           136.1 mW     136.1 mW
cell area                           13,258 um2   13,345 um2
mutants, all and control            30/30 19/20  29/30 19/20
==================================  ===========  ===========

The ECO database's hold slack at FF is 0.4 ps over its 10 ps uncertainty, and its worst transition 1.5 ps
under its 100 ps limit. Its mutant 24, bit 5 of engine 2's slot group held at 0, survived, where the base's
run set it aside by rule.

A1's frozen check held the base layers, the clock tree, the pins, the pin order, the outline and M8, M9, V7
and V8 (9 of 9 items), and its goals counted no cell added, removed, resized or moved and 24 nets rerouted.
Its DRC deck drew 2 of the 17 windows that the change's old and new wiring touch. Four further draws of the
drc group alone (``--only drc --seed N -j 3``, seeds 2 to 5) passed, each with 0 violations on 168 of 840
windows, and ``scripts/change_windows.py`` counts 9 of the 17 windows drawn in the five runs; (8,0), (8,1),
(8,3), (8,4), (9,1), (9,2), (9,3) and (9,6) were not drawn.

The base's first whole sign-off, on the layout of commit ``b436309``, ended in SIGNOFF PASS, but its project
checks failed the clock check (engine 3's transition bank at 362.1 ps at SS, over 350 ps), and the ECO
database's sign-off on the same base was stopped. Commit ``8d8e7a4`` mends the base's tree and scan inputs as
its message gives. On the way, the layout with the new branch feed and a BUFx4 trunk pad read its latest
register at 350.5 ps, the one with a bounded BUFx12f pad missed hold at four scan input paths by up to 2.5 ps
(with a 2 ps and with an 8 ps hold margin), and the one with an HB1 delay cell on each scan input drove those
nets at 169 ps, over the base's 140 ps. Their slack, electrical and project checks ran in a clone of their
own. The base's and the ECO's whole sign-offs then ran on the layouts of ``8d8e7a4``.

A0, the grade and B0, rebuilt at commit ``ce83ccf`` from copies of their builds, whose settings changed with
commits ``be83b43`` and ``8d8e7a4``, came out byte for byte as the databases signed off here, and so does
A1, which starts from A0's DEF.

Not run
-------

No run with the release bars followed, so no figure of these runs was compared with the record. The A1
windows listed above were not drawn by the deck. The base and the ECO database were not rebuilt in a clean
clone after commit ``8d8e7a4``; their sign-offs ran on the layouts of the clone in which that commit's settings
were tried, copied into the working checkout. The power split of ``scripts/power_breakdown.py`` was not run on
these layouts.
