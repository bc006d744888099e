Heron-RSV verifier slice: release notes
=======================================

After release 1.4: the RTL repair
---------------------------------

The RTL that every level shares was repaired, and the six databases were laid out anew from synthesis at
their outlines, pins and pin orders. They are not yet a release: their whole sign-offs ran with ``--record``,
which the sign-off command refuses together with the release bars, and no run with the release bars has been
made on the present layouts (run record *Sign-off of the start-order repair*).

Changes since 1.4
~~~~~~~~~~~~~~~~~

* ACTIVE is set only by hits that wait to be walked or are walked. A hit answered with an error at
  acceptance no longer sets its group's bit for two cycles.
* Each engine holds its waiting hits in two next-walk slots that either context starts, so a waiting hit
  starts in whichever context frees first. Before, it was tied to one context and could wait for that
  context's whole walk while the other served younger hits. A free context starts only the older of the two
  slots, once its lines are there, so a younger hit whose lines return first no longer takes the context
  ahead of an older one for its whole walk. The idle latency stays 2N + 9.
* PAUSE is cleared only when both resets are asserted together, as at power-up, so a group paused for a table
  rewrite stays paused through a reset of either domain alone.
* The testbench checks each rule in the ``pause``, ``latency``, ``lite_reset``, ``core_reset`` and
  ``reset_lengths`` runs, and the model clears PAUSE only when both reset pins are low together. The latency
  run sends an older and a younger hit one cycle apart to every engine while one context walks.
* A1's change now removes the old wiring of a read data net that runs on M6 and M7 in A0, so it changes
  thirteen masks (M1 to M7, V1 to V6) where it changed nine. Its gates are taken beside the read data flops.
* The flow sets back a cell that legalization moves out of a spare cluster's reach, keeps a macro's clock
  branch within 140 um of its pin (150 um on B0), and bounds A0's trunk padding by a 342 ps ceiling on its latest register.
  A1's stage buffers a far NOR2's output and judges the change's slews on OpenROAD's extraction, against
  95 ps.
* The interface and the specification state the reset edges, the SLVERR rule of a TABLE_CMD cut by a core
  reset, the ignored TABLE_CMD bits, the counters' transfers, a second write's handshakes and the buffer
  entries of error hits as the RTL has them.
* B1 leaves ``make signoff`` and CI. Its stage, patches and configuration stay in the tree and ran at commit
  ``5dcb2db`` on release 1.4's B0.
* The ID values are unchanged.

Open after the repair
~~~~~~~~~~~~~~~~~~~~~

* B0's cell area is 17,406 um2 against its goal of at most 15,600 um2, pending as in release 1.4, so its whole
  sign-off ends SIGNOFF OPEN on goals.
* No database has run with the release bars on the present layouts.
* A1 changes thirteen masks where it changed nine, and its change's windows were drawn by the DRC deck in 9 of
  17.

Sign-off state
~~~~~~~~~~~~~~

The whole sign-offs of the base, the ECO database, A0, the speed grade and A1 ended in SIGNOFF PASS with every
project check passing, and B0's in SIGNOFF OPEN on the pending cell area alone, with every project check
passing (run record *Sign-off of the start-order repair*).

Release 1.4
-----------

Release 1.4 adds the full-layer stepping B0 of ``rsv_slice8`` at 937.5 MHz, a new layout of A0's function
with ID ``0x5253_5611`` that drops in for A0 and A1 and draws 138.9 mW on the workload against A0's 163.5 mW.
The base, the ECO database, A0, the speed grade and A1 rebuild byte for byte as released in 1.3.

Changes since 1.3
~~~~~~~~~~~~~~~~~

* B0's patches in ``eco/`` (new ID value, a clock gate on each SRAM macro's chip enable, the testbench's
  expected ID) are applied by make to a copy of the frozen sources in ``build/flow8b0/src``. The macros' clock
  pins drew 60.8 mW on A0 whether the macros were enabled or not, and draw 35.7 mW on B0. The testbench's
  twelve runs give A0's verdicts and cycle counts on B0's RTL.
