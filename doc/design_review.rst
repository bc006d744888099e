Heron-RSV verifier slice: design review
=======================================

The architecture plan was reviewed before any design work by reviewers who had
no part in it and who were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets and
reported only the faults that they could show with a failing case (R1 to R12).
A second review worked six more cases through the corrected plan (S1 to S6).
The plan for the eight-engine derivative was reviewed in the same way by one
reviewer, who was given the requirements, that part of the plan and its
proposed limits, and who reported five faults (D1 to D5). The third of them
held only in part, because the plan described an older workload than the
testbench runs. The plan for the 1093.75 MHz speed grade was reviewed by one
reviewer, who was given the requirements, the whole plan, both eight-engine
limits, the released figures and the SRAM timing views, and who reported three
faults in the budgets and limits at the faster clock (G1 to G3). The plan for
the metal stepping, which adds spare cells to both eight-engine databases and
makes a first metal-only change on them, was reviewed by one reviewer, who was
given the requirements, the whole plan, the sign-off command's help on its
frozen, equivalence and structure checks with its notes on closing, and the
flow's scan, clock and check scripts, and who reported five faults (M1 to M5).
The plan for the full-layer stepping B0, which recovers power and area on a new
layout of the 937.5 MHz database, was reviewed by one reviewer, who was given
the requirements, the whole plan, the released eight-engine figures and the
sign-off command's help, and who reported four faults (P1 to P4). The power,
area, margin and CI arithmetic of that plan was recomputed and found right.
The plan for the functional metal stepping B1, a change of function in metal
alone on B0's spares, was reviewed by one reviewer, who was given the
requirements, the whole plan, the released design's interface, register and
collector RTL, the spare-cell specification and A1's run record, and who
reported five faults (F1 to F5).
The plan was fixed for every finding, and the specification, the interface
document and the sign-off configurations carry the fixes. No limit of the
specification was eased.

