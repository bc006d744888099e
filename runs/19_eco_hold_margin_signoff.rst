ECO hold margin and whole sign-off from an empty build folder
=============================================================

The ECO found no hold miss at its 10 ps uncertainty in run 18 and so repaired none, which left the ECO
database with +4.2 ps at FF. Chip-level flat timing reads hold inside a block a few picoseconds worse than
the block alone, so the ECO now repairs hold to the 8 ps margin that the base flow's clock-tree stage keeps
(``flow/rsv_slice/eco.tcl``). The options that only the current router takes moved into the tool layer, and
the base database rebuilt byte for byte as before.

Commit ``0e33929`` was cloned into a new folder with ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_FLAGS="--record -j 8"`` rebuilt both databases from synthesis and ran the whole
sign-off of each, followed by the project's own checks. The clone lay outside the project's usual folder,
so the lock check had no locked files to compare there and is not applicable in this run. ``signoff lock``
in the project's folder passes on the same limits files.

ECO stage
---------

.. code-block:: text

   eco: 117 hold endpoints within the 8 ps margin and 567 pins over the ECO limits before repair
   [INFO RSZ-0038] Inserted 1033 buffers in 1027 nets.
   [INFO RSZ-0046] Found 119 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1660 hold buffers.
   eco: after round 1, 0 hold endpoints within the margin, 0 setup endpoints and 0 pins over the ECO limits

The hold repair reported 119 endpoints within the margin but added 1,660 delay cells (1,658 HB1xp67), close
to one on each of some 1,650 endpoints. A repair in a second round, after the slew buffers had been routed
and the wires extracted again, was tried on the same database and added 1,668, so the count does not come
from the estimated wires of the slew buffers. The router's hold repair pads endpoints that meet the margin
narrowly as well. The change stays within the 4% budget, and was kept.

Results
-------

.. code-block:: text

   SIGNOFF PASS rsv_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsv_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   capture: PASS, clk_lite rose exactly once in two capture pulses, from either value of lite_clock_enable
   eco_count: PASS, the ECO changed 3.21% of the instances, within 4%
   own checks: PASS

Both databases pass, and every project check passes on both, the new at-speed capture check included.

=================================  ================  ================  ================
figure                             base              ECO, run 18       ECO, this run
=================================  ================  ================  ================
setup slack, SS                    +133.6 ps         +133.3 ps         +133.5 ps
hold slack, FF                     +9.2 ps (5 ps)    +4.2 ps (10 ps)   +10.0 ps (10 ps)
worst data-net slew, SS            127.1 ps          93.4 ps           93.3 ps
cells added (sign-off, frozen)     -                 1,033             2,693
instances changed (eco_count)      -                 1.23%             3.21%
hold cells, share of cell area     2.51%             2.50%             3.21%
SLVT share                         2.19%             2.16%             2.12%
static drop, VDD / VSS             1.30% / 1.39%     not kept          1.30% / 1.40%
power on the workload, TT          136.7 mW          136.8 mW          136.8 mW
=================================  ================  ================  ================

The base figures are unchanged from run 18, as its database is. The goals check reads the new outline goal
(die 67,324 um2 against at most 67,330 um2) on both databases. The sign-off command counts the changed
instances against the ECO's own instances (3.11%), the project's count against the base's (3.21%).

Mutants: 29 of 30 and 18 of 20 (control) caught on both databases. The three survivors of run 18 remain:
the crossbar's round-robin order (``rsv_line_crossbar.sv:62``), the dispatch bypass
(``rsv_dispatch.sv:255``) and the engine-0 slot test (``rsv_walk_engine.sv:282``).