* B0's flow (``flow/rsv_slice8_b0/setup.tcl``) shares A0's stages. The tree hangs each macro's gate where A0
  hung the macro pin, and a trunk-pad ceiling of 342 ps in the estimate keeps the latest ``clk_core`` register
  at 328.9 ps at SS. The hold and slew stages after detailed routing time B0 on OpenROAD's extraction, which
  reproduces sign-off's parasitics, with 3 ps of hold and 5% of slew margin in place of 8 ps and 30%.
* B0's sign-off configuration includes its locked limits, which add goals on power, cell area and setup
  margin, and holds the pins, pin order and outline against A0's routed DEF. The spare check bounds B0's
  spares to 1% of the cell area.
* The ID's low byte names a mask set: bits 6 to 4 the base-layer set and bits 3 to 0 the metal set of the
  937.5 MHz line, bit 7 the grade's line (*Heron-RSV verifier slice: interface*, section Register map).
* ``scripts/power_breakdown.py`` splits a signed-off database's workload power by group and unit and its
  cell area by kind, and ``scripts/extraction_*`` compare the flow's and sign-off's parasitics per net class.
  ``scripts/report_excerpt.py`` writes the report excerpts in ``signoff/reports/``.
* CI prints each step's time, runs B0's synthesis, flow through global placement, checks, early sign-off,
  equivalence and bench, and leaves the grade's flow through global placement and A1's bench to
  ``make signoff``. ``make signoff`` checks first that the disk holds 60 GB.

Open at this release
~~~~~~~~~~~~~~~~~~~~

* B0's cell area is 17,196 um2 against its goal of at most 15,600 um2, pending after three attempts (run
  records *Stepping B0, attempt 2* to *attempt 4*). The cells that the flow adds serve the 100 ps slew limit and
  the drivers' load limits.

Sign-off state
~~~~~~~~~~~~~~

