Release 1.3 sign-off of the five databases
==========================================

Release 1.3 is commit ``7f33572``. It adds spare cells to both eight-engine databases, a repair of hold and slew
after detailed routing in their flow, and the metal stepping A1 (run records *Spare cells and hold after
detailed routing in the eight-engine databases* and *Metal stepping A1 of the eight-engine slice*). The commit
was cloned into a new folder beside the project, with ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS="--release -j 8"`` rebuilt the five databases from synthesis and ran ``signoff run --release`` on
each configuration, each in its own output folder under ``build/signoff/``, followed by the project's own
checks. The disk held 87 GB free at the start. The make ran the base, the ECO database and the 937.5 MHz
database in turn. To finish within the session, it was then stopped during the 937.5 MHz database's project
checks, which went on to pass, and its two remaining targets ran in the same checkout with the same flags
(``make DESIGN=rsv_slice8_g1094 signoff-grade``, then ``make DESIGN=rsv_slice8_a1 signoff-stepping``), each
sign-off starting once the one before had ended, with its project checks beside the next sign-off.

Every database came out byte for byte as its development run (``6_final.def`` by checksum): the base and the
ECO database as in releases 1.1 and 1.2, and the two A0 databases and A1 as in the run records above.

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

The record check passed on every database: the release figures lie within 2% of runs/signoff.csv, which the
development runs wrote. The figures are those of the development runs (run records *Spare cells and hold
after detailed routing in the eight-engine databases* and *Metal stepping A1 of the eight-engine slice*).

==================================  ==============  ==============  ==============  ==============  ==============
figure                              base            ECO             A0, 937.5 MHz   speed grade     A1
==================================  ==============  ==============  ==============  ==============  ==============
clock period                        1,066.7 ps      1,066.7 ps      1,066.7 ps      914.286 ps      1,066.7 ps
setup slack, SS                     +133.6 ps       +134.4 ps       +103.0 ps       +48.6 ps        +103.0 ps
hold slack, FF                      +9.2 ps         +8.4 ps         +5.9 ps         +7.7 ps         +5.9 ps
power on the workload, TT           136.7 mW        136.8 mW        163.5 mW        190.9 mW        163.5 mW
SLVT share of cells                 2.19%           2.16%           1.62%           9.01%           1.62%
hold cells, share of area           2.51%           2.60%           2.37%           2.34%           2.37%
==================================  ==============  ==============  ==============  ==============  ==============

Further DRC draws
-----------------

Six further draws of the deck (``signoff run signoff/rsv_slice8_a1.toml --only drc --seed N`` for seeds 2 to
7, each with its own output folder) ran on A1, whose GDS is the release's by checksum of its DEF, and all
passed. ``scripts/change_windows.py`` mapped each draw's windows onto the 28 windows that A1's old and new
wiring touch (column and row of the die's 24 by 35 grid):

.. code-block:: text

   change_windows: the change's wiring, old and new, touches 28 windows
   development run (default draw): 9 of the change's: (6,12) (8,0) (8,9) (8,10) (9,4) (9,8) (10,0) (10,8) (11,7)
   seed 2: 7 of the change's: (7,11) (8,2) (8,8) (9,8) (10,7) (10,8) (11,7)
   seed 3: 5 of the change's: (6,10) (6,12) (8,8) (8,9) (8,10)
   seed 4: 11 of the change's: (6,10) (6,12) (7,10) (7,11) (7,12) (8,2) (8,5) (8,8) (9,0) (9,8) (10,8)
   seed 5: 7 of the change's: (8,5) (8,8) (8,9) (8,10) (10,0) (10,6) (10,7)
   seed 6: 10 of the change's: (6,10) (7,11) (7,12) (8,8) (8,9) (8,10) (9,8) (10,0) (10,7) (10,8)
   seed 7: 7 of the change's: (6,12) (7,11) (7,12) (8,1) (9,8) (10,0) (10,8)
   20 of the change's 28 windows drawn in 7 runs

Eight of the change's windows were not drawn by any of these runs: (6,11), (8,3), (8,4), (9,1), (10,1),
(10,4), (10,5) and (11,5). The deck's rules beyond the layer rules did not see them; the routing check holds
the whole die, those windows included, to the layer rules. Seed 6 gave 167 distinct windows for its 168
layouts, so two of its windows fell on one grid place by the median of their small shapes.

Not run
-------

A second ``signoff run --release`` of each configuration after the make was not run: the make's runs are the
release runs, with the release bars, and each took its own output folder. CI ran on the release commit from a
clean clone with an empty home folder and passed in 1,057 s.
