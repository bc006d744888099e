Stepping B0: the macro branch limit and the whole sign-off
==========================================================

B0's project clock check had failed on the layout of the repaired RTL (run record *Sign-off of the repaired
databases*): engine 2's transition bank reached 349.5 ps at SS, over B0's own bound of 345 ps on the latest
``clk_core`` pin. This record covers the flow change (commit ``15b2387``), the development layouts in
``build/`` and B0's whole sign-off in a clean clone at commit ``1295f00``.

Cause and change
----------------

The tree stage feeds a late macro branch from the net one level nearer the root, unless that net's driver lies
more than 140 um from the macro's clock pin. The limit came from the ECO database, whose tail buffer read
102.3 ps of slew at SS on a 179 um branch, against 89 ps on a 137 um one. On B0 it kept two branches on their
feeds, and the later one set the latest pin:

.. code-block:: text

   clock: u_slice/u_engine_1/u_transition/u_macro/clk kept on its feed, since clknet_3_1__f_clk lies 141.8 um from the pin
   clock: u_slice/u_engine_2/u_transition/u_macro/clk kept on its feed, since clknet_4_3__f_clk lies 143.8 um from the pin

The limit is now a setting, ``macro_branch_limit``: 140 um unless a design's settings give it, and 150 um in
B0's. The slice's two readings put a 150 um branch near 93 ps by straight-line interpolation. With it both
banks move one level nearer the root:

.. code-block:: text

   clock: u_slice/u_engine_1/u_transition/u_macro/clk fed from clknet_3_1__f_clk, -0.8 ps from the register mean (was 20.5)
   clock: u_slice/u_engine_2/u_transition/u_macro/clk fed from clknet_4_3__f_clk, -4.6 ps from the register mean (was 34.3)

No branch is kept on its feed any more. In the tree stage's estimate B0's 24 macro clocks lie between 9.8 ps
before and 16.8 ps after the register mean; the latest, replay bank 4, stays on its feed, as the stage
found no move that brought it nearer the mean.

The change reran the tree stage of every database. The base, the ECO database, A0, the grade and A1 came out
byte for byte as in run record *Sign-off of the repaired databases* (their DEFs' SHA-256 equal those listed
there), since no other branch lay between 140 and 150 um. B0's new DEF:

.. code-block:: text

   874e6c7ceb5d31e2b4cd2327820c82dedb90d781837b4665d36094a581717d7c  B0, development and clean clone

On the development database, the project's clock check at SS passed with the latest ``clk_core`` pin at
344.8 ps, replay bank 4's macro, and sign-off's slack and electrical groups passed (``--only
slack,electrical,clocks -j 8``; the clocks group was stopped before its end, since the whole run followed).

Whole sign-off
--------------

A clone at commit ``1295f00``, with ``build/`` linked to an empty folder, built A0 (which B0's frozen check
reads) and B0 from synthesis, and ``make DESIGN=rsv_slice8_b0 signoff-stepping-b0 SIGNOFF_FLAGS="--record -j
8"`` ran the whole sign-off (47 minutes) and the project's checks:

.. code-block:: text

   OPEN  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 17519 (at most 15600) [open: ...]
   SIGNOFF OPEN rsv_slice8_b0 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   clock_check: func SS clk_core: 20943 sinks, register mean 326.6, latest 344.8, skew 34.6 ps
   own checks: PASS

Every group but goals passed, DRC, LVS and routing among them, which had not run on B0 since release 1.4.
Goals is open on the pending item alone, the cell area, now 17,519 um2 against at most 15,600 um2 (17,627 um2
on the layout with the 140 um limit). The run wrote B0's figures to ``runs/signoff.csv``. The release 1.4
column below comes from that release's sign-off (run record *Release 1.4 sign-off of the six databases*).

=================================  ==================  ==================
figure                             B0, this run        B0, release 1.4
=================================  ==================  ==================
setup slack, SS                    +104.8 ps           +84.1 ps
hold slack, FF                     +6.7 ps             +5.9 ps
worst transition, SS               90.5 ps             92.6 ps
power on the workload, TT          138.3 mW            138.9 mW
IR drop, VDD and VSS               1.06%, 1.12%        1.31%, 1.35%
cell area                          17,519 um2          17,196 um2
synthesized cells                  76,185              74,216
placed cells                       116,459             113,873
latest ``clk_core`` pin, SS        344.8 ps            328.9 ps
SLVT share                         2.07%               1.27%
hold cells                         2.89%               2.61%
spare clusters                     71, worst 23.01 um  75, worst 23.73 um
=================================  ==================  ==================

No pin of B0 exceeds 90.5 ps of transition at SS (a data pin in the collector), so the two longer branches
stay within the 100 ps limit. Their exact slews at the macros' clock gates were not read out.

The latest pin passes B0's own bound by 0.2 ps and the specification's 350 ps limit by 5.2 ps.

Mutants
-------

B0's draw caught 30 of 30 and 19 of 20 in control. The survivor, 104, holds ``busy[other]`` at 1 in engine 5's
class-map enable, so the class map is enabled in every cycle. It cannot show at the ports, by reading
``rsv_walk_engine.sv``: the engine uses the class map's read data only in the cycle after a walk step, a walk
start or a table read, and in the cycle of each of these the enable was already set without the mutant (a walk
step's context was busy a cycle before, a starting slot held its hit for at least the three cycles of its
first line, and a table read sets the enable itself), with the same address. The extra reads change only the
macro's power. No test was added for it, and no proof ran. On A0, whose class map takes the enable at its
own pin, the sign-off's mutant check sets the same mutant 104 aside by rule, as one that changes only a RAM's
idle pins or unused reads, and draws another (run record *Release bars on the repaired databases*); on B0 the
enable drives the macro's clock gate, and the rule does not take it.

Not run
-------

No run with the release bars followed this run within this record. The exact slews at the two moved branches'
ends were not read out, and no further DRC seed ran.