Release 1.4 is commit ``0c46e0c``. From a clean checkout, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` gave
SIGNOFF PASS for ``rsv_slice``, ``rsv_slice_eco``, ``rsv_slice8``, ``rsv_slice8_g1094`` and ``rsv_slice8_a1``,
byte for byte as in release 1.3, with every project check passing (run record *Release 1.4 sign-off of the
six databases*). ``rsv_slice8_b0`` passed 29 checks and every project check, and failed only its cell-area
goal, which is on its pending list, so its verdict under the release bars is SIGNOFF FAIL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0, 937.5 MHz
     - B0
   * - ID register
     - ``0x5253_5601``
     - ``0x5253_5611``
   * - Power on the workload, TT
     - 163.5 mW
     - 138.9 mW
   * - Cell area
     - 17,047 um2
     - 17,196 um2
   * - Setup slack at SS
     - +103.0 ps
     - +84.1 ps
   * - Hold slack at FF
     - +5.9 ps
     - +5.9 ps
   * - Worst slew at SS
     - 88.5 ps
     - 92.6 ps
   * - ``clk_core`` mean and latest register at SS
     - 328.2 ps, 348.4 ps
     - 314.7 ps, 328.9 ps
   * - Static drop, VDD and VSS
     - 1.40%, 1.30%
     - 1.31%, 1.35%

Release 1.3
-----------

Release 1.3 adds spare cells to both eight-engine databases and the first metal stepping of ``rsv_slice8``,
A1, which is made from the 937.5 MHz database on those spares and reads ID ``0x5253_5602``. The spares change
the placement, the clock tree and the routes, so the 937.5 MHz database (stepping A0) and the speed grade are
new layouts, closed again to the same limits. Their 1.2 DEFs (SHA-256 ``743fcee2...e654`` for the 937.5 MHz database
and ``85c72e10...c9bc9`` for the grade, in full in run record *Spare cells and hold after detailed routing in
the eight-engine databases*) stay the last layouts without spare cells. The base and its ECO database rebuild byte
for byte as in release 1.2.

Changes since 1.2
~~~~~~~~~~~~~~~~~

* Spare cells in both eight-engine databases: clusters of 15 LVT cells (the gates that small fixes use, two
  scan flops with an AO22 and an inverter each as hold mux, and tie cells), placed after global placement on a
  staggered grid of 23 um radius, so that every logic cell lies within 25 um of a cluster. The 937.5 MHz
  database holds 70 clusters, 1,050 cells, 0.95% of the placed cells and 0.77% of their area. The 140 spare
  flops are on the scan chains, which now hold 1,396 or 1,397 flops, and on ``clk_core`` leaves.
  ``scripts/spare_check.py`` holds the reach, the mix and the count among the project checks.
* The eight-engine flows repair hold once more after detailed routing, in the functional and then the shift
  mode at SS and FF, to the 8 ps margin of the repair on the global routes, and slew to 70% of its limit,
  since sign-off's maximum RC at SS reads a wire-dominated net's slew up to 1.44 times the flow's. A net that
  no buffer can reach, along the seam of two abutted replay banks, takes wires of twice the width. On the
  937.5 MHz database 43 delay cells took the worst of 9 endpoints below the margin from +6.5 ps back to
  +9.1 ps at FF, and 118 buffers and one widened net cleared the slew. The grade's thin scan-input hold of
  release 1.2 (+1.0 ps at FF) is gone: its worst hold is +7.7 ps.
* Metal stepping A1: the new ID value and the testbench's expected ID as patches in ``eco/``, which make
  applies to a copy of the frozen sources that is synthesized as the equivalence reference. A stage on A0's
  routed database finds the nets of the change by query, decodes the ID word in one spare cluster by the word
  register, carries it through spare buffers to a cluster by each read data flop, and connects 15 spares in
  all. It routes the 30 changed nets on M2 to M5 in a session where every other net is held as special
  wiring, and splices them into the patched DEF. A1 changes M1 to M5 and V1 to V4 only. ``make stepping``
  builds it and its views.
* A1's sign-off configuration ``signoff/rsv_slice8_a1.toml`` includes A0's locked limits unchanged, holds the
  base layers, clock tree, pins, pin order, outline and the layers M6 to M9 and V5 to V8 against A0's routed
  DEF, and allows no cell added, removed, resized or moved and at most 30 rerouted nets.
* The grade's frozen check starts from the new 937.5 MHz DEF.
* CI also runs A1's lock, design and bench checks on the patched copy.

Sign-off state
~~~~~~~~~~~~~~

Release 1.3 is commit ``7f33572``. From a clean checkout, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` gave
SIGNOFF PASS for ``rsv_slice``, ``rsv_slice_eco``, ``rsv_slice8``, ``rsv_slice8_g1094`` and ``rsv_slice8_a1``
(run record *Release 1.3 sign-off of the five databases*), with the same figures as the development runs
(run records *Spare cells and hold after detailed routing in the eight-engine databases* and *Metal stepping
A1 of the eight-engine slice*). The base and its ECO database rebuild byte for byte as released in 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - A0, 937.5 MHz
     - Speed grade
     - A1
   * - Setup slack at SS
     - +103.0 ps
     - +48.6 ps
     - +103.0 ps
   * - Hold slack at FF (10 ps uncertainty)
     - +5.9 ps
     - +7.7 ps
     - +5.9 ps
   * - Worst slew at SS (limit 100 ps)
     - 88.5 ps
     - 77.7 ps
     - 88.5 ps
   * - ``clk_core`` mean and latest register at SS
     - 328.2 and 348.4 ps
     - 327.1 and 342.5 ps
     - 328.2 and 348.4 ps
   * - SLVT share of cells
     - 1.62%
     - 9.01%
     - 1.62%
   * - Hold cells, share of cell area
     - 2.37%
     - 2.34%
     - 2.37%
   * - Placed cells
     - 110,956
     - 113,894
     - 110,956
   * - Spare clusters and cells
     - 70 and 1,050
     - 75 and 1,125
     - 70 and 1,050, 15 of them connected
   * - Power on the workload, TT (estimate)
     - 163.5 mW
     - 190.9 mW
     - 163.5 mW
   * - Static drop, VDD and VSS (estimate)
     - 1.40% and 1.30%
     - 1.86% and 1.68%
     - 1.40% and 1.30%
   * - Cells added, removed, resized and moved against A0
     -
     -
     - 0, 0, 0 and 0
   * - Nets rerouted against A0 (goal at most 30)
     -
     -
     - 30

