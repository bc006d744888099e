RTL repair: ACTIVE, the waiting hit's context and PAUSE, and the layouts laid out anew
======================================================================================

Three faults lay in RTL that every level shares, so the six databases were laid out anew from the repaired
RTL. This record covers the faults, the testbench cases that show them, and the development layouts in
``build/`` at commits ``02cba3b`` (RTL, testbench and model), ``394aeea`` (spare reach after legalization),
``a937119`` (A1's stage) and ``1d06980`` (macro clock branches).

Faults and repair
-----------------

==============================================  ====================================================
Fault                                           Repair
==============================================  ====================================================
ACTIVE bit ``g`` was set for two core cycles    Only buffer entries that can still be walked (code
by a hit of group ``g`` answered with an error  0, group not paused) set the bit.
at acceptance (codes 1 to 4), because every
valid buffer entry set its group's bit.
A hit that reached its engine while both        Each engine holds its waiting hits in two next-walk
contexts were busy was tied to one context's    slots that either context starts. A free context
next-walk registers and waited for that         takes the oldest slot whose first line is there and
context's walk, up to about 4,100 cycles,       whose second line has been requested. A second line
while the other context freed and took          that arrives after its walk has started goes to the
younger hits.                                   starting context's line-before register.
An AXI4-Lite reset alone cleared PAUSE, so a    PAUSE clears only while the AXI4-Lite reset stage
group paused for a table rewrite was walked on  and the register interface's core reset flag are
old and new rows with ordinary verdicts.        both set, as at power-up.
==============================================  ====================================================

The idle latency stays 2N + 9 cycles, since in an idle engine both contexts are free and the walk starts in
the first class slot after its line arrives. Synthesis grows with the slots' multiplexers:

=================================  ===========  ===========
synthesis (``synth_cells.rpt``)    before       after
=================================  ===========  ===========
six engines                        61,786       62,926
eight engines (A0, grade)          74,214       76,275
=================================  ===========  ===========

A slot started again before its earlier second line returns
-----------------------------------------------------------

A context that starts a slot's walk before the walk's second line has arrived gets that line when it comes,
through the slot's mark and owner. The slot is free at once and can take a new hit. Were the new hit started
while the earlier second line is still outstanding, its start would set the slot's mark and owner anew, and the
earlier context could wait for its line without end. This was found by reasoning over ``rsv_walk_engine.sv``,
and the same reading gives why it cannot occur. No assertion and no testbench case checks it:

* A slot whose walk needs a second line is ready only once that line has been requested, that is loaded into
  the engine's single line-request register, so when it starts, the earlier second line sits in that register
  or has been granted.
* The new hit's first line goes through the same register, so it is granted after the earlier second line.
  The line crossbar answers each grant a fixed 3 cycles later, in grant order, so the earlier second line
  arrives first and clears the slot's mark before the new hit's first line arrives, and the new hit is not
  ready before its first line is there.
* A new hit that needs a second line asks for it only once the slot's second-line tag is free, so also after
  the earlier line.
* A hit of zero bytes needs no line and can start at once, but such a start leaves the slot's mark and owner
  as they are, so the earlier line still reaches its context.

Testbench
---------

Sign-off's design check allows twelve runs, so each case sits in an existing run. The ``pause`` run reads
ACTIVE back to back around single error hits of codes 4, 1, 3 (and 2 at six engines), with a packet held open
by its missing last hit, and around a stream of paused hits. The ``latency`` run loads engine 2's class map so
that column 0 walks to the packet start and column 1 accepts at once, sends the 600-byte, 1-byte and 20-byte
hits in consecutive cycles, and requires the 20-byte hit's verdict before the long walk's, within 2 x 20 + 12
cycles of the short walk's verdict, and before a younger hit's. The ``lite_reset`` run pauses groups 16 to 31,
waits for their ACTIVE bits, rewrites part of engine 2's transition bank and sends its hits across an 8-cycle
AXI4-Lite reset: PAUSE must read back set and every hit must get error 4. ``core_reset`` and ``reset_lengths``
read PAUSE after every reset. The model clears PAUSE only when both reset pins are low together.

On the RTL before the repair (commit ``5dcb2db``'s RTL with the new testbench, seed 1, Verilator and the
four-state simulator giving the same counts):

.. code-block:: text

   six engines:   pause FAIL 15 errors, latency FAIL 24, lite_reset FAIL 55, reset_lengths FAIL 40, core_reset pass
   eight engines: pause FAIL 11 errors, latency FAIL 24, lite_reset FAIL 52, reset_lengths FAIL 40, core_reset pass
   ERROR ACTIVE bit of group 42 set for a hit answered with error 4 (paused 1), in reads whose AR came 2 cycles
         after the acceptance
   latency: L answered after 1209 cycles, S after 11, H after 1247; the younger hit about 1220 cycles before H
   lite_reset: ERROR register 0010 reads 00000000, expected ffff0000; paused hits walked instead of error 4
   reset_lengths: PAUSE reads 0 after a register reset alone

``core_reset`` passes there by design, since a core reset alone already kept PAUSE. It and ``reset_lengths``
fail on a copy of the repaired RTL in which a core reset alone clears PAUSE, and ``reset_lengths`` fails on
a copy in which PAUSE clears only at power-up. After the repair all twelve runs pass on both tops, with equal
counts in both simulators. H is answered after 56 cycles against the bound of 62, and 0 of the ACTIVE reads
show the bit. B0's and B1's patched testbenches pass all twelve runs, and the walk engine's unit testbench
passes its 4 tests.

=============  ==================================  ==================================
run            six engines: cycles, verdicts       eight engines: cycles, verdicts
=============  ==================================  ==================================
workload       22,937, 3,423 (187.50 per 1,000)    24,067, 4,542 (250.00 per 1,000)
latency        95,563, 1,868                       129,811, 2,927
lite_reset     12,211, 1,004                       14,389, 1,085
reset_lengths  25,011, 1,244                       26,265, 1,123
pause          24,379, 2,703                       23,615, 3,426
=============  ==================================  ==================================

Layout
------

Each flow ran from synthesis on the repaired RTL. Three stages needed a change, each seen in these layouts:

* Spare reach. On A0, legalization moved a scan output buffer 2.7 um away from its cluster, to 25.9 um, past
  the 25 um reach. Covering to 22, 22.5 or 22.7 um instead of 23 um added 17, 13 or 7 clusters (up to 1.17% of
  the placed cells), and 22.5 um still left the same cell at 25.94 um. The placement stage now sets a cell
  within 1 um of the reach back to 23 um from its nearest cluster and legalizes again: two cells on A0, one on
  B0, none on the grade. With the reach set to 21 um the stage stops with 1,432 cells beyond it.
* A1's change. Bit 0's NOR2 drove a 30 um route to its read data flop at 83.0 ps on the router's extraction,
  over the stage's 80 ps band. A NOR2 more than 15 um from its flop now drives it through its cluster's
  buffer (16 spares, 30 nets), and the stage judges the change's slews on OpenROAD's extraction, which
  reproduces sign-off's, against 95 ps. The worst reads 70.3 ps.
* Macro clock branches. The tree stage fed engine 3's transition bank of the slice from a net whose driver lay
  180.5 um from the macro's pin, to bring the macro 19.4 ps nearer the register mean. Sign-off's electrical
  check on the ECO database read 102.3 ps at the branch's tail buffer, over the ECO's 100 ps, and the ECO keeps
  the tree. A branch now stays on its feed when the move would put its head over 140 um from the pin: one on
  the slice, two on A0 and two on B0. The grade kept its layout.

Sign-off's slack and electrical groups (``--only slack,electrical -j 8``) on the development databases after
these changes:

============  =========  ========  ============
database      setup SS   hold FF   electrical
============  =========  ========  ============
base          +150.9 ps  +6.8 ps   pass
ECO           +151.8 ps  +3.1 ps   pass
A0            +87.0 ps   +6.2 ps   pass
grade         +42.5 ps   +7.1 ps   pass
A1            +87.0 ps   +6.2 ps   pass, and its frozen check
B0            +109.9 ps  +5.3 ps   pass
============  =========  ========  ============

The whole sign-offs are in run records *Sign-off of the repaired databases* and *Stepping B0: the macro branch
limit and the whole sign-off*.

Not run
-------

The directed cases cover engine 2 and one walk pattern. A zero-byte hit waiting in a slot, and an older slot
that is not yet ready while a younger one is, are not exercised. Hits that turn to error 3 or 4 while they
wait are not checked against ACTIVE, and ACTIVE has no general model in the testbench. Only full overlaps of
the two resets are exercised, and few hits (four or five) land while the AXI4-Lite reset pin is low.