The last column names the testbench run (``+test=`` plusarg) or the check that
covers each finding, and its state. The states are those of the release
sign-off of the three databases (run record *Release 1.1 sign-off of the three
databases*), in which all twelve runs passed on the RTL and, from random start
states, on the synthesized and the final netlists of both levels. The
testbench figures are the six-engine slice's. The states of G1 to G3 are those
of the release sign-off of the four databases (run record *Release 1.2
sign-off of the four databases*), which gave the grade's figures of run record
*First layout of the speed grade* again. The states of M1 to M5 are those of
the 937.5 MHz database with spare cells and of the A1 database built from it.
The states of P1 to P4 are those of B0's development sign-off (run record
*Stepping B0, attempt 1: macro clock gates*) and of CI on the landing of B0.
The states of F1 to F5 are those of B1's development database (run record
*Stepping B1: the error code field on B0's spares*); B1 is not released.
Where a state rests on the sign-off of release 1.3, which has not run yet, the
row says so. Runs of the layout flow are cited by the title of their run
record.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 64-byte packets with one hit each and 32-byte walks. Fixed
       2 KB slots are held about 77 cycles each, so 16 of them carry at most
       0.21 hits per cycle against the 0.25 that eight engines take.
     - Serious
     - The replay buffer is a ring of 2,048 lines with 32 descriptors, and
       each packet takes only the lines that it fills.
     - ``+test=short_hits``, passes (187.7 verdicts per 1,000 cycles, 31.3
       per engine)
   * - R2
     - Under full traffic both macros of a busy engine are read in every
       cycle, so a table read never gets a cycle and its response never
       comes. A reset of either domain during the wait hangs the register
       interface or lets a stale response answer a new read.
     - Serious
     - The sequencer holds one context for one step, which bounds every
       access. The staging register sits in the register interface and a row
       write is one request. An access in flight at a core reset ends with
       SLVERR, and tagged requests drop a response that arrives after an
       AXI4-Lite reset. Software pauses a group before it rewrites its rows.
     - ``+test=tables``, ``+test=lite_reset``, ``+test=reset_lengths``,
       pass
   * - R3
     - A 1,500-byte packet with a hit at anchor 120 sent in its third cycle.
       The hit waited for the whole packet, about 22 cycles, and its verdict
       came at 2N + 31 against 2N + 12.
     - Serious
     - A hit is ready once its packet's bytes written reach its anchor.
     - ``+test=latency``, passes (666 verdicts within 2N + 12, worst margin
       1 cycle with one other engine walking, and 96 verdicts of an idle
       block at their exact cycle, 2N + 9)
   * - R4
     - Uniformly random groups at full load. A hit for a full engine queue
       sat in the single input register and stopped all eight engines, which
       lost several percent of throughput.
     - Moderate
     - One shared buffer of 32 hits, from which each engine takes its oldest
       ready hit.
     - ``+test=random_mix`` (reported, no goal), passes (153.3 verdicts per
       1,000 cycles, 25.6 per engine)
   * - R5
     - Resources run out while packet P is followed back to back by P+1. A
       ready register loaded before the beat is seen either takes the first
       beat of P+1 without space or stalls P in mid-packet.
     - Moderate
     - The next value of the ready register is computed from the reservation
       state and from ``s_pkt_tvalid`` and ``s_pkt_tlast`` at the pins.
     - ``+test=full_buffer`` (assertion that ``s_pkt_tready`` never falls
       inside a packet), passes
   * - R6
     - Every slot full. The ready register took the first beat of packet B,
       whose only hit matched nothing and got an error verdict. B's slot,
       allocated later, never saw its last hit, and after 16 such packets the
       intake stalled for good.
     - Serious
     - Space and a descriptor are reserved before a first beat is accepted,
       hits follow the first beat, a hit that matches nothing changes no
       descriptor, and a handle is not reused while its packet is held.
     - ``+test=full_buffer`` (one-beat packets, every descriptor free at the
       end, read from STATUS), passes
   * - R7
     - ``rst_n`` alone at beat 10 of a 24-beat packet while the upstream holds
       beat 11. After the reset beat 11 was taken as a first beat with the
       same handle, and later hits walked bytes displaced by 640.
     - Serious
     - The core domain is reset together with its neighbours. The upstream
       restarts at a packet boundary and drops the hits of the interrupted
       packet, and every descriptor is free after the reset.
     - ``+test=core_reset``, passes
   * - R8
     - A 3,000-byte packet with a literal at byte 2,100. An 11-bit anchor
       wrapped to 52, and the walk returned a verdict on unrelated bytes.
     - Serious
     - The anchor has 14 bits. An anchor above 2,048 or above the packet's
       length gets error 3.
     - ``+test=errors``, passes
   * - R9
     - Three 84 um macro rows and two 30 um channels need 312 um, and the
       52%, 3:2 core is 313 um tall at 8 engines, 301 um at 7 and 288 um at 6,
       so the bands overflow below 8 engines.
     - Serious
     - The channels hold only the line buses and routing, at least 20 um
       each, so the bands need 292 um. The fit is checked at the first
       synthesis for the chosen engine count, and the arrangement is changed
       before RTL freeze if it fails.
     - ``scripts/check_floorplan.tcl`` and the first placement. Passed at
       eight engines (run record *Setup repair at placement*) and at six
       (run record *Six-engine floorplan and placement*)
   * - R10
     - 1,024 read-data wires and about 300 other wires cross a 30 um channel
       whose M4 and M6 offer about 820 usable tracks, 160% of capacity.
     - Serious
     - The crossbar is one 128-bit AND-OR bus per engine that picks up each
       bank pair's read data as it passes, so a channel carries 512 bus wires
       and spills onto M6 over the engine band.
     - The first global route, with no overflow in the channels. Passed at
       eight engines (run records *First global route of the placed slice*
       and *First routed slice*) and at six (run record *Release 1.0 sign-off of
       both databases*, no overflow and no router violation)
   * - R11
     - A macro clock 30 ps early at SS is only about 18 ps early at FF, and
       the separate branch's derates take about 12 ps of that. Each
       register-fed macro input still needs about 23 ps of delay, about 4,800
       cells that the budget left out, and the advance costs 30 ps of setup
       and of skew.
     - Moderate
     - The macro clock pins are leaves at the register depth. About two delay
       cells are budgeted for each register-fed macro input, with room beside
       the pin edges.
     - Hold at FF in sign-off and ``scripts/hold_buffers.tcl``. Both pass
       on the released base database (worst hold slack +9.2 ps at FF, hold
       cells 2.51% of the cell area, run record *Release 1.0 sign-off of both
       databases*)
   * - R12
     - In shift mode the register-interface flops, reached through the
       divider's gate, arrive 66 to 79 ps after the core registers, so the
       skew over all sinks exceeds 80 ps. In functional mode the same lag is
       unbudgeted hold on core-to-lite paths.
     - Moderate
     - The divider's gate is taken off the trunk early enough that the
       ``clk_lite`` registers arrive with the core registers. Skew is measured
       in each mode over every sink of each clock.
     - ``scripts/clock_check.tcl`` in both modes at every corner. Passes on
       the released base database (skew 46.2 ps in func and in shift at SS, the
       ``clk_lite`` mean 316.1 ps against 320.5 ps for ``clk_core``, run
       record *Release 1.0 sign-off of both databases*)
   * - S1
     - The only hit of a 24-beat packet is flagged last, has anchor 1 and is
       accepted in the packet's second cycle. Its verdict returns before
       ``tlast``, the descriptor is released, and ring lines that the later
       beats are still writing are reclaimed for the next packet.
     - Serious
     - A descriptor is released only after its ``tlast`` beat has been
       written and its unused reservation returned, as a third condition.
     - ``+test=release``, passes
   * - S2
     - A tree built to 250 ps meets a 350 ps ceiling, but the parser and the
       action stage are built to 350 ps and the port budgets count from the
       mean arrival on both sides. At chip level 100 ps then comes off the
       setup of every inbound path and the hold of every outbound one.
     - Serious
     - The mean insertion to the ``clk_core`` registers must lie within 310
       to 350 ps at SS, and within that window scaled by the neighbours'
       ratio at the other corners.
     - ``scripts/clock_check.tcl`` at every corner. Passes on the final base
       database (mean 320.5 ps at SS, 241.4 ps at TT, 196.9 ps at FF, run
       record *Release 1.0 sign-off of both databases*). The windows at TT and FF
       rest on the kit's clock-buffer ratio until the chip team gives the
       neighbours' figures
   * - S3
     - If ``rst_n`` cleared the start states, a core reset alone would keep
       the SRAM tables but start every walk in state 0 afterwards, with wrong
       verdicts and no error, until software reloaded them.
     - Serious
     - The start-state registers have no reset and survive both resets.
     - ``+test=core_reset`` (start states survive), passes
   * - S4
     - A paused group whose hits keep arriving fills the 32-entry shared
       buffer. ``s_hit_ready`` then falls and every other group stops, which
       the pause was meant to prevent.
     - Serious
     - The hits of a paused group, arriving or waiting, are answered at once
       with error 4.
     - ``+test=pause``, passes
   * - S5
     - The goal workload of the plan (64 to 1,500 bytes, one to three hits,
       random groups) averages about 13 beats and 2 hits per packet. The
       packet bus then offers about 0.16 hits per cycle against the 0.25 that
       eight engines take, about 20 per 1,000 cycles per engine, and the goal
       fails on the input rate, not on the block.
     - Serious
     - The goal run uses packets of at most six beats on average and deals
       the groups in shuffled rounds that give every engine one hit per
       round. The random mix is a separate run with a reported figure.
     - ``+test=workload`` (goal), passes (187.5 verdicts per 1,000 cycles,
       31.25 per engine, against 31.0), and ``+test=random_mix``
       (reported)
   * - S6
     - After a scan load the divider's enable register holds what the pattern
       left. If it equals ``lite_clock_enable`` at the pin, or the pin does
       not alternate, ``clk_lite`` pulses on two consecutive capture edges and
       lite-domain paths timed over 2,133 ps are captured after 1,067 ps, so
       good parts fail the at-speed test.
     - Moderate
     - The test patterns load the inverse of the pin into the enable register
       and alternate the pin on each capture pulse, as the integration notes
       state.
     - ``scripts/capture_check.sh`` among the project checks of
       ``make signoff``: one capture simulated on each final netlist, which
       passes with exactly one ``clk_lite`` edge under the rule and fails on
       a pattern that breaks it (``CAPTURE_PATTERN=bad``). It simulates
       without cell delays, so the capture's timing rests on the functional
       mode's
   * - D1
     - The plan took the derivative as the next stepping, which takes the
       six-engine ECO database with its logic, clock tree, macros and pins
       frozen. The derivative has 24 macros against 20, serves groups 48 to
       63 and needs its own tree. Its planned die of about 83,000 um2 is 23%
       larger than the released 67,324 um2, with every pin moved, and its
       cells and macros would fill the released core to 64% at the start.
     - Serious
     - The derivative is a new partition for a later chip. It is closed
       directly to the tightened hold and transition limits, and its outline,
       pins, views and integration notes are its own.
     - *Heron-RSV verifier slice: specification* and *Heron-RSV verifier
       slice: integration notes*, each in its section Eight-engine
       derivative, and the release run, in which the slice's synthesis and
       base database came out byte for byte as in release 1.0 and all three
       databases end in SIGNOFF PASS
   * - D2
     - A tree with registers from 310 to 390 ps has a mean of 350 ps and
       80 ps of skew, so it met the proposed mean window at SS while its late
       sinks missed the 350 ps ceiling by 40 ps, and nothing was checked at
       FF. The longest clock route grows from about 409 um to 456 um.
     - Serious
     - The derivative keeps the slice's targets: every sink within 350 ps
       (420 ps for ``clk_lite``) at every corner, the mean in the window of
       each corner, and skew within 80 ps over every sink in each mode and
       corner. The same script checks both levels, and the tree is changed
       if it misses, not the targets.
     - ``scripts/clock_check.tcl`` on the derivative in both modes at SS, TT
       and FF, passes in all six (mean 324.1, 241.6 and 195.2 ps, latest
       sink 341.5 ps at SS, skew at most 44.7 ps)
   * - D3
     - The proposed goal workload, packets of 64 to 1,500 bytes with two hits
       on average, offers about 157 hits per 1,000 cycles against the 248 of
       the goal, and with groups drawn from all 64 the six-engine slice's
       error verdicts would count toward its rate. The testbench's goal run
       in fact deals hits to existing engines on packets of one to six beats.
     - Moderate, holds in part
     - The plan describes the dealt workload. The throughput figures count
       walked verdicts only, and the workload run fails on an error verdict
       in its measuring window.
     - ``+test=workload`` on both levels, passes (572.1 and 568.3 hits per
       1,000 cycles offered, no error verdict in the window, 187.5 and 250.0
       walked verdicts per 1,000 cycles)
   * - D4
     - The proposed limits set a ceiling of 152,000 cells from the sizing
       run's 76,003 while the plan gave about 72,000, so an outline computed
       from the lower figure would start at 52.8% with the higher one. The
       limits had no die-area goal.
     - Moderate
     - One planned figure, about 72,000 cells (the sizing run scaled to the
       frozen RTL), with a ceiling of twice that, 144,000. The outline is
       derived from the derivative's first synthesis and frozen there, and
       its die area is a goal of at most 78,960 um2.
     - The size and goal checks of the derivative's sign-off, and the
       floorplan check's utilization, pass (74,214 cells at synthesis
       against 144,000, die 78,953 um2, a start at 52.0%)
   * - D5
     - Both blocks would write a LEF macro, a Liberty cell, a GDS top
       structure and a netlist module named ``rsv_slice``, one
       213.30 x 315.63 um with 20 macros and the other about 237 x 351 um
       with 24. A library that reads both keeps one definition, and a GDS
       merge finds two different structures of one name.
     - Moderate
     - The derivative's top is ``rsv_slice8``, which holds the frozen
       ``rsv_slice``, so every view of it, SPEF included, carries that name.
     - ``scripts/view_names.py`` in the view build of each level, passes on
       the nine named views of each of the three databases, and failed on a
       copy of the derivative's views whose LEF named ``rsv_slice``
   * - G1
     - The draft limits of the speed grade scaled the port budgets with the
       period and set 458.6 ps outside the block on the verdicts. The block
       could then use 914.286 - 458.6 - 32 = 423.7 ps inside, and the action
       stage was left 458.6 ps of its 535 ps. The packet stream lost
       61.4 ps, the hits 68.5 ps, the register interface 121.4 ps and the
       reset, phase and scan ports 75.8 ps, with no hand-off that gives the
       neighbours a new split. The lock could not catch it, because a budget
       is only the least delay that the constraints may set.
     - Serious
     - The grade keeps the sheet's budgets (430, 480, 535 and 850 ps, other
       functional ports 533 ps), and the block takes the whole 152.4 ps cut
       in the period. The verdicts keep 347 ps inside.
     - Sign-off's slack and constrained checks of the grade, and the failing
       endpoints by class of the 937.5 MHz database at the grade's
       constraints, none of them on a port path (run record *The 937.5 MHz
       database at the grade's constraints*). Met in run record *First
       layout of the speed grade* (setup +26.2 ps at SS, hold +1.0 ps at FF)
   * - G2
     - With the latest sink at 341.5 ps and the mean at 324.1 ps at SS, a
       verdict output register pulled 50 ps early to 274 ps keeps every sink
       under 350 ps and the skew at 67.4 ps, within the clock targets. Sign-off
       holds registers on port paths within 5% of the period (45.7 ps) or
       30 ps of the mean, so its clocks check fails.
     - Moderate
     - Useful skew is allowed only on registers off the port paths, so port
       registers keep their place in the tree. The grade's flow adds no useful
       skew of its own.
     - Sign-off's clocks check of the grade at every corner. Met in run
       record *First layout of the speed grade* (port registers at most 19.2 ps
       from the mean against 45.7 ps)
   * - G3
     - The grade's only outline item was the die-area goal, so a database
       with another core shape of equal area, or with pins moved by the pin
       placer, passed every limit and was no longer a drop-in for the
       937.5 MHz LEF and pin order.
     - Moderate
     - The grade's configuration carries a frozen table started from the
       937.5 MHz routed DEF, which keeps ports, pins, pin order and outline.
       It stands in the configuration, not in the locked limits, because its
       start file follows the implementation.
     - Sign-off's frozen check of the grade, and ``scripts/compare_lef.tcl``
       in ``make grade``, which fails on a copy of the grade's LEF with one
       pin moved. Met in run record *First layout of the speed grade*
       (no change in ports, pins, pin order or outline in the release run,
       and the LEF identical to the 937.5 MHz one)
   * - M1
     - Sign-off's DRC deck draws 168 of the eight-engine die's 840 windows of
       10 um. The ID change's wiring, from the word decode to a cluster up to
       25 um away and back to the read data flops of bits 0 and 1, crosses
       about four windows. With a chance of 0.8^4, about 41%, none of them is
       drawn, and the deck's rules beyond the layer rules then never see the
       masks that A1 changes.
     - Serious
     - No check of the project repeats the deck. The routing check holds the
       whole die to the layer rules, further draws of the deck run on A1, and
       A1's run record states which of the change's windows were drawn. Where
       none can be shown, the README says so.
     - Sign-off's drc check of A1 with further seeds, its routing check, and
       its run record. Met in part: the default draw and six further draws
       passed and covered 20 of the 28 windows that the change's old and new
       wiring touch; the other 8 were not drawn, which the README states, and
       the routing check holds them to the layer rules
   * - M2
     - The router moves neighbouring nets and clock trunks even where their
       wires are marked fixed or dont_touch. The change lies at the middle of
       the south edge, under the trunk from ``clk`` and beside the scan inputs,
       where the derivative's hold was +4.2 ps at FF. A wire moved on a frozen
       layer fails A1's sign-off, and a clock wire moved on a layer that the
       change uses passes the frozen check, whose clock-tree item compares
       cells, places and sinks only.
     - Serious
     - The changed nets are routed in a session of their own, in which every
       other net, clock nets included, is held as special wiring, and their
       wiring is spliced into the patched DEF. The layers of the new wiring
       (M2 to M5) are chosen before routing, and the splice stops on a held
       layer (M8, M9, V7 and V8). A1's goals allow no cell added, removed,
       resized or moved, and at most 30 rerouted nets, where the change
       reroutes its own 24. The insertion and hold checks run on A1.
     - Sign-off's frozen check and goals of A1, and ``scripts/clock_check.tcl``
       on A1. Met in A1's development sign-off (run record *Metal stepping A1
       of the eight-engine slice*): frozen 13 of 13 items, no cell changed,
       30 nets rerouted, M6 to M9 and V5 to V8 unchanged, and the clock
       check reads A0's tree (latest ``clk_core`` register 348.4 ps at SS)
   * - M3
     - The chains use the kit's scan flops, and the stitcher and the chain
       checks take every scan flop as a chain member. About 100 spare flops
       left off the chains make the floorplan check find 100 scan flops on no
       chain, in CI and on the final database. A later fix that adds one to a
       chain unbalances it beyond the one-flop difference that the check
       allows.
     - Moderate
     - The spare flops are created before the chains are stitched and join
       them like any register, so a flop that a fix takes is already scanned
       and the chains stay balanced.
     - The floorplan and scan check, and the scan shift simulation through
       every chain, on both A0 databases and on A1. Met: the 140 and 150 spare
       flops sit in chains of 1,396 or 1,397 flops, and every chain shifted
       its pattern (run record *Spare cells and hold after detailed routing in
       the eight-engine databases*)
   * - M4
     - About 800 fixed cells and 100 new clock sinks change the placement,
       tree and routes of the 937.5 MHz database and of the grade, which the
       plan said rebuild unchanged. The grade was released at +26.2 ps of
       setup, +1.0 ps of hold at FF and a latest ``clk_core`` sink of
       345.0 ps under a 344 ps pad ceiling, and its recorded figures may move
       by only 2%.
     - Moderate
     - Release 1.3 is a new layout of both eight-engine databases, each closed
       again with its pad ceiling derived again for the spare sinks and its
       figures recorded anew. The 1.2 DEF checksums are kept as the last
       layouts without spares, and the grade's frozen table starts from the
       new 937.5 MHz DEF.
     - The whole sign-off and the project checks of both databases. Met in
       their development runs (run record *Spare cells and hold after
       detailed routing in the eight-engine databases*): SIGNOFF PASS at
       +103.0 / +5.9 ps and +48.6 / +7.7 ps, the grade's ceiling kept at
       344 ps with its latest register at 342.5 ps, and the 1.2 checksums
       recorded
   * - M5
     - Most registers sit behind clock gates, and the spare flops hang on free
       ``clk_core`` leaves, so a spare that stands in for a gated or
       ``clk_lite`` register needs a hold mux from its output back to D. With
       one mux a cluster, a two-bit field would take its second mux from a
       cluster about 35 um away.
     - Minor
     - One AO22 with an inverter for each spare flop, two in every cluster.
     - The spare-cell count by kind of ``scripts/spare_check.py``. Met: 140
       flops, 140 AO22 and 140 mux inverters in the 70 clusters of the
       937.5 MHz database, and 150 of each in the grade's 75
   * - P1
     - The testbench is locked for the job and expects ``0x5253_5601``, and B0
       reads ``0x5253_5611``. As on A1, whose twelve runs all failed with the
       frozen testbench on the patched RTL, B0 would fail bench, gatesim and
       mutants, or be signed off on a patched copy that the lock check, which
       compares ``tb/`` only, does not see.
     - Serious
     - B0's testbench patch changes the expected ID and nothing else. Any RTL
       change for power must pass the locked testbench, that line aside, with
       A0's verdicts and cycle counts.
     - B0's bench, gatesim and mutants on the patched copy, and the patch,
       which changes one line. Met: all twelve runs pass on B0's copy with
       A0's cycle, verdict and walk counts, and the frozen testbench fails on
       B0's RTL at the ID check
   * - P2
     - The spare count follows the reach over the die (70 clusters and 1,050
       cells on A0, 75 and 1,125 on the grade's placement of the same die).
       Removing 1,447 um2 takes about 9,400 cells of the mean placed size, and
       at 101,556 placed cells 1,050 spares are 1.03% of them, so the area
       goal and a bound of 1% of the placed cells cannot both hold.
     - Serious
     - B0 keeps A0's reach rule and counts spares by it. Its share bound is
       1% of the cell area (A0 0.77%), not of the placed cells.
     - The spare check on B0's final DEF, which fails over
       ``spare_area_limit`` (seen failing at a 0.5% bound). Met: 75 clusters,
       1,125 cells, 0.81% of the cell area
   * - P3
     - CI took 1,057 s of its 20-minute aim, and B0 needs its own synthesis,
       flow through global placement, checks, early sign-off, equivalence
       check and bench on a patched copy, about 500 s more.
     - Serious
     - Released databases whose inputs no landing changes leave CI for
       ``make signoff``: the grade's flow through global placement and A1's
       bench. A0's steps stay, because B0 shares its scripts. Each step's
       time is printed, and the README lists what CI leaves out.
     - CI's own step times on the landing of B0, and the README. Met: CI
       passed in 1,033 s with B0's seven steps, which took 308 s, the grade's
       and A1's remaining checks 12 s
   * - P4
     - The stepping byte counts base-layer sets in its high nibble, but the
       grade has base layers of its own and reads ``0x01``, like A0. A first
       metal fix of the grade would read ``0x02`` (A1's value on other masks)
       or ``0x11`` (B0's).
     - Moderate
     - The byte names a mask set of the 937.5 MHz line (bits 6 to 4 the
       base-layer set, bits 3 to 0 the metal set from 1). The grade's
       ``0x01`` stands as released, and bit 7 marks the grade's line, so its
       later steppings read ``0x82`` and on.
     - The ID table in the interface document and B0's bench on the patched
       copy. Met: B0 reads ``0x5253_5611`` in the testbench's identity check,
       and the frozen testbench reads it as a mismatch
   * - F1
     - The kit's scan flop has only QN, and a hold mux that feeds the output
       back gives D = QN while the enable is low, so a held code toggles on
       every edge: 3 reads as 4 at one phase of the register clock, and the
       field alternates between 0 and 7 after ``rst_n``. The RTL bench passes.
     - Serious
     - Each held flop takes the inversion inside its loop: the AO22 selects
       the sampling flop's QN (the inverted code) or the held flop's QN, and
       a NOR2 with the reset inverts the result onto D. The specification's
       description of the spare flops' hold mux says so.
     - A gate-level run of the stage's netlist with the patched testbench
       before routing (``scripts/gate_bench.sh``), and sign-off's equiv on the
       routed netlist. Met: the stage's netlist passes all thirteen runs with
       the RTL's counts, a copy with one flop's D on its AO22 fails
       ``error_codes`` with 42 errors, and equiv passes 6 of 6 items on the
       routed development database
   * - F2
     - The ID change (A1's, 15 spares in 7 clusters on A0) and the buffered
       hops from the collector to the STATUS read data were left out of the
       plan's count of 20 to 30 spares in three or four clusters.
     - Serious
     - The clusters and the goals are set from the spare check on B0's final
       DEF and the stage's own report of spares and nets.
     - The stage's lists of spares used and nets changed, and the frozen
       goals. Met: 48 spares in 23 clusters and 84 changed nets in the
       development database, against a frozen bound of 90 nets
   * - F3
     - The patched RTL is the equivalence reference, so only the bench judges
       the capture, and a capture on every transfer passes checks made after
       each error kind, after reset and with ``m_vrd_ready`` low. Mutants are
       drawn over the whole RTL.
     - Serious
     - The bench compares the field with the model at every STATUS read,
       quiet-state checks included, and directed cases, which follow the
       error run in the same run (``+test=errors``; ``+test=error_codes``
       runs them alone), add a walked verdict after an error, two error
       verdicts back to back with the second held while ``m_vrd_ready`` is
       low, reads that race a transfer and the core reset, and reads just
       after ``rst_n``.
     - The patched testbench on the patched RTL and on a copy whose capture
       takes every transfer. Met: the twelve runs pass, the error run's own
       part with B0's counts; the copy failed 12 of 13 runs while the directed
       cases were a run of their own, and fails the error run with them
   * - F4
     - The frozen check compares B1 with B0's routed DEF, which CI does not
       build, so it cannot run in CI.
     - Serious
     - CI runs B1's synthesis of the patched copy, its equivalence check and
       lock, design and bench on the patched copy. The ECO stage and the
       frozen check run in ``make signoff``, and A1's remaining steps leave CI.
     - CI's step times on the landing, and the README. Met: CI passed on
       ``de04b3e`` in 1,115 s, 22 steps, B1's three steps 105 s; a run beside
       other jobs on ``6285f8b`` took 1,278 s
   * - F5
     - ``m_vrd_ready`` reaches its pin on M6 through two slew buffers with
       about +160 ps to the collector, and verdict bits 19 and 21 drive
       ``m_vrd_data`` pins on M6. A procedure that refuses a net on a held
       layer stops there.
     - Serious
     - The enable is the error event from the collector's registered terms,
       as the event counter's register takes it, and the code is sampled
       from the verdict register. A net that gains a load keeps its wiring
       and gets a branch from its driver's pin, and the splice compares
       every held layer with B0's DEF shape by shape.
     - The frozen check on the held layers and the change's timing report.
       Met in the development database: frozen 13 of 13, the held layers
       equal to B0's shape by shape in the splice; the change's paths
       +349.1 ps setup at SS and +42.2 ps hold at FF in the flow