Known limits
~~~~~~~~~~~~

The limits of release 1.2 stand. Release 1.3 adds these:

* Sign-off's DRC deck draws one fifth of the die's 10 um windows in a run. A1's old and new wiring touch 28
  windows, of which the default draw and six further draws, all passing, covered 20; the other 8 were not
  drawn by the deck (run record *Release 1.3 sign-off of the five databases*).
* A1 used 15 spares of 7 clusters between the word register at the south edge and the bit 0 read data flop.
  A cluster that lacks one kind no longer counts as complete, so on A1's DEF 8,945 logic cells lie beyond
  25 um of a complete cluster (the farthest 45.8 um), and the project checks of A1 leave the spare check
  out. The integration notes give the capacity left by unit.
* The spare cells' outputs are left open, so a chip-level check of unloaded outputs lists them.
* The spare flops' clock power is the power of their clock pin load alone, 31.6 uW at 937.5 MHz.

Release 1.2
-----------

Release 1.2 is commit ``6de5a2a``. It adds the speed grade of the eight-engine derivative: the same block,
``rsv_slice8``, closed at 1093.75 MHz as a second database that chip integration can drop in for the
937.5 MHz one. The base, its ECO database and the 937.5 MHz derivative rebuild byte for byte as in release
1.1 and are signed off again.

Changes since 1.1
~~~~~~~~~~~~~~~~~

* The speed grade: ``clk_core`` at 914.286 ps and ``clk_lite`` at 1,828.572 ps, with the hand-off sheet's
  port budgets unchanged, so the block takes the whole 152.4 ps cut in the period. It shares the
  derivative's RTL, netlist (byte for byte), macros, outline, pins and pin order, which its sign-off
  configuration freezes against the 937.5 MHz routed DEF, and its LEF equals the 937.5 MHz one.
* The grade's flow takes the port budgets' reference register corner by corner once the wires are
  estimated, as sign-off does, and its scan inputs carry no delay cell. Its trunk padding stops below a
  ceiling on the latest register.
* The derivative's die-area goal is now a locked limit.
* New reports: the endpoint-by-endpoint comparison of the flow's timing with sign-off's
  (``scripts/flow_slack.tcl``, ``scripts/compare_slack.py``), failing endpoints by path class
  (``scripts/slack_classes.py``), placed cells by the step that added them (``scripts/cell_kinds.py``), and
  the leakage that SLVT cells add (``scripts/slvt_leakage.py``).
* CI also runs the grade's lock and design checks, its flow through global placement, the floorplan check
  and the early sign-off.

Sign-off state
~~~~~~~~~~~~~~

From a clean checkout of the release commit, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` rebuilt the
four databases and ran the sign-off of each with the release bars, followed by the project's own checks.
The disk filled during the ECO's run, after the base had passed, and the make's three remaining sign-off
targets then ran in the same checkout. ``signoff run --release`` then ran once more on each configuration
(run record *Release 1.2 sign-off of the four databases*). All four end in SIGNOFF PASS with nothing listed
as pending, and every project check passes on each. The base, the ECO database and the derivative are byte
for byte those of release 1.1.

Speed grade figures
~~~~~~~~~~~~~~~~~~~

The figures come from the release sign-off (run record *Release 1.2 sign-off of the four databases*), and
are those of the development runs (run record *First layout of the speed grade*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative, 937.5 MHz
     - Speed grade, 1093.75 MHz
   * - Setup slack at SS
     - +110.3 ps
     - +26.2 ps
   * - Hold slack at FF (10 ps uncertainty)
     - +4.2 ps
     - +1.0 ps
   * - Worst slew at SS (limit 100 ps)
     - 96.2 ps
     - 90.8 ps
   * - ``clk_core`` mean and latest sink at SS
     - 324.1 and 341.5 ps
     - 323.6 and 345.0 ps
   * - SLVT share of cells
     - 1.96%
     - 5.53%
   * - Hold cells, share of cell area
     - 2.26%
     - 2.61%
   * - Placed cells
     - 109,855
     - 112,772
   * - Power on the workload, TT (estimate)
     - 163.7 mW
     - 189.8 mW
   * - Static drop (estimate)
     - 1.46% VDD, 1.51% VSS
     - 1.66% VDD, 1.66% VSS

Known limits
~~~~~~~~~~~~

The limits of release 1.1 stand. The grade adds these:

* Its hold margin on the scan inputs is thin (+1.0 ps at FF on ``scan_in[11]`` in shift mode).
* Its macro power for the drop analysis is the stated power scaled with the clock (4.67 and 1.75 mW).
* Its flat SDC views name one reference register per clock, the one that sign-off's session of the slow
  corner picks.

Release 1.1
-----------

Release 1.1 is commit ``59e2eef``. It adds the eight-engine derivative (``rsv_slice8``), a block of its own
for a later chip, and hands chip integration three routed databases: the six-engine base and its ECO
database as in release 1.0, and the derivative. The slice's RTL, synthesis and base database are the same as
in release 1.0, and the ECO database now comes from a hold repair that pads only the endpoints within its
margin.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* The derivative: top ``rsv_slice8`` holding the frozen ``rsv_slice`` with eight engines and 24 SRAM
  macros, every rule group served, its own outline (die 230.796 x 342.090 um, 78,953 um2), pin order, cell
  name and sign-off configuration, closed directly to 10 ps of hold uncertainty and 100 ps of maximum
  transition on data nets.
* The ECO's hold repair adds its 8 ps margin to the hold uncertainty and repairs with a margin just under
  zero. It now adds 251 delay cells in place of 1,660 and changes 1.53% of the instances in place of 3.21%
  (run record *ECO hold padding beyond the margin*).
* The testbench draws each random value in a statement of its own and starts driving after the first
  rising clock edge. The two simulators gave different traffic in one run (``+test=core_reset``, 795
  against 812 verdicts) because the order in which a function's arguments are evaluated is not defined.
  Every run now gives the same cycles, verdicts and walks in both (``make bench-compare``). The cause was in
  the testbench, not in the design.
* The testbench serves both levels: the derivative's design description selects ``rsv_slice8`` by a
  define. The throughput figures count walked verdicts only, the workload run fails on an error verdict in
  its window, and the tables and errors runs check that every group of a present engine is walked. The
  latency run adds a second-line request that waits for a contended bank.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL
     - ``rtl/``, frozen at ``cc392ac`` with one later change to assertions only; the derivative's top in
       ``rtl/rsv_slice8.sv``
   * - Reference model and testbenches
     - ``model/``, ``tb/``
   * - Design descriptions
     - ``design.json`` (slice), ``designs/rsv_slice8.json`` (derivative)
   * - Constraints of each mode
     - ``constraints/`` (slice and derivative), ``eco/`` (ECO)
   * - Layout flow and ECO script
     - ``flow/``, with the ECO in ``flow/rsv_slice/eco.tcl`` and the derivative's settings in
       ``flow/rsv_slice8/``
   * - Pin orders
     - ``flow/rsv_slice/pin_order.txt`` and ``flow/rsv_slice8/pin_order.txt``, also as tables in the
       integration notes
   * - Sign-off configurations
     - ``signoff/rsv_slice.toml``, ``signoff/rsv_slice_eco.toml`` and ``signoff/rsv_slice8.toml``
   * - Hand-off views of the three databases
     - built by ``make`` into ``build/flow/views/``, ``build/flow/eco/views/`` and ``build/flow8/views/``,
       not committed
   * - Documents
     - the specification, the interface, the design review record and the integration notes in ``doc/``

Sign-off state
~~~~~~~~~~~~~~

From a clean checkout of the release commit, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` rebuilt the
three databases and ran the sign-off of each with the release bars, followed by the project's own checks
and ``signoff run --release`` then ran once more on each configuration (run record *Release 1.1 sign-off of
the three databases*). All three end in SIGNOFF PASS in both runs with nothing
listed as pending, and every project check passes on each: clock insertion and skew in both modes at SS, TT
and FF, SLVT share, hold-cell area, scan shift through all 16 chains, the at-speed capture of ``clk_lite``,
the four-state check after reset, the floorplan and pin order check, and the ECO's change count. The ECO
database keeps the base's logic, clock tree, macros, pins and outline.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Base database
     - ECO database
     - Derivative
   * - Setup slack at SS
     - +133.6 ps
     - +134.4 ps
     - +110.3 ps
   * - Hold slack at FF
     - +9.2 ps (5 ps uncertainty)
     - +8.4 ps (10 ps uncertainty)
     - +4.2 ps (10 ps uncertainty)
   * - Worst slew at SS
     - 127.1 ps (limit 140 ps)
     - 93.4 ps (limit 100 ps)
     - 96.2 ps (limit 100 ps)
   * - Walked verdicts per 1,000 cycles
     - 187.5
     - 187.5
     - 250.0
   * - Instances changed by the ECO
     -
     - 1.53% (limit 4%)
     -

The figures of the three databases against the specification's targets are in the README and in the run
record.

Known limits
~~~~~~~~~~~~

* The six-engine slice holds 61,786 cells after synthesis, against a plan of about 48,000, because the kit's
  flip-flops have only an inverted output. It is built with six walk engines and 20 SRAM macros, so rule
  groups 48 to 63 get error 2. The derivative serves them with 74,214 cells and 24 macros.
* The sign-off's equivalence of the final netlist with the RTL is not a full proof. 10 of 54,594 compare
  points of the slice and 5 of 65,983 of the derivative, the bits of the intake's ``held_count_q``, rest on
  64 random runs of 20,000 cycles, which found no difference.
* The sign-off's DRC checks a draw of one fifth of the die's 10 um windows in each run: 141 of 704 for the
  slice and its ECO, 168 of 840 for the derivative.
  Two further seeds ran on each database and passed, but the draws may overlap, so at most 423 of the
  slice's windows and 504 of the derivative's were checked.
* The SRAM macros have a typical-only timing view, no power model beyond their stated power and no layout.
  Paths through them, the power (136.7 mW, 136.8 mW and 163.7 mW on the workload) and the static drop (at
  most 1.51%) are estimates, and the GDS holds the macros as empty cells.
* The insertion windows at TT and FF rest on the kit's clock-buffer ratio.
* The at-speed capture is simulated without cell delays.
* Test patterns were not generated, so fault coverage is not known, and equivalence with the RTL is proved
  in functional mode only.
* Dynamic drop, current density and crosstalk are not analysed.

Open items
~~~~~~~~~~

* The chip team's insertion delays of the neighbouring blocks at TT and FF, from which the windows at those
  corners will be set.
* One mutant of the slice, a stuck bit of engine 2's group register that no input can reach, stands as a
  survivor because its proof does not finish within the sign-off command's time in whole runs. The bars are
  met with it.
* The base flow's hold repairs still pad endpoints that already meet their margin, as the ECO's did. The
  base is released and stays as it is.
* The random-group mix gives 25.6 (slice) and 19.9 (derivative) verdicts per 1,000 cycles per engine, below
  the 31.0 of the dealt workload that the goal applies to. It is reported only.

Release 1.0
-----------

Release 1.0 is commit ``bad1a0b``. It handed chip integration two routed databases of the six-engine slice:
the base database, closed to the specification's base limits, and the ECO database, made from the base by
the ECO script and closed to the tighter hold and transition limits. From a clean checkout, ``make
signoff`` and ``signoff run --release`` gave SIGNOFF PASS on both, with every project check passing (run
record *Release 1.0 sign-off of both databases*). The ECO then added 1,660 delay cells and changed 3.21% of
the instances.
