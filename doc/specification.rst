Heron-RSV verifier slice: specification
=======================================

The verifier slice (``rsv_slice``) confirms the hits of an upstream prefilter
for one 400 Gb/s port of an intrusion-prevention processor. The prefilter
finds the rarest literal of a rule group in a packet and sends a hit that
points at it. The slice keeps the packet in a replay buffer and walks backward
from the byte before the literal toward the packet start, one byte at a time,
through the rule group's state machine held in SRAM. Every walk ends in a
verdict that carries the hit's tag to the action stage. The chip holds four
slices, one per port.

The block is implemented flat in ASAP7 at 937.5 MHz, timed at SS, 0.63 V and
100 C. It is built with six walk engines and 20 SRAM macros. It is delivered
twice: a base database closed to the specification's limits, and an ECO
database that adds hold margin and cuts the transition limit with the logic,
clock tree, macros and pins frozen. The same RTL with eight engines is also
built as a block of its own for a later chip, described under
`Eight-engine derivative`_.

Everything that you can see at the ports and registers (formats, codes, walk
semantics, ordering rules and the reset behaviour at the ports) is given in
*Heron-RSV verifier slice: interface*. This document describes how the block
is built and derives its sizes and margins. Measured figures are kept in the
run records. This document quotes only the few measured figures that set a
size, each with the run that gave it.

Units
-----

Data enters on the west edge and verdicts leave on the east edge. Each unit is
one module in its own file.

.. list-table::
   :header-rows: 1
   :widths: 18 22 48 12

   * - Unit
     - Module
     - Function
     - First estimate, cells
   * - Packet intake
     - ``rsv_intake``
     - Takes the 512-bit stream, reserves ring space and a packet descriptor,
       and writes four 16-byte lines per beat into one bank group
     - 4,500
   * - Replay buffer
     - ``rsv_replay_buffer``
     - Eight 256x128 banks, their write fan-out and their read-data registers
     - 1,500
   * - Line crossbar
     - ``rsv_line_crossbar``
     - Grants bank reads and carries each 128-bit line to the engine that
       asked for it
     - 5,500
   * - Hit dispatch
     - ``rsv_dispatch``
     - Takes hits, finds their packet by handle, answers error cases, holds up
       to 32 hits and gives each engine its oldest ready hit
     - 3,500
   * - Walk engine (``NUM_ENGINES`` instances)
     - ``rsv_walk_engine``
     - Two interleaved walk contexts, a transition bank, a class map and the
       start-state table
     - 3,800 each
   * - Verdict collector
     - ``rsv_verdict_collector``
     - Merges the engines' and the dispatch's verdicts onto the output port
     - 800
   * - Register interface
     - ``rsv_axil_regs``
     - AXI4-Lite slave on ``clk_lite``, pause bits, status, counters and the
       128-bit table staging register
     - 1,700
   * - Table access
     - ``rsv_table_access``
     - Core-side sequencer for table reads and writes
     - 800
   * - Wrappers
     - ``rsv_sram_256x128``, ``rsv_sram_256x32``, ``rsv_clock_gate``,
       ``rsv_clock_divider``
     - The only modules that name kit macros and cells
     - 300

The estimates were made before the first synthesis and add up to about 49,000
cells at eight engines. The slice is now planned at the size of the frozen
RTL's synthesis, given under `Engine count`_. Rule group ``g``
(6 bits) is held by engine ``g[5:3]`` in column ``g[2:0]`` of its class map.
The top always contains the eight instances ``u_engine_0`` to ``u_engine_7``.
An instance at or above ``NUM_ENGINES`` is built with ``PRESENT = 0``, holds
no logic and no macros, and never returns a hit credit, so dispatch never
sends it a hit.

Engine count
~~~~~~~~~~~~

``NUM_ENGINES`` may lie from 6 to 8. The slice takes the count whose first
synthesis came nearest the planned 48,000 cells. The sizing run synthesized
the slice at SS with every register kept.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``NUM_ENGINES``
     - Cells
     - Macros
     - Groups with an engine
   * - 8
     - 76,003
     - 24
     - 0 to 63
   * - 7
     - 70,190
     - 22
     - 0 to 55
   * - 6
     - 64,917
     - 20
     - 0 to 47

The slice is therefore built with six engines (run record *Engine count from
the first synthesis*). Groups 48 to 63 have no engine and are answered with
error 2. The eight-engine derivative holds the same RTL with ``NUM_ENGINES``
at 8 and serves every group, at the size given under `Eight-engine
derivative`_.

The planned size of the six-engine slice is that of the frozen RTL's synthesis
(commit ``cc392ac``), which every later netlist and both databases are built
from: 61,786 cells and 20 macros. The sign-off runs record the same count
(run record *Final sign-off of both databases*). Counted with the macros, as
in the table above, that is 61,806, below the sizing run's 64,917 because the
RTL changed before the freeze. Among the changes, the verdict collector
stopped building queues for absent engines (run record *Six-engine floorplan
and placement*).

The estimates of the units table come to about 41,400 cells at six engines,
so the frozen RTL synthesizes to about 20,400 cells more. The kit's
flip-flops (``DFFHQNx1``) have only an inverted output, so a register whose
true value is used carries an inverter unless the logic behind it can take the
inverted value. The synthesis cell report holds 17,438 flops and 12,889
inverters, and 9,252 of those inverters are driven straight from a flop's
output, which is close to half of the excess. The count stays under the
specification's ceiling of 96,000 cells.

Packet intake and replay buffer
-------------------------------

The replay buffer is a ring of 2,048 lines of 16 bytes (32 KB) in eight
256x128 banks. Ring line ``r`` is stored in bank ``r % 8`` at row ``r / 8``.
Every packet starts on a four-line (64-byte) boundary, so beat ``n`` of a
packet with base line ``B`` is written to lines ``B + 4n + k`` for ``k`` from
0 to 3, and line ``k`` holds ``tdata[128k+127:128k]``. The four lines of a
beat therefore lie all in banks 0 to 3 or all in banks 4 to 7, and
consecutive beats alternate between the two groups. Bank ``j`` always takes
write slice ``j % 4``, so banks ``j`` and ``j + 4`` share one slice of the
write bus. Writes always win a bank. In a cycle with a beat the four banks of
the other group are free for reads, and in a cycle without one all eight are.

A first beat is accepted only when a free descriptor and 128 free ring lines
(2 KB) can be reserved for it. When the ``tlast`` beat has been written, the
ring head moves to ``B + 4 * stored beats``, which returns the unused part of
the reservation. Only the first 32 beats (2,048 bytes) of a packet are
stored. Later beats are accepted and dropped, and the length keeps counting.

``s_pkt_tready`` is driven by a register whose next value is computed from
the reservation state and from ``s_pkt_tvalid`` and ``s_pkt_tlast`` at the
pins. The register can therefore fall only before a first beat, never inside
a packet. This is the only input that passes through logic before its first
register, and it must fit the input budget derived in `Port budgets`_.

The intake holds 32 packet descriptors.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Field
     - Bits
     - Meaning
   * - handle
     - 10
     - Packet handle from ``s_pkt_tuser`` of the first beat
   * - base line
     - 11
     - Ring line of byte 0
   * - bytes written
     - 12
     - 64 per stored beat, set to ``min(length, 2048)`` when the ``tlast``
       beat is written
   * - length
     - 14
     - Byte count of the whole packet, saturating at 16,383
   * - complete
     - 1
     - The ``tlast`` beat has been written and the unused reservation returned
   * - hits outstanding
     - count
     - Hits accepted for the packet whose verdict has not yet entered the
       collector's output queue
   * - last hit received
     - 1
     - The hit flagged last has been accepted
   * - current
     - 1
     - Hits with this handle are matched to this descriptor

A descriptor is released when all three of these conditions hold:

1. the hit flagged last has been received,
2. the hits outstanding count is zero, and
3. the packet is complete.

The third condition keeps a packet whose only hit returns early (an anchor in
the first beat) from releasing ring lines that its later beats are still
writing. Ring space is reclaimed in allocation order. The ring tail moves past
a packet only when that packet and every older one are released. A packet
that is never released, because it has no hits or its last hit never arrives,
therefore holds the tail, and the intake stops once the ring is full.

When a first beat arrives with the handle of a packet that is still held, the
new packet gets its own descriptor and the older descriptor's ``current`` bit
is cleared. The older descriptor is then released only under its own three
conditions, and it may stay held until a core reset.

Hit dispatch
------------

A hit enters an input register and its handle is compared with every held,
current descriptor in the same cycle. The outcomes are checked in the order of
the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case at acceptance
     - Action
   * - No descriptor matches the handle
     - Error verdict 1 at once. No descriptor changes.
   * - ``g[5:3] >= NUM_ENGINES``
     - Error verdict 2, counted as a hit of the packet
   * - Anchor above 2,048
     - Error verdict 3, counted as a hit of the packet
   * - Group paused
     - Error verdict 4, counted as a hit of the packet
   * - Otherwise
     - The hit enters the shared buffer of 32 entries

A counted hit raises the descriptor's outstanding count at acceptance and
lowers it when its verdict enters the collector's output queue. Its last flag
is recorded in every counted case.

A buffered hit is ready when its packet's bytes written is at least its
anchor, so a walk can start while the rest of the packet streams in. In each
cycle dispatch sends the oldest ready hit, in acceptance order, whose engine
has a hit credit, so a hit for a busy engine never blocks the others. A hit
that is ready at its lookup goes straight to its engine when no buffered hit
can leave in that cycle, which saves the buffer cycle of the latency. A buffered hit whose
packet completes with a length below its anchor is answered with error 3. A
buffered hit whose group is paused is answered with error 4, so a paused group
cannot fill the buffer and stop the other groups. A hit that has been handed
to an engine is always walked to its end.

``s_hit_ready`` is a register. It is low during a core reset and whenever the
buffer cannot take another hit. Hits travel to the engines through pipeline
registers with credit flow control (two hit credits per engine), so no ready
signal crosses the die in one cycle.

Walk engine
-----------

Each engine owns a transition bank (256x128) and a class map (256x32). The
class map word at address ``b`` holds the 4-bit class of byte value ``b`` for
each of its eight rule groups. The transition bank holds 128 states by 16
classes of 16-bit entries. Row ``{state, class[3]}`` holds the eight entries
for ``class[2:0]``. The entry format and the exact walk are given in the
interface document, section Walk.

A step of a walk takes two cycles.

Transition cycle
   The transition bank is read. In the same cycle the entry is selected, the
   distance is checked and the outcome is decided. The outcome picks the next
   byte, which is the preceding byte of this walk or the first byte of the next
   walk that the context starts.

Class cycle
   That byte is looked up in the class map. The class and the next state (or
   the next walk's start state) form the transition bank address at the end of
   the cycle.

The loop therefore runs from SRAM to SRAM twice, with registers only for the
state and class bits. Because the byte is chosen after the decision, no class
read is spent on a walk that has ended, and a context starts its next walk in
its very next slot. The longest loop path, from a macro's clock through the
selection logic to the other macro's address, is estimated at about 650 ps
from the macros' typical-only timing model.

The two contexts alternate, so in every cycle one context reads the
transition bank while the other reads the class map. Each context holds two
line registers, for the line being walked and the line before it. The engine
holds the hits that wait for a context in two next-walk slots, which either
context can start, and each slot holds its hit's first two lines. A hit goes to
a free slot, and its first two lines are requested at once. A context that is
free in its slot starts only the older of the two waiting hits, once its first
line is there and its second line has been requested, so a waiting hit starts
in whichever context frees first, before any younger hit of its engine. The
line requests do not leave in age order (a new hit's first line is requested
ahead of a waiting slot's, and slot 0's requests rank above slot 1's), so a
younger hit's lines can return first, and that hit then waits for the older
one to start. A second line that arrives
after its walk has started goes to the line-before register of the context
that started it. The line before is requested when the walk enters a
line, 32 cycles before it can be needed. A line response arrives exactly three
cycles after its grant (``LINE_LATENCY``), and each response carries the tag
of the request that asked for it.

The start-state table holds 8 entries of 7 bits, one per class-map column. Its
registers have no reset, so the start states survive both resets, like the
tables in SRAM.

Line crossbar
-------------

The crossbar is one 128-bit AND-OR bus per engine. Each bus runs along the
channel in front of its engine band and picks up the granted bank's read data
as it passes each bank pair. A request comes from an engine register and is
granted in the same cycle. The bank is read in the next cycle, and the line
passes the bank's read register, one crossbar stage and the engine's line
register. Each bank grants one request a cycle, round robin from the engine
after its last winner, and the other requests stay raised. A bank of the group
that the intake writes in that cycle grants nothing.

The order in which engines are granted a bank is free, but the round robin
bounds it. A raised request is granted before any other engine is granted the
same bank twice, so it waits for at most ``NUM_ENGINES - 1`` grants, one to
each other engine, besides the cycles in which the intake writes its bank.
Consecutive beats write alternate groups, so no bank is written in two cycles
in a row. The grants cannot be seen at the ports, only their effect on
latency. With one other engine walking, each first-line request of a hit on an
idle engine waits for at most one grant, and the hit keeps the bound of
2N + 12 cycles (see `Latency`_).

At full rate the engines need about three lines per hit. Six engines finish
a hit every 5.3 cycles, which is 0.56 reads a cycle against at least four free
banks.

Verdict collector
-----------------

The collector merges the verdicts of the engines and the error verdicts of the
dispatch into an output queue of two entries, whose first entry is the port
register that drives ``m_vrd_*``. ``m_vrd_ready`` therefore moves only that
queue and never reaches the credit counters. Each
engine starts with four verdict credits and gets one back when the collector
passes one of its verdicts on. While ``m_vrd_ready`` is low the engines stop
when their credits run out, hits back up in the buffer and ``s_hit_ready``
falls when the buffer is full. No verdict is lost or duplicated.

Register interface and table access
-----------------------------------

The register interface is an AXI4-Lite slave on ``clk_lite``. It holds the
pause bits and the 128-bit staging register, and it reads the counters and
status from the core domain. The register map is given in the interface
document.

A write of ``TABLE_CMD`` starts one table access. The command crosses to the
core domain by a four-phase level handshake. The register interface raises
``table_cmd_valid`` with the command and holds both until it sees
``table_done_valid``. The sequencer in ``rsv_table_access`` takes the command
once, sends a one-cycle request to the chosen engine, raises
``table_done_valid`` with the result, and lowers it when the command falls.
The two clocks are related, so both levels are timed in one core period and
need no synchronizer.

The engine takes its cycles by holding one context for one step. Both macros
of a busy engine are read in every cycle, so this is the only way an access
can finish under full traffic. The engine interface allows 12 core cycles
from request to answer, and the engine as built answers in exactly 4,
whatever the traffic, because the request takes the step of the context whose
transition cycle comes next. A row write is one request that carries all 128
bits from the staging register, and a read returns the row into the staging
register.

The write response is sent when the access has completed in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - From the W handshake (AW no later)
     - Engine in 4 cycles
     - Engine in 12 cycles
   * - Command raised at the next ``clk_lite`` edge
     - 2
     - 2
   * - Sequencer takes it and requests the engine
     - 1
     - 1
   * - Engine answers, sequencer raises its answer
     - 5
     - 13
   * - Register interface sees the answer at a ``clk_lite`` edge and raises
       ``bvalid``
     - 2
     - 2
   * - Total, core cycles (``clk_lite`` cycles)
     - 10 (5)
     - 18 (9)

Both lie well inside the bound of 24 ``clk_lite`` cycles.

The access ends with SLVERR when the engine index is at or above
``NUM_ENGINES``, the table code is 3, or the core domain is in reset. While
``rst_n`` is asserted the sequencer answers every raised command at once with
an error and keeps an answer that was already raised. The answer is raised 8
cycles after the W handshake and the reset reaches the sequencer 3 cycles after
the pin, so an access ends with SLVERR when the pin is first sampled low no
later than 5 cycles after the later of its AW and W handshakes, and so does an
access issued during the reset.

The high period of ``table_cmd_valid`` serves as the command's tag. An
AXI4-Lite reset lowers the command, and the sequencer then finishes the access
whole but raises no answer. The register interface starts no new command while
an old answer is still raised, so no answer can reach a later request.

A walk of a group whose table is being rewritten can read old and new rows.
Software therefore pauses the group and waits for its ACTIVE bit to clear
before it rewrites the group's rows.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Clock
     - Source
     - Period in the SDC
     - Mode
   * - ``clk_core``
     - Port ``clk``
     - 1066.666 ps
     - func
   * - ``clk_lite``
     - Output of the clock gate in ``rsv_clock_divider``
       (``u_clock_divider/u_gate/u_cell/GCLK``)
     - 2133.332 ps
     - func
   * - ``clk_scan``
     - Port ``clk``
     - 5000 ps
     - shift

The periods are rounded down, so they are never longer than 937.5 MHz and
468.75 MHz allow.

``clk_lite`` is divided from ``clk_core`` by a clock gate. Its enable is
``lite_clock_enable`` registered once on ``clk``. The chip's clock controller
drives that input high in every second core cycle, so ``clk_lite`` rises on
the core edges that follow a cycle in which the registered enable is 1. The
divided clock therefore keeps its phase with the chip's other half-rate logic,
and it keeps running while either domain is in reset. The two clocks of
``func`` are related, so core-to-lite and lite-to-core paths are timed in one
core period and need no synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Mode
     - ``scan_en``
     - Use
   * - func
     - 0
     - Functional operation and at-speed capture
   * - shift
     - 1
     - Scan shift at 200 MHz. ``scan_en`` drives the test enable of every
       clock gate except the SRAM clock gates of B0 and B1, whose test enable
       is tied low. ``clk_lite`` therefore follows the scan clock.

In at-speed capture the divider's enable register must be loaded with the
inverse of ``lite_clock_enable`` at the pin, and the pin must alternate on
each capture pulse. ``clk_lite`` then pulses on every second capture pulse,
as in functional operation, and the lite-domain paths are captured with the
timing that ``func`` signs off. With any other pattern ``clk_lite`` can pulse
on two consecutive core edges and a good part fails the test.

Resets
------

Both resets are active low and synchronous to their own clock. The core
reset is registered at its pin and fanned out by a pipelined tree of two
stages (``rsv_reset_tree``), so every core register enters and leaves reset in
the same cycle, three cycles after the pin. The AXI4-Lite reset is registered
at its pin and once more. The ready and valid outputs of each domain also
clear from its pin register, one stage ahead of the rest, so that no port
accepts a transfer while the logic behind it is in reset. Only control state
has a reset. Data registers, the start-state table and the SRAM tables have
none.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Descriptors, ring pointers, hit buffer, walk state of the engines,
       verdict queues, credits, counters, STATUS
     - SRAM tables, start states, PAUSE, STAGE, the AXI4-Lite state
   * - ``s_axil_aresetn``
     - 8 ``clk_lite`` cycles (16 ``clk`` cycles)
     - STAGE, the AXI4-Lite handshake state and the record of the
       outstanding table command
     - PAUSE, everything in the core domain, including a table access in flight

PAUSE is cleared only while both resets are in effect, at a ``clk_lite`` edge
at which the AXI4-Lite reset has passed its two registers and the core reset
flag of the register interface is set. Both pins low together for 8
``clk_lite`` cycles, as at power-up, therefore clear it. A reset of either
domain alone keeps it, so a group that software paused for a table rewrite
stays paused and its hits keep getting error 4.

A core reset applied alone stops the packet, hit and verdict ports (their
ready and valid outputs are low) and drops the verdicts of hits in flight. The
register interface keeps working. It sees the core domain in reset in STATUS,
ends an access with SLVERR under the rule of `Register interface and table
access`_ and answers an access issued during the reset with SLVERR. After the
reset every descriptor is free, and the first beat accepted is taken as a
first beat.

An AXI4-Lite reset applied alone leaves the packet, hit and verdict ports
running. A table access in flight completes in the core domain, so a row write
is done whole, and no answer is raised for it.

The minimum lengths follow from the reset pipelines and the table-access
handshake that each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``rst_n``, counted from the first edge that samples the pin low
     - Core cycles
   * - Pin register and two-stage tree, then the edge that resets every core
       register, at which the sequencer answers a raised command with an error
     - 4
   * - Next ``clk_lite`` edge, at which the register interface takes the
       SLVERR answer, lowers its command and sees STATUS[24]
     - up to 2
   * - Next core edge, at which the sequencer lowers its answer
     - 1
   * - Total
     - 7

The ports close from the pin register and stay closed without a gap for any
reset of 2 cycles or more, and every effect of the reset has settled 7 cycles
after the pin. The 16 cycles of the specification leave more than twice that,
so the tree can be deepened in layout without changing the requirement.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``s_axil_aresetn``, counted from the first edge that samples the pin low
     - ``clk_lite`` cycles
   * - Pin register and second stage, then the edge that resets the
       interface, at which the command is lowered
     - 3
   * - An access that the reset withdrew, which the engine finishes within 12
       core cycles of its request (4 as built)
     - up to 6
   * - Total
     - 9

The interface leaves reset 2 cycles after the pin rises and can raise a new
command one cycle later at the earliest, so a reset of 6 cycles already
outlasts any access that it withdraws. The first table command after the
reset is then taken at once and keeps the bound of 24 cycles. The 8 cycles of
the specification keep 2 cycles of margin.

Performance
-----------

Throughput
~~~~~~~~~~

A context takes a step every two cycles and the two contexts alternate, so a
busy engine walks one byte per cycle. A 32-byte walk occupies a context for 64
cycles, and the engine completes one hit every 32 cycles:

.. math::

   \frac{1000}{32} = 31.25 \text{ verdicts per 1,000 cycles per engine}

Six engines give 187.5 hits per 1,000 cycles, one every 5.3 cycles. The
specification's goal is 31.0 per 1,000 cycles per engine, measured over a
steady window of the workload run. The margin of 0.8% covers the walks that
the window's ends cut. One lost slot per walk would stretch a walk to 66
cycles and give 30.3, which fails the goal.

The goal run needs an input that can carry that rate. The packet bus carries
one beat per cycle, so with an average of two hits per packet the packets must
average at most 10.7 beats (8 beats at eight engines). The goal run uses
packets of at most six beats on average and deals the rule groups in shuffled
rounds that give every engine one hit per round. A mix with uniformly random
groups and long packets is measured and reported separately, without a goal.

A packet holds its descriptor for about 80 cycles after its last hit arrives,
so 32 descriptors carry 0.4 packets per cycle, more than one-hit packets need
at the full rate of six engines (0.19 per cycle) or eight (0.25).

Latency
~~~~~~~

Without contention, with ``m_vrd_ready`` high and the anchor's bytes already
written, the verdict of an N-byte walk must be valid within 2N + 12 cycles of
the hit's acceptance edge. In an idle block, as the interface document defines
it in section Latency and throughput, the block as built gives the verdict
exactly 2N + 9 cycles after the acceptance edge, and 5 cycles after it for a
zero-byte walk. The stages add up as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Descriptor lookup and the hit register to the engine
     - 1
   * - Line request register of the engine
     - 1
   * - Grant and bank read
     - 1
   * - Read-data register of the bank
     - 1
   * - Crossbar stage
     - 1
   * - First-byte register of the engine
     - 1
   * - N steps of a class read and a transition read
     - 2N
   * - Verdict register of the engine
     - 1
   * - Collector queue and output register
     - 2
   * - Total
     - 2N + 9

Two rules keep the idle figure at 2N + 9. A hit that is ready at its lookup
goes straight to its engine (see `Hit dispatch`_), so it spends no cycle in the
buffer, and without this bypass the figure would be 2N + 10. In an idle
engine both contexts are free, so the walk starts in the first class slot after
its line arrives and never waits for its phase. A zero-byte walk needs no
line. The engine takes it one cycle after the hit register and writes its
verdict in the next cycle, and the collector adds two cycles.

Every engine has the same pipeline, and the hit and verdict paths of every
engine have the same depth. The cycles of a walk therefore do not depend on
the engine that takes it.

The bound leaves 3 cycles for contention and for stages that long wires may
need later, such as the hit path to the far engines. If each of a hit's two
first-line requests waits at most one cycle at its bank, the walk starts or
enters its second line at most one step late, and the collector can hold the
verdict for one cycle behind another source. This covers a hit whose packet is
still streaming, because no bank is written in two consecutive cycles, and a
hit on an idle engine while one other engine walks, because of the round robin
(see `Line crossbar`_).

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.5 times as tall as it is wide, sized so that the
synthesized cells (scan flops included) and the macros fill 52% of it:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   W = \sqrt{\frac{A_{core}}{1.5}}, \qquad H = 1.5\,W

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Count at 6 engines
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 14
     - 19,663
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 6
     - 2,107
   * - Total
     -
     - 20
     - 21,769

The plan started from eight engines, 25,281 um2 of macros and about 9,900 um2
of cells, which gives a core of 67,656 um2, about 212 um by 319 um. The cell
area comes from synthesis, so the outline is fixed from the synthesis at the
chosen engine count, with scan flops counted. The first synthesis at eight
engines had about 13,100 to 13,400 um2 of cells with scan, 35% above the plan.
At six engines the first derivation gave 205.7 um by 308.6 um (run record
*Six-engine floorplan and placement*). At RTL freeze the outline was fixed
from the frozen RTL's synthesis with scan at 204.66 um by 306.99 um, which
holds about 10,900 um2 of cells at 52%, and later netlists and the ECO keep
it. The die adds 4.32 um around the core for the pins.

Bands
~~~~~

.. code-block:: text

           north
     +---------------------------------------------------+
     | E0 tile         | E1 tile         | E2 tile         |  engine band, 84 um
     |---------- channel: buses of E0 to E2 --------------|  at least 20 um
     | IN | B0 > < B4 | B1 > < B5 | B2 > < B6 | B3 > < B7 |  replay band, 84 um
     |---------- channel: buses of E3 to E5 --------------|  at least 20 um
     | E3 tile         | E4 tile         | E5 tile         |  engine band, 84 um
     +---------------------------------------------------+
     west: s_pkt, s_hit above it   east: m_vrd
     south: s_axil, clk, rst_n, lite_clock_enable, scan

Engine ``E`` sits in the north band for ``E`` from 0 to 2 and in the south
band for 3 to 5, in column ``E % 3``. Every macro is 84 um or 42 um tall, so
the arrangement needs three macro rows and two channels of at least 20 um,
292 um in all, and the width of the replay band (four bank pairs and an intake
of at least 14 um, about 196 um). The flow checks both before it places
anything. With the plan's cell area at six engines the core would have been
about 194 um by 291 um, which is at the limit, but the frozen outline is
306.99 um tall, so the two channels get 27.5 um each.

The replay band holds the four bank pairs, packed against the east edge.
Banks ``j`` and ``j + 4`` face each other across a 12 um gap, one mirrored, so
both take write slice ``j % 4`` and their read registers sit in the gap. Each
pair is 2 x 16.72 + 12 = 45.4 um wide, and the intake takes the rest of the
band at the west end (22.9 um) beside the packet pins.
It drives the four write slices east over the banks on M6. The dispatch and
the descriptor table sit beside the intake, the verdict collector at the east
end of the channels, and the register interface at the middle of the south
edge. The table bus runs from the sequencer's registers to every engine.

Channel capacity
~~~~~~~~~~~~~~~~

Each channel carries the 128-bit buses of the engines on its side, plus
about 300 hit, verdict and table wires, on the horizontal layers M4 (48 nm
pitch) and M6 (64 nm pitch).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Channel
     - M4 tracks
     - M6 tracks
     - Wires
     - Share of the tracks
   * - 27.5 um, 6 engines
     - 572
     - 429
     - 684
     - 68%
   * - 20 um, 6 engines
     - 416
     - 312
     - 684
     - 94%
   * - 20 um, 8 engines
     - 416
     - 312
     - 812
     - 112%

At six engines on the synthesized outline the channels hold the buses with
room to spare. Only at the minimum height with eight engines must the buses
spill onto M6 over the engine band, which the macros leave free above M4. The
channels were expected to be the block's main congestion. The first global
route, at eight engines with 41 um channels, ended without overflow and found
its tightest spot beside the read-data pins of a transition bank, not in a
channel (run record *First global route of the placed slice*), so the
channels carry no placement blockages. The route is repeated on the
six-engine outline before the outline is frozen.

Macros
~~~~~~

Every macro has all its signal pins on its west edge on M4 in its own
orientation, with the read data low, the write data in the middle and the
address and controls at the top. Each macro is placed so that this edge faces
the logic that drives and reads it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Macros
     - Placement
   * - Replay banks
     - Bank ``j`` is mirrored (MY) so its pins face east, and bank ``j + 4``
       faces west toward it across the gap that holds the read registers
   * - Transition bank
     - On one side of the engine's logic column, its pin edge facing the
       column
   * - Class map
     - On the other side of the column, beside the half of the transition
       bank that holds its address pins, and flipped so that its address pins
       face the transition bank's read data and its read data faces the
       transition bank's address pins

An engine tile takes a third of the core width, 68.2 um, with the
transition bank at its west end and the class map at its east end. Macros are placed flush with the core edge or at least 14 um from it,
so that every row beside them gets taps, and each pin edge keeps room for the
delay cells that its inputs need.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Ports
     - Count
   * - West
     - ``s_pkt_*`` in the middle, ``s_hit_*`` above them
     - 655
   * - East
     - ``m_vrd_*``
     - 34
   * - South
     - ``s_axil_*`` at the middle, ``clk``, ``rst_n``,
       ``lite_clock_enable``, ``scan_en``, ``scan_in``, ``scan_out``
     - 151

Pins on the west and east edges alternate between M4 and M6, and pins on the
south edge between M5 and M7. ``clk``, ``rst_n`` and ``lite_clock_enable``
sit together on M5 at the middle of the south edge, with the AXI4-Lite write
ports to their west, the read ports to their east and the scan ports beyond
them. The die adds 4.32 um around the core for the pins. The supply pins are
the M9 straps of the power grid.

The pin order file (``flow/rsv_slice/pin_order.txt``) gives every port bit's
edge, order along the edge, layer and position. The floorplan places the pins
from it, and the floorplan check compares the pins of both routed databases
with it.

Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Pitch
     - Use
   * - M1, M2
     - row
     - Rails on every row
   * - M5
     - 10.8 um
     - Straps from the rails up to the mesh
   * - M5 over macros
     - 2.16 um
     - Dense straps down to the macros' M4 supply pins
   * - M6, M7
     - 10.8 um
     - Straps from M5 up to the mesh
   * - M8, M9
     - 16.2 um
     - Mesh, fed over its M9 straps, which are the block's supply pins

M6 and M7 run at the M5 pitch because a class map (8.36 um wide) needs more
than one path up to the mesh. At 21.6 um its current left through one M6 to
M7 via array, and the drop reached 5.37% on VSS (run record *Power grid and
the base sign-off*).

The static drop must stay within 3% of the supply on each rail, which is 21 mV
at the typical corner's 0.70 V. The analysis adds the estimated macro power of
the partition hand-off sheet to the simulated power of the cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Power each
     - Count at 6 engines
     - Total
   * - ``fakeram_256x128``
     - 4.0 mW
     - 14
     - 56 mW
   * - ``fakeram7_256x32``
     - 1.5 mW
     - 6
     - 9 mW

The 65 mW of the macros is an estimate, because the macros have only a
typical model.

Clock tree
----------

The clock enters at the middle of the south edge and is carried to a root at
the die centre. The tree is buffered below every clock gate as well as above
it, and the gated branches are balanced with the free ones. A gate drives 16
to 64 registers, but placement spreads them over 50 to 150 um, which no gate
can drive alone within the slew limit. The ``clk_lite`` registers behind the
divider's gate are balanced the same way and arrive with the ``clk_core``
registers, so core-to-lite paths carry no extra hold, and the scan clock,
which reaches both through the same tree, stays within its skew.

The 20 macro clock pins are leaves at the register depth. They are taken off
the net before the tree is built and then hung on it, each on a branch of two
strong buffers from the grandparent net of its nearest leaf buffer, with the
head beside the grandparent's driver and the tail at the pin. The long way to
a macro's pin edge then loads no net that registers share. A branch whose
macro arrives more than 15 ps after the register mean is fed from one level
higher where that net's driver lies within 140 um of the pin, or else from the
tree net at that depth whose driver lies nearest the pin within 140 um.

The clock script pads the trunk with ``BUFx12f`` cells until the mean at SS
comes within 8 ps of 330 ps, and takes a pad off again where it takes the
latest register past 342 ps in the estimate. On the slice the second pad took
the estimated mean from 318.3 to 334.3 ps and was taken off, and the clock
check reads a mean of 314.2 ps and a latest sink at 328.6 ps at SS. Each scan
input then carries a ``BUFx2``, because the flow's port budgets count from a
register that it reads later than sign-off does, which hid four scan input
paths that missed hold at FF by up to 2.5 ps.

The insertion delay is a target to match, not only a ceiling. The parser and
the action stage exchange data with the block flop to flop and are built to
350 ps at SS, and the port budgets count from the mean clock arrival at the
registers on both sides. The mean insertion to the ``clk_core`` registers must
therefore lie within 310 to 350 ps at SS. At the other corners the window is
the SS window scaled by the ratio of the neighbours' insertion at that corner
to their insertion at SS. Until the neighbours' clock views give that ratio,
the ratio of the kit's clock buffers (BUFx4 to BUFx12f, LVT, at 20 to 40 ps
input slew and mid load, from the kit's timing tables) stands in for it, and
its spread widens the window.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Corner
     - Scale
     - Mean insertion to ``clk_core`` registers
   * - SS
     - 1
     - 310 to 350 ps
   * - TT
     - 0.70 to 0.75
     - 218 to 263 ps
   * - FF
     - 0.52 to 0.59
     - 161 to 207 ps

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Limit
     - Value
   * - Insertion to every ``clk_core`` sink, SS
     - at most 350 ps
   * - Insertion to every ``clk_lite`` sink, SS
     - at most 420 ps
   * - Skew over every sink of one clock in one mode, macro clock pins
       included, every corner
     - at most 80 ps

The first routed tree, built on the eight-engine placement, met every line of
both tables: a mean of 321.9 ps at SS, 238.3 ps at TT and 191.5 ps at FF, and
39 ps of skew in ``func`` and 43 ps in ``shift`` at SS (run record *Clock tree
structure on the full slice*). The TT and FF means lie inside the windows that
the kit's buffer ratio gives, which supports it as the stand-in.

Scan
----

Every register is a scan flop on one of 16 chains. The register-interface
flops (about 300) form a chain of their own, so that no chain passes between
the ``clk_lite`` branch and the core registers. The other flops are shared
evenly among the remaining 15 chains, 1,141 or 1,142 each of the 17,432 flops
at six engines. The chains are stitched by location after the first global
placement. After the clock tree is built each chain is reordered so that the
flops on one leaf clock net follow each other, keeping the chain's flops. Two
neighbours on one leaf share their whole clock path, so the hop between them
keeps its clock-to-output as hold margin. In a trial this cut the scan inputs
short of 8 ps of hold slack at FF from 2,216 to 252 (run record *Scan chains
reordered after the clock tree*). Shift runs at 200 MHz. In the RTL
``scan_out`` is tied low and ``scan_in`` is unread.

Timing budgets
--------------

Setup
~~~~~

Setup is closed at SS with 32 ps of uncertainty, 5% on-chip variation on cells
and nets, and 10% on the macros, which have only a typical model. A core path
has 1066.666 - 32 = 1034.7 ps before derates.

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block, in both directions, counted from
the mean clock arrival at the registers. A ready output carries the budget of
the data that it answers. The minimum outside delay is zero. The time left
inside covers the register, the wire to the pin and the port buffer.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Interface
     - Clock
     - Outside
     - Period
     - Inside, less 32 ps
   * - Packet stream (``s_pkt_*``)
     - ``clk_core``
     - 430 ps
     - 1066.666 ps
     - 604.7 ps
   * - Hits (``s_hit_*``)
     - ``clk_core``
     - 480 ps
     - 1066.666 ps
     - 554.7 ps
   * - Verdicts (``m_vrd_*``)
     - ``clk_core``
     - 535 ps
     - 1066.666 ps
     - 499.7 ps
   * - Register interface (``s_axil_*``)
     - ``clk_lite``
     - 850 ps
     - 2133.332 ps
     - 1251.3 ps
   * - Clock, reset, divider phase and scan, func
     - ``clk_core``
     - 533 ps
     - 1066.666 ps
     - 501.7 ps
   * - Every port, shift
     - ``clk_scan``
     - 2000 ps
     - 5000 ps
     - 2968.0 ps

The 604.7 ps of the packet stream also carries the logic between
``s_pkt_tvalid`` and ``s_pkt_tlast`` and the ready register.

Hold at the macros
~~~~~~~~~~~~~~~~~~

Every macro input needs 50 ps of hold, and every macro input is driven from a
register or from another macro. At FF a register's clock-to-output is about
35 ps (32 to 39 ps for ``SDFHx1`` LVT at light load). A register-fed input
therefore needs about 50 + 5 - 35 = 20 ps of added delay in the base and 25 ps
after the ECO, before derates. A ``BUFx2`` gives about 14 ps at FF, so each
register-fed input needs about two delay cells. The 14 large and 6 small
macros have 2,184 inputs besides their clocks, nearly all of them fed from
registers, which gives up to about 4,400 delay cells (0.073 um2 each), about
2.4% of the 13,351 um2 of cells placed at six engines. Inputs with zero outside delay need about one cell
each. The delay cells are placed beside the pin edges.

The scan chains are the other large consumer of hold cells. The hop from one
flop's output to the next flop's scan input has no logic, so wherever two
neighbours on a chain hang on different leaf buffers it needs delay. The
reordering of the chains by leaf clock net, described under `Scan`_, removes
most of these. The first routed trial at eight engines, before the
reordering, held 11,787 hold cells, 4.52% of its cell area (run record
*First routed slice*).

Hold buffers and the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Budget
     - Limit
     - Plan
   * - Hold-buffer area, after the ECO
     - under 10% of the cell area
     - about 5% in the base (4.52% in the first routed trial)
   * - Instances added, resized or moved by the ECO
     - at most 4%
     - about 3,500 of about 88,000
   * - SLVT cells
     - at most 28% of cells
     - LVT first, SLVT only where timing needs it (4.74% in the first
       routed trial)

The ECO raises hold uncertainty from 5 ps to 10 ps and cuts the transition
limit on data nets from 140 ps to 100 ps. The six-engine slice held 87,986
instances after its clock tree in a trial, so the 4% allows about 3,500
changed instances. A cell at each of the 2,184 macro inputs
would take most of that, and the cut of the transition limit needs its
own share. The base's hold repair margin must therefore leave most macro
inputs with more than 5 ps of hold slack at FF, so that the ECO does not need
a cell at each of them. The ECO's count is estimated from the base's hold and
slew margins at the first full layout.

The ECO repairs hold to 8 ps above its 10 ps uncertainty, the margin that the
base flow's clock-tree stage keeps, because chip-level flat timing reads hold
inside a block a few picoseconds worse than the block alone. The margin is
added to the hold uncertainty for the repair alone, and the repair itself
runs with a margin just under zero. With a positive repair margin the router
also pads endpoints that already meet it, as an allowance that sign-off does
not count, which in release 1.0 gave 1,660 delay cells where 119 endpoints
lay within the margin. The ECO now takes 1,033 slew buffers and 251 delay
cells, 1.53% of the base's instances, and hold cells come to 2.60% of the
cell area (run record *ECO hold padding beyond the margin*).

Verification
------------

The behaviour at the ports is checked by the top-level testbench against the
reference model, which holds the walk, the packet store with its release and
reclaim rules, and the hit outcomes of the interface document. The testbench
has twelve runs (``+test=`` plusargs), which the design review record maps to
its findings. The sign-off command runs them on the RTL and on the netlists
and checks everything else that it measures. The targets that it does not
measure have scripts of their own.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Checked by
   * - Every testbench run on the RTL
     - ``make bench`` (``scripts/bench.sh``)
   * - No control output unknown after reset, in four-state simulation
     - ``make xprop`` (``scripts/xprop_check.sh``)
   * - Shift through every scan chain of the stitched netlist
     - ``scripts/scan_shift.sh``
   * - Outline, utilization, macro bands and orientations, pins against the
       pin order file, routing layers, chains
     - ``scripts/check_floorplan.tcl``
   * - Insertion window, sink ceilings and skew in each mode at each corner
     - ``scripts/clock_check.tcl``
   * - SLVT share
     - ``scripts/vt_share.tcl``
   * - Hold-buffer area
     - ``scripts/hold_buffers.tcl``
   * - Instances changed by the ECO
     - ``scripts/eco_count.tcl``
   * - ``clk_lite`` pulses in at-speed capture under the pattern rule
     - ``scripts/capture_check.sh``
   * - ECO abstract keeps the base's pins and outline
     - ``scripts/compare_lef.tcl``
   * - Hand-off timing views at SS, TT and FF
     - ``scripts/view_corners.tcl``
   * - Throughput, 31.0 per 1,000 cycles per engine
     - The goal of the sign-off configuration, from the workload run

``make signoff`` rebuilds both databases and runs the sign-off command and
these scripts. The capture check simulates one at-speed capture on each
final netlist without delays, so it shows which core edges reach ``clk_lite``
under the pattern rule of `Clocks and modes`_, and the timing of that capture
rests on the functional mode's timing.

The block is implemented flat, with no hardened partition inside it, so flat
timing across a hierarchy does not apply and no script is written for it.

Eight-engine derivative
-----------------------

The eight-engine derivative (``rsv_slice8``) is the slice at the size that
the plan first laid out: eight walk engines, 24 SRAM macros and every rule
group served. It is a new partition for a later chip, not the next stepping
of this one. The next stepping takes the six-engine ECO database, whose logic,
clock tree, macros and pins are frozen, and both six-engine databases must
still rebuild unchanged. The derivative has its own outline, pins, cell name
and sign-off configuration.

The derivative is closed directly to the tightened limits (10 ps of hold
uncertainty and 100 ps of maximum transition on data nets), because the chip
now holds every block to them, so it has no ECO of its own. Every other target
is the slice's: the clocks and modes, the port budgets, the insertion and skew
targets, the SLVT share, hold cells under 10% of the cell area, the signal
layers, the drop limit and the pin edges.

Design and build
~~~~~~~~~~~~~~~~

``rsv_slice8`` (``rtl/rsv_slice8.sv``) has the slice's ports and holds the
frozen ``rsv_slice`` as ``u_slice`` with ``NUM_ENGINES`` at 8. No other RTL
changes, and the six-engine synthesis keeps its own file list. Every unit
therefore lies one level lower than in the slice, and ``clk_lite`` is defined
on ``u_slice/u_clock_divider/u_gate/u_cell/GCLK``. CONFIG reads 8. The
testbench and the reference model take the engine count from CONFIG, so one
testbench serves both blocks. The testbench takes no parameter from outside,
so the derivative's design description (``designs/rsv_slice8.json``) selects
its top by the define ``RSV_SLICE8``.

You build the derivative with the slice's targets and ``DESIGN=rsv_slice8``
(for example ``make DESIGN=rsv_slice8 gds views``), which writes to
``build/flow8``. ``make derivative`` builds its GDS and views, and
``make signoff`` runs its sign-off and the project's checks after those of the
two slice databases. Its settings (``flow/rsv_slice8/setup.tcl``) start from
the slice's and change only the top, the constraints, the outline, the pin
order, the hold margin on the global routes, a delay cell on each scan input
and the tree's feed of a far macro branch.

Its constraints (``constraints/rsv_slice8.func.sdc`` and
``constraints/rsv_slice8.shift.sdc``) differ from the slice's in three lines:
the pin of the ``clk_lite`` generated clock under ``u_slice/``, the hold
uncertainty of 10 ps and the maximum transition of 100 ps. The sign-off
configuration ``signoff/rsv_slice8.toml`` includes the locked limits
``signoff/rsv_slice8.limits.toml``.

Every hand-off view (LEF macro, Liberty cell, GDS top structure, netlist
module and SPEF design) is named ``rsv_slice8``, so that a chip library can
hold both blocks. ``scripts/view_names.py`` checks each view's cell name when
the views are built.

Size
~~~~

The derivative is planned at the sizing run's 76,003 cells at eight engines,
scaled to the frozen RTL by 61,786 against 64,917, which gives about 72,000.
Its first synthesis (commit ``139c62a``, the RTL of release 1.0) gave 74,238
cells counted with the macros, as in `Engine count`_, which is 2.6% above
the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Slice, release 1.0
     - Derivative
   * - Top and cell name
     - ``rsv_slice``
     - ``rsv_slice8``
   * - ``NUM_ENGINES``, rule groups served
     - 6, groups 0 to 47
     - 8, groups 0 to 63
   * - Macros
     - 14 ``fakeram_256x128``, 6 ``fakeram7_256x32``
     - 16 ``fakeram_256x128``, 8 ``fakeram7_256x32``
   * - Planned cells, with the macros
     - 61,806 (frozen RTL)
     - about 72,000
   * - Synthesized cells, without the macros
     - 61,786
     - 74,214
   * - Registers
     - 17,438
     - 21,113
   * - Cell ceiling
     - 96,000
     - 144,000
   * - Hold uncertainty and maximum transition
     - 5 ps and 140 ps, 10 ps and 100 ps after the ECO
     - 10 ps and 100 ps
   * - Die
     - 213.30 x 315.63 um, 67,324 um2
     - 230.796 x 342.090 um, 78,953 um2

Outline and die
~~~~~~~~~~~~~~~

The outline follows the rule of `Outline`_ (52% starting utilization, 3:2)
from the derivative's first synthesis with scan flops counted: 13,210 um2 of
cells and 25,281 um2 of macros.

.. math::

   A_{core} = \frac{13{,}210 + 25{,}281}{0.52} = 74{,}021 \text{ um}^2,
   \qquad W = \sqrt{\frac{74{,}021}{1.5}} = 222.14 \text{ um}

Rounded up to the site and row grids, the core is 222.156 um by 333.450 um.
The die adds the slice's margin of 4.32 um for the pins, which gives
230.796 um by 342.090 um, or 78,953 um2. The plan had estimated about 15,000
um2 of cells and a die of about 83,000 um2, so the outline came out smaller.
It is frozen in the derivative's settings, and the sign-off configuration
holds the die area to at most 78,960 um2 as a goal.

Floorplan and channels
~~~~~~~~~~~~~~~~~~~~~~

The arrangement is that of `Bands`_ with four columns. Engine ``E`` sits in
the north band for ``E`` from 0 to 3 and in the south band for 4 to 7, in
column ``E % 4``.

.. code-block:: text

           north
     +------------------------------------------------------+
     | E0 tile    | E1 tile    | E2 tile    | E3 tile        |  engine band, 84 um
     |------------- channel: buses of E0 to E3 ---------------|  40.7 um
     | IN | B0 > < B4 | B1 > < B5 | B2 > < B6 | B3 > < B7     |  replay band, 84 um
     |------------- channel: buses of E4 to E7 ---------------|  40.7 um
     | E4 tile    | E5 tile    | E6 tile    | E7 tile        |  engine band, 84 um
     +------------------------------------------------------+

Each tile is a quarter of the core width, 55.5 um, which leaves a logic column
of about 30.5 um between the transition bank at its west end and the class map
at its east end. The four bank pairs stand against the east edge with their
12 um pair channels, as in the slice, and the intake takes the 40.4 um left at
the west end. The three macro rows take 252 um of the 333.45 um core, so each
channel between the bands is 40.7 um high, against 27.5 um in the slice.

Each channel now carries four engines' 128-bit buses, 512 wires, and about
300 hit, verdict and table wires on M4 (48 nm pitch) and M6 (64 nm pitch).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Channel
     - M4 tracks
     - M6 tracks
     - Wires
     - Share of the tracks
   * - 27.5 um, slice, 6 engines
     - 572
     - 429
     - 684
     - 68%
   * - 40.7 um, derivative, 8 engines
     - 848
     - 636
     - 812
     - 55%

The layout flow stops at global routing if any overflow remains. The first
global route of the derivative ended without overflow, and detailed routing
ended with no violation (run record *Eight-engine derivative: first layout*).

Pin positions
~~~~~~~~~~~~~

The derivative keeps the slice's pin edges, the order along each edge and the
layers. Its pin order file (``flow/rsv_slice8/pin_order.txt``) is written from
the slice's by ``scripts/derive_pin_order.tcl`` (``make derive-pin-order``).
Every pin moves with the centre of the die, rounded to 0.192 um, the common
pitch of the M4 to M7 tracks. Pins on the west and east edges move by
13.248 um and pins on the south edge by 8.832 um.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Ports
     - Count
   * - West
     - ``s_pkt_*`` in the middle, ``s_hit_*`` above them
     - 655
   * - East
     - ``m_vrd_*``
     - 34
   * - South
     - ``s_axil_*``, ``clk``, ``rst_n``, ``lite_clock_enable``, scan ports
     - 151

The pin table of the derivative is generated from its pin order file
(``make DESIGN=rsv_slice8 pin-table``), and the floorplan check compares the
routed pins with the file.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The tree is built by the slice's clock script and now reaches 24 macro clock
pins and 21,113 registers. The targets of `Clock tree`_ apply unchanged, and
the ceilings of 350 ps for every ``clk_core`` sink and 420 ps for every
``clk_lite`` sink hold at every corner, not only at SS. The mean insertion to
the ``clk_core`` registers must lie in the window of each corner, and the skew
over every sink of one clock in each mode and corner, macro clock pins
included, must stay within 80 ps. ``scripts/clock_check.tcl`` measures both
levels in both modes at SS, TT and FF. If the tree misses a target, the tree
is changed, not the target.

The clock script pads the trunk until the mean at SS comes within 8 ps of
330 ps. The derivative's tree arrived at 317.5 ps before padding. A ``BUFx4``
pad adds about 24 ps and would have taken the mean to 341.7 ps and the latest
sinks over 350 ps, so the trunk pads with a ``BUFx12f``, which gave 324.5 ps
at the clock-tree stage. On the first routed
layout the clock check measured a mean of 324.1 ps at SS, a latest sink of
341.4 ps and 45.2 ps of skew, and a mean of 195.2 ps at FF (run record
*Eight-engine derivative: first layout*).

Hold repair
~~~~~~~~~~~

The derivative repairs hold in the flow to 8 ps above its 10 ps uncertainty,
after the clock tree and again on the global routes. This is the margin that
the slice's ECO keeps, because chip-level flat timing reads hold inside a
block a few picoseconds worse than the block alone. With the slice's 2 ps
margin on the global routes, the first layout missed hold at FF by 1.5 ps
from ``scan_in[10]`` into the first flop of its chain, and with 8 ps that path
is repaired. Shift mode then missed by 0.1 ps at FF on another scan input,
because its port budgets count from the scan clock's arrival, which the
functional repair does not see, so each scan input carries an HB1xp67 delay
cell. The repair keeps the slice's flow method, which also pads endpoints
that already meet the margin (run record *ECO hold padding beyond the
margin*), because the hold cells stay far under the 10% limit and the extra
padding covers the few picoseconds by which the flow's port budgets differ
from sign-off's. In the release sign-off, hold cells took 2.26% of the cell
area and SLVT cells 1.96% of the cells, and hold at FF met with 4.2 ps to
spare (run record *Release 1.1 sign-off of the three databases*). From
release 1.3 a third repair runs on the detailed routes (see `Hold after
detailed routing`_).

Power grid and macro power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' estimated power rises to 16 x 4.0 + 8 x 1.5 = 76 mW. The
grid of `Power grid and IR drop`_ is kept as it is, because neither the local
load that set its pitches nor the average load per unit area changes.

Locally, each macro is the same master with the same stated power, placed the
same way against straps of the same pitches. A 256x128 macro draws about
5.7 mA at 0.70 V, shared by the seven or more M6 strap pairs that cross its
84 um height, and a class map about 2.1 mA over the three or more that cross
its 42 um. The currents in the straps and via arrays next to each macro are
therefore those of the slice.

On average, the mesh is fed over its M9 straps across the whole block, so
its drop depends on the current per unit area, not on the size of the block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Slice
     - Derivative
   * - Core area
     - 62,829 um2
     - 74,078 um2
   * - Macro power
     - 65 mW
     - 76 mW
   * - Macro power per 1,000 um2 of core
     - 1.03 mW
     - 1.03 mW
   * - Cells with scan, at the freezing synthesis
     - 10,900 um2 (17.3% of the core)
     - 13,210 um2 (17.8% of the core)

The cells take about 3% more of the core than in the slice, and the macro
load per unit area is unchanged. The derivative's drop is therefore expected
close to the slice's worst, 1.40% of the supply (run record *Release 1.0
sign-off of both databases*), well inside the 3% limit. The release
sign-off measured 1.46% on VDD and 1.51% on VSS (run record *Release 1.1
sign-off of the three databases*), so the slice's mesh is kept. The macro
power and the drop are estimates, because the macros have only a typical
model.

Scan chains
~~~~~~~~~~~

The derivative has the slice's 16 chains and the same stitching and
reordering. The 304 register-interface flops form their own chain, and the
other 20,809 flops are shared among 15 chains of 1,387 or 1,388 flops, against
1,141 or 1,142 in the slice. From release 1.3 the 140 spare flops of `Cluster
contents`_ join these chains, which then hold 1,396 or 1,397 flops.

Throughput goal
~~~~~~~~~~~~~~~

Eight busy engines give 8 x 31.25 = 250 verdicts per 1,000 cycles at
32-byte walks, one hit every four cycles. The goals are 31.0 per 1,000
cycles per engine and 248 for the slice, with the same allowance of 0.8% for
the walks that the window's ends cut, and the workload run must report eight
engines. The crossbar then serves about 0.75 reads a cycle against at least
four free banks.

The goal workload deals each hit to an engine that exists, in shuffled
rounds, on short packets, so it offers more hits than eight engines take. The
throughput figures count walked verdicts only, and the workload run fails on
an error verdict in its measuring window.

Speed grade at 1093.75 MHz
--------------------------

The speed grade is the eight-engine block closed at 1093.75 MHz, 1.4 times
the 781.25 MHz that 400 Gb/s needs, which doubles the room that the 1.2
factor leaves for partial last beats. It is a second database of
``rsv_slice8`` and a drop-in for the 937.5 MHz database. The cell name, the
frozen RTL, the synthesized netlist, the 24 macros, the die (230.796 x
342.090 um, 78,953 um2), the pin order and the pin edges are the same, and
only the layout below the pins changes. The grade changes nothing in the
937.5 MHz database.

You build the grade with ``DESIGN=rsv_slice8_g1094``, which writes to
``build/flow8g``, and ``make grade`` builds its GDS and views. Its settings
(``flow/rsv_slice8_g1094/setup.tcl``) start from the derivative's and change
only the constraints, the port references described under `Port references
by corner`_ and the scan-input delay cells, which the grade does without. Its
constraints are ``constraints/rsv_slice8_g1094.func.sdc`` and
``constraints/rsv_slice8_g1094.shift.sdc``, and its sign-off configuration
``signoff/rsv_slice8_g1094.toml`` includes the locked limits
``signoff/rsv_slice8_g1094.limits.toml``. The throughput and latency goals
count cycles, so they are the derivative's.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 28 28 24

   * - Clock
     - Period at 937.5 MHz
     - Period of the grade
     - Mode
   * - ``clk_core``
     - 1066.666 ps
     - 914.286 ps
     - func
   * - ``clk_lite``
     - 2133.332 ps
     - 1828.572 ps
     - func
   * - ``clk_scan``
     - 5000 ps
     - 5000 ps
     - shift

``clk_lite`` is still ``clk_core`` divided by two through the same gate, so
the rules of `Clocks and modes`_ for ``lite_clock_enable`` and at-speed
capture apply unchanged.

The clock targets are those of the derivative, because the
neighbours' insertion does not change with the period. Every ``clk_core``
sink must arrive within 350 ps and every ``clk_lite`` sink within 420 ps at
every corner, the mean to the ``clk_core`` registers must lie in the window of
each corner (310 to 350 ps at SS, see `Clock tree`_), and the skew over every
sink of one clock in each mode and corner must stay within 80 ps. Sign-off
also holds every register on a port path within 5% of the period (45.7 ps) or
30 ps of the mean arrival at every corner. Useful skew may therefore be used
only on registers off the port paths. The grade's flow adds none of its
own, and its tree is built and balanced as at 937.5 MHz.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets stay exactly as the partition hand-off sheet gives them. A
budget is the delay outside the block, and the parser, the action stage, the
register bus and the reset controller keep their own delays at the faster
clock. The block therefore takes the whole cut of 152.4 ps in the core period,
and every port path loses that much inside. Scaling the budgets with the
period would hand the neighbours less time than the sheet gives them.

The time left inside counts from the registers' mean clock arrival and covers
the register, the wire to the pin and the port buffer, as in `Port budgets`_.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 18 18

   * - Interface
     - Clock
     - Outside
     - Inside at 937.5 MHz, less 32 ps
     - Inside in the grade, less 32 ps
   * - Packet stream (``s_pkt_*``)
     - ``clk_core``
     - 430 ps
     - 604.7 ps
     - 452.3 ps
   * - Hits (``s_hit_*``)
     - ``clk_core``
     - 480 ps
     - 554.7 ps
     - 402.3 ps
   * - Verdicts (``m_vrd_*``)
     - ``clk_core``
     - 535 ps
     - 499.7 ps
     - 347.3 ps
   * - Register interface (``s_axil_*``)
     - ``clk_lite``
     - 850 ps
     - 1251.3 ps
     - 946.6 ps
   * - Clock, reset, divider phase and scan, func
     - ``clk_core``
     - 533 ps
     - 501.7 ps
     - 349.3 ps
   * - Every port, shift
     - ``clk_scan``
     - 2000 ps
     - 2968.0 ps
     - 2968.0 ps

Margins and cell limits
~~~~~~~~~~~~~~~~~~~~~~~

Every other limit is the derivative's: 32 ps of setup uncertainty, 10 ps of
hold uncertainty at SS and FF, 5% on-chip variation on cells and nets and 10%
on the SRAM macros, whose views are typical only, 100 ps of maximum
transition on data nets, SLVT cells at most 28% of the cells, hold cells
under 10% of the cell area, signals on M1 to M7, and a static drop within 3%
on each rail. A core path has 914.286 - 32 = 882.3 ps before derates.

The walk recurrence still fits. The transition bank's clock-to-output is
218 ps typical and 240 ps with its derate, and its address setup is 55 ps,
which leaves about 587 ps of the cycle, less the uncertainty, for the entry
select, the distance check and the address back to the bank.

Timing at the start
~~~~~~~~~~~~~~~~~~~

The 937.5 MHz database signed off with +110.3 ps of setup slack at SS (run
record *Release 1.1 sign-off of the three databases*), so the 152.4 ps cut
takes it to about -42 ps. Timed at the grade's constraints without a layout
change, sign-off's slack check found a worst slack of -42.1 ps at SS, 370 of
45,000 endpoints short and -4.93 ns in total, with hold met. The failing
endpoints by class came out as follows (run record *The 937.5 MHz database at
the grade's constraints*).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Class
     - Endpoints short
     - Worst slack
   * - Macro outputs (transition-bank read data into the line and verdict
       registers)
     - 158
     - -42.1 ps
   * - Dispatch and intake
     - 182
     - -41.9 ps
   * - Verdict collector
     - 27
     - -30.9 ps
   * - Walk recurrence (transition bank to class-map address)
     - 2
     - -14.0 ps
   * - Engine registers
     - 1
     - -0.4 ps
   * - Port paths, register interface, crossbar and scan
     - 0
     -

The grade's first layout, built by the derivative's flow with the port
references of `Port references by corner`_, met setup at SS by 37.6 ps and
hold at FF by 7.1 ps in sign-off's timing, but its latest ``clk_core``
register arrived at 356.4 ps at SS, over the 350 ps ceiling. The trunk
padding now takes a pad off again where it takes the latest register past
344 ps in the placement estimate. The second layout, the grade's database,
meets setup at SS by 26.2 ps (from ``u_intake``'s descriptor base registers
to ``near_base_q``) and hold at FF by 1.0 ps (``scan_in[11]`` into its
chain's first flop, in shift mode), with a ``clk_core`` mean of 323.6 ps and
the latest register at 345.0 ps at SS. SLVT cells take 5.53% of the cells,
against 1.96% at 937.5 MHz, and hold cells 2.61% of the cell area (run
record *First layout of the speed grade*).

Port references by corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register whose clock arrival is nearest the
mean. Sign-off times one corner in a session and takes that register at each
corner. A flow session that holds the slow and the fast corner together takes
the register nearest the mean over both, so the flow's port paths and
sign-off's counted from different registers. In the 937.5 MHz database the
flow's hold slack and sign-off's differed by a few picoseconds, and its scan
inputs carry a delay cell each (see `Hold repair`_).

The grade's functional constraints take each reference from
``port_reference`` (``flow/common/port_reference.tcl``) where the flow
defines it. The latest delays count from the slow corner's register nearest
the mean and the earliest from the fast corner's, so that setup at SS and
hold at FF count from the same registers as in sign-off. A session of one
corner takes that corner's register for both. The register is picked when
the constraints are read, and before the wires are estimated the tree's
arrivals rank other registers nearest the mean than the extracted ones do.
The clock-tree and routing stages therefore read the constraints again after
each estimate or extraction of the wires. The grade's scan inputs carry no
delay cell.

Netlist of the grade
~~~~~~~~~~~~~~~~~~~~

The grade is built from the eight-engine netlist, synthesized against the
937.5 MHz functional constraints, which the make variable ``SYNTH_SDC``
names. Its ``1_synth.v`` is byte for byte the derivative's. A trial synthesis
against the 914.286 ps constraints gave 74,403 cells against 74,238, and
through the same flow a routed worst setup slack of +13.5 ps in the flow's
own timing against +34.3 ps with the eight-engine netlist (run record *First
layout of the speed grade*), so the netlist is kept.

Power and drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' stated power is dynamic at 937.5 MHz, so the drop analysis scales
it with the clock: 4.67 mW for each 256x128 macro and 1.75 mW for each
256x32 macro, 16 x 4.67 + 8 x 1.75 = 88.7 mW against 76 mW. The grid of
`Power grid and macro power`_ is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Estimate
     - 937.5 MHz database
     - Speed grade
   * - Macro power for the drop analysis
     - 76 mW
     - 88.7 mW
   * - Power on the workload, TT
     - 163.7 mW
     - 189.8 mW
   * - Leakage that SLVT cells add, TT
     - 33.1 uW
     - 84.8 uW
   * - Static drop, VDD and VSS
     - 1.46% and 1.51%
     - 1.66% and 1.66%

The workload runs at the grade's period (``+period_ns=0.914286``), so the
cells' power is counted at 1093.75 MHz. The grade's figures come from run
record *First layout of the speed grade* and the 937.5 MHz ones from run
record *Release 1.1 sign-off of the three databases*. The SLVT leakage is
the difference from the same cells in LVT (``scripts/slvt_leakage.py``).
Every figure of this table is an estimate, because the macros have only a
typical model.

Spare cells and metal steppings
-------------------------------

Once the base layers of a block are on masks, a fix that later testing calls
for must be made in metal alone. Every cell keeps its master and its place,
and only wires, vias and the connections of cells placed for the purpose can
change. From release 1.3 both eight-engine databases (937.5 MHz and the
speed grade) therefore carry spare cells in their base layers. These
databases are the first stepping of ``rsv_slice8``, A0. The first metal
stepping, A1, is built on those spares from the 937.5 MHz database. The
six-engine slice and its ECO database have no spares and rebuild byte for
byte as released.

The spares change the placement, the clock tree and the routes, so release
1.3 is a new layout of both eight-engine databases, closed again to the same
limits. Their synthesized netlist is still the released one byte for byte,
because the spare cells (named ``spare_*``) are added by the layout flow. The
grade's frozen check starts from the new 937.5 MHz DEF, with the same pins
and outline. The spare settings are in ``flow/rsv_slice8/setup.tcl``, which
the grade's settings also read, and ``flow/common/spares.tcl`` places the
clusters. ``scripts/spare_check.py`` measures the final DEF of each database
against those settings among the project checks of ``make signoff``.

Cluster pitch
~~~~~~~~~~~~~

The spares are placed as clusters after global placement, before the scan
chains are stitched, on a staggered grid over the core. With a radius ``r``
the grid rows are 1.5 ``r`` apart, the points in a row are √3 ``r`` apart,
and every other row is shifted by half a point pitch. Every point of the core
then lies within ``r`` of a grid point, with the fewest points (1,374 um2
each at the radius below).

.. math::

   r = 23 \text{ um}, \qquad \sqrt{3}\, r = 39.8 \text{ um in a row}, \qquad
   1.5\, r = 34.5 \text{ um between rows}

The grid points are turned into clusters as follows:

* A point with no logic cell within 23 um is dropped.
* A point with no logic cell within 5.75 um (a quarter of the radius), which
  lies on a macro or in a channel, moves to the nearest logic cell.
* Each cluster takes the free row segment nearest its point, about 7 um of
  one row clear of the macros' 1 um halo, and is fixed there.
* Once the grid is placed, a cluster is added at any logic cell that is still
  farther than 23 um from a placed cluster, until none is left.

The reach that is checked is 25 um: every placed logic cell of the final
database must lie within 25 um of a cluster that still has a free cell of
every kind. Placement repair adds buffers after the clusters are placed, and
these can land outside the grid's cover. A first build that covered to 24 um
had repair buffers 25.4 um from the nearest cluster, which the spare check
failed, so the clusters now cover to 23 um and keep 2 um in hand.
Legalization can still move a cell by more than that, so after legalization
every logic cell within 1 um of the reach or beyond it is set back to 23 um
from its nearest cluster, on the line between them, and legalized again. A
cell that is then still beyond the reach stops the flow.

A reach of 25 um keeps the wire that a fix adds to about 25 um out to the
spare and the same back, less than half the 55.5 um width of an engine tile.
The number of clusters grows with the inverse square of the reach, so half
the reach would need about four times as many.

Cluster contents
~~~~~~~~~~~~~~~~

A cluster holds the small gates that fixes are made of, two scan flops with
a hold mux each, and its own tie cells. All 15 cells are LVT
(``_ASAP7_75t_L``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Kind
     - Cell
     - Count
     - Use
   * - ``tie_low``
     - ``TIELOx1``
     - 1
     - Holds every gate input and both flops' D at 0
   * - ``tie_high``
     - ``TIEHIx1``
     - 1
     - A constant 1 for a fix
   * - ``inv``
     - ``INVx1``
     - 1
     - Polarity
   * - ``buf``
     - ``BUFx2``
     - 1
     - Drive for a longer new wire
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - Gating and decoding
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - An and-or term in one stage, such as forcing a bit under a condition
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - Inverting a bit under a condition, or a compare
   * - ``flop``
     - ``SDFHx1``
     - 2
     - A new register bit, already on a scan chain
   * - ``mux``
     - ``AO22x1``
     - 2
     - Hold mux of each flop
   * - ``mux_inv``
     - ``INVx1``
     - 2
     - Inverted select of each hold mux

The gate inputs are tied to the cluster's tie-low net (``spare_NN_low``) and
the outputs are left open. The gates and the tie-low net are dont_touch, so
no repair sizes or removes them. A spare flop has its D tied low, its clock
pin on the core clock net, its scan enable on ``scan_en`` and its scan input
stitched into a chain like any register. The clock-tree builder hangs each
spare flop on the nearest ``clk_core`` leaf, so the tree, its insertion and
its skew already include the spares and a metal fix never touches the tree.
The builder does not take a dont_touch flop, so the spare flops stay free,
and the spare check holds every spare to its planned cell and count instead.

Most registers sit behind clock gates, while the spare flops are clocked
every cycle. A spare flop that stands in for a gated register, or for a
``clk_lite`` register, therefore needs a mux that holds its value while the
enable is low. Each spare flop has an AO22 and an inverter of its own for that
purpose, because with one mux a cluster a two-bit field would take its second
mux from a cluster about 35 um away. The kit's scan flop has only the
inverted output QN, so the mux cannot feed the output straight back: with the
enable low, D would take QN and the flop would invert its value on every
edge. The mux selects the inverted new data or QN, with the inverter on its
select, and a further inversion onto D, a NOR2 with the reset where the
register has one, closes the loop, so that the flop holds its value.

Count and cost
~~~~~~~~~~~~~~

On the databases laid out from the repaired RTL, the grid gave 60 points with
logic in reach on the 937.5 MHz database, and 10 clusters were added where
logic was still out of reach, 70 in all. The grade's own global placement gave
60 points and 10 added clusters, 70 in all. The table gives the cost as
``scripts/spare_check.py`` measures it on the final DEF. Placed cells are counted without fill, tap cells and macros. The leakage
is the Liberty leakage at TT without a state condition, summed over both
supplies. The clock power is that of the flops' clock pin load alone, at
0.7 V, without their internal clock power. The grade's figures are measured
in the same way on its own final DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 937.5 MHz database
     - Speed grade
   * - Clusters
     - 70
     - 70
   * - Spare cells, share of the placed cells
     - 1,050, 0.92% of 114,520
     - 1,050, 0.91% of 114,818
   * - Spare flops
     - 140
     - 140
   * - Spare area, share of the placed cells' area
     - 130.6 um2, 0.75% of 17,449.0 um2
     - 130.6 um2, 0.76% of 17,246.3 um2
   * - Spare leakage at TT, share of the placed cells' leakage
     - 1.17 uW, 0.52% of 225.9 uW
     - 1.17 uW, 0.29% of 403.9 uW
   * - Clock pin load of the spare flops
     - 140 x 0.4915 fF = 68.8 fF
     - 140 x 0.4915 fF = 68.8 fF
   * - Clock pin power, C V² f
     - 31.6 uW at 937.5 MHz
     - 36.9 uW at 1093.75 MHz
   * - Nearest cluster from a logic cell: worst, 99th percentile, median
     - 24.23, 21.25, 12.19 um
     - 24.00, 21.28, 12.27 um

The clock pin power is about 0.02% of the 163.7 mW that the 937.5 MHz
database drew on the workload before the spares were added (run record
*Release 1.1 sign-off of the three databases*). The extra sinks still
move the trunk padding, and with it the thin margins of the grade, which was
released at +26.2 ps of setup at SS, +1.0 ps of hold at FF and a latest
``clk_core`` register at 345.0 ps under its 344 ps pad ceiling. Both
databases are therefore closed again, and their figures are recorded anew in
the release notes.

Hold after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-engine flows repair hold once more on the routed database, in two
stages run by ``flow/common/hold_restore.tcl``: ``5_2_hold`` for the
functional mode, then ``5_3_hold`` for the shift mode. Each stage times hold
at SS and FF on the extracted detailed routes and restores the 8 ps margin of
the repair on the global routes, which had seen estimated wires only. Every
standing cell is locked, so only the delay cells that the repair adds can
move, and the changed nets are routed again. The cells that both stages add
are listed with the other hold cells and count toward the 10% limit. The
six-engine flow does without these stages.

On the 937.5 MHz database, 9 functional endpoints lay below the margin at FF
after detailed routing, the worst at +6.5 ps (line-register bits of engine
2). The repair added 43 delay cells and brought the worst back to +9.1 ps.
No endpoint of the shift mode was below the margin.

Metal stepping A1
~~~~~~~~~~~~~~~~~

A1 is made from A0's routed 937.5 MHz database and differs from it in one
register value, so that software can tell the steppings apart. The values
are given in *Heron-RSV verifier slice: interface*, section Register map. The
frozen RTL and testbench stay as they are. The change consists of two patches
in ``eco/``, which make applies without fuzz to a copy of the sources in
``build/flow8a1/src`` (``flow/stepping.mk``):

* ``rsv_axil_regs.stepping_a1.patch`` sets ``ID_VALUE`` to
  ``32'h5253_5602``.
* ``rsv_slice_tb.stepping_a1.patch`` makes the testbench expect that value.

The patched copy is synthesized as the reference for the equivalence checks,
and the bench runs on it. The layout is not built from that netlist but from
A0's routed database, by the scripts in ``flow/rsv_slice8_a1/``.

The ID word's bit 0 must now read 0 and its bit 1 must read 1, out of reset.
The stage finds its nets by query. ``word_decode.py`` evaluates every net of
A0's final netlist as a truth table over the 14 bits of the ``read_word``
register and takes the net that is 1 exactly when bits 13 to 4 are 0 (``u``
below). The inverted outputs of ``read_word[3:0]`` give ``q0`` to ``q3``, the
D inputs of the ``s_axil_rdata[0]`` and ``[1]`` flops give the old data
``D0`` and ``D1``, and ``eco.tcl`` takes the inverted register-interface
reset ``rn`` from the net of the reset flop's buffer tree that lies nearest
the word register and is driven by a buffer (a delay cell's output slowed by
one more load). A spare gate is free while its output is open.

The spares are x1 cells and x2 buffers, which cannot drive a long wire within
the slew limit, so the gates of each part of the change come from one cluster,
the one nearest the logic that it serves that holds them all, and only
buffers carry a signal between clusters. Each bit's gates are taken nearest
its read data flop, because the flop's old data net has a strong driver that
already reaches the flop, while an x1 gate reaches only a short wire. The
decode sits by the word register at the south edge, the bit 1 flop about 13 um
west of it and the bit 0 flop about 13 um further north-west. An AO22 whose
second pair stays tied low is an AND2, and an AOI21 whose B stays tied low is
a NAND2, so the decode fits one cluster.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Spare
     - Cell
     - Function
   * - ``spare_65_mux_1``, ``_2``
     - AO22x1
     - ``q0 & q1`` and ``q2 & q3``
   * - ``spare_65_nand2``
     - NAND2x1
     - Word bits 3 to 0 not all 0
   * - ``spare_65_nor2``
     - NOR2x1
     - Word bits 3 to 0 all 0, out of reset (with ``rn``)
   * - ``spare_65_aoi21``
     - AOI21x1
     - Not the ID word out of reset (with ``u``)
   * - ``spare_65_inv``, ``spare_65_buf``
     - INVx1, BUFx2
     - The ID word out of reset, buffered
   * - ``spare_02_nor2``, ``spare_02_inv``
     - NOR2x1, INVx1
     - New D of bit 1: ``D1`` or the ID word
   * - ``spare_02_buf``
     - BUFx2
     - Hop towards bit 0
   * - ``spare_64_inv``, ``spare_64_nor2``
     - INVx1, NOR2x1
     - New D of bit 0: ``D0`` and not the ID word
   * - ``spare_64_buf``
     - BUFx2
     - Bit 0's NOR2 output to its flop, 29.9 um away

The hops are the chain of free buffers with the least sum of squared hop
lengths, none longer than 46 um, because a wire's slew grows with the square
of its length. A NOR2 more than 15 um from its flop drives it through its
cluster's buffer, since its rise passes two transistors in series. Every path
into the two flops now passes two or three more gates, and sign-off times
them on A1 as on A0. The stage connects 13 spares and changes 24 nets: the 13
new outputs, the 8 nets that gain a spare input (``q0`` to ``q3``, ``u``,
``rn``, ``D0`` and ``D1``) and the tie-low nets of the 3 clusters used. No
cell is added, removed, moved or resized. The spares used and the changed
nets are listed in ``build/flow8a1/eco_spares_used.txt`` and
``eco_nets_changed.txt``, and ``report_change.tcl`` times the paths through
the new nets and holds their slew under 95 ps on OpenROAD's extraction.

The router moves neighbouring wires and clock trunks even where they are
marked fixed, so the changed nets are routed in a session of their own.
``def_wiring.py`` turns every other net of the patched DEF, clock nets
included, into special wiring, ``route_change.tcl`` routes the 24 nets on M2
to M5, and ``def_wiring.py`` splices their wiring back into the patched DEF.
The splice stops if a changed net touches a held layer or uses a via that
the DEF does not define. The nets that the change reconnects run on M1 to M7
in A0 (``D1`` comes down from the engines on M6 and M7), and each is routed
again whole, so removing their wires changes those masks whatever the new
wiring uses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - In A1
   * - M1 to M7, V1 to V6
     - Changed. The new wiring runs on M2 to M5 and reaches the cells' pins
       on M1. M6, M7, V5 and V6 lose the old wiring of ``D1``.
   * - M8, M9, V7, V8
     - Unchanged and held

A1's sign-off configuration (``signoff/rsv_slice8_a1.toml``) includes A0's
locked limits unchanged, so the whole sign-off, the bench on the patched
testbench, coverage and mutants run on A1 as on A0. Its frozen table holds
the base layers, the clock tree, the pins, the pin order, the outline and
every wire and via on M8, M9, V7 and V8 against A0's routed DEF. Its
goals allow no cell added, removed, resized or moved and at most 30
rerouted nets, where the change reroutes its own 24. The change's wiring runs near the clock trunk from ``clk`` and the
scan inputs on the south edge, so the insertion, skew and hold checks run on
A1 as on A0. Sign-off's DRC deck draws one fifth of the die's 10 um windows
in a run, so the windows that the change's wiring crosses may not all be
drawn. The routing check holds the whole die to the layer rules, further
draws of the deck run on A1, and the run record of A1 states which of the
change's windows were drawn.

Full-layer stepping B0
----------------------

B0 is the next full-layer stepping of ``rsv_slice8`` at 937.5 MHz. It has A0's
function, cell name, 24 macros, die, pins, pin order and LEF, so chip
integration can drop it in for A0 or A1, and it draws less power on the
workload. Its ID register reads ``0x5253_5611`` (*Heron-RSV verifier slice:
interface*, section Register map). The base, the ECO database, A0, the speed
grade and A1 stay as released and rebuild byte for byte.

You build B0 with ``DESIGN=rsv_slice8_b0``, which writes to
``build/flow8b0``, and ``make stepping-b0`` builds its GDS and views. The
frozen RTL, testbench and model are copied to ``build/flow8b0/src`` and
patched there by make (``flow/stepping.mk``), without fuzz:

* ``rsv_axil_regs.stepping_b0.patch`` sets ``ID_VALUE`` to
  ``32'h5253_5611``.
* ``rsv_sram.stepping_b0.patch`` puts a clock gate ahead of each SRAM macro
  in its wrapper (see `Macro clock gates`_).
* ``rsv_slice_tb.stepping_b0.patch`` makes the testbench expect the new ID,
  and changes nothing else in it.

B0's settings (``flow/rsv_slice8_b0/setup.tcl``) start from A0's and share
its stages. Its sign-off configuration ``signoff/rsv_slice8_b0.toml``
includes the locked limits ``signoff/rsv_slice8_b0.limits.toml``, which hold
every limit and goal of ``rsv_slice8`` and the goals below. Its frozen table
holds the pins, the pin order and the outline against A0's routed DEF, and
the views are named ``rsv_slice8``, with the LEF checked equal to A0's.

Goals
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Figure
     - A0
     - B0 goal
     - Derivation
   * - Power on the workload, TT
     - 163.5 mW
     - at most 155.0 mW
     - 5% of A0, taken from the cells, the clock network and the macros'
       clock pins, since the macros' stated 76 mW is fixed
   * - Cell area
     - 17,047 um2
     - at most 15,600 um2
     - 8.5% of A0, or 38% of the 3,837 um2 that the flow adds after
       synthesis with scan flops
   * - Setup slack at SS
     - +103.0 ps
     - at least +30 ps
     - Room for the loads of a later metal fix and the flow's remaining
       error against sign-off
   * - Latest ``clk_core`` register at SS
     - 348.4 ps
     - at most 345 ps
     - A0's 1.6 ps under the neighbours' 350 ps is too thin for a new layout

The mean ``clk_core`` insertion stays in its window of 310 to 350 ps at SS,
and every other limit is A0's. The power and the drop rest on the macros'
stated power and on their typical-only views, so both are estimates. The
patched testbench differs from the frozen one only in the expected ID, so the
workload sets the same activity in A0 and B0, and its verdict and cycle
counts are A0's in all twelve runs.

Macro clock gates
~~~~~~~~~~~~~~~~~

The SRAM macros' Liberty views charge 1.345 pJ on each clock edge, whether
``ce_in`` is asserted or not. On A0 the 24 macros' clock pins took 60.8 mW of
the workload's 163.5 mW, more than every standard cell and the clock tree
together (run record *Power and area of the 937.5 MHz database before
recovery*). The workload enables a replay bank in about 25% of the cycles and
an engine's tables in about 75%. B0's SRAM wrappers therefore clock each
macro through a clock gate (``rsv_clock_gate``) whose enable is the macro's
chip enable, so the macro sees an edge only in the cycles in which it is
enabled. The test enable is tied low.

The chip enable comes from registers, so the gate's enable settles within the
cycle ahead of the edge, as on every other clock gate. A macro that is not
enabled keeps its read data, where the macro's model drives it unknown, and
no unit reads a macro's data in a cycle after it was not enabled. The
bench's twelve runs give A0's verdicts and cycle counts on B0's RTL.

The tree builder hangs each macro on a branch of two buffers, as on A0 (see
`Clock tree`_). On B0 the gate takes the macro pin's place on that branch: it
is moved to the macro's clock pin, the head buffer drives it from the
grandparent net of the nearest leaf and the tail buffer drives the macro pin.
The branch is fed from one level higher where the macro's clock comes more
than 15 ps after the register mean, unless the move brings the macro no
nearer the mean. Where the driver of the net one level higher lies more than
150 um from the macro's pin, the branch takes the tree net at that net's depth
whose driver lies nearest the pin within 150 um, and stays on its feed if none
does. The other databases keep their branches within 140 um, which holds the
slew at a tail buffer under the ECO's 100 ps limit, and the base takes a net
at the same depth in the same way, while A0 and the grade keep such a branch
on its feed. On B0 engine 1's transition bank lies 171.3 um from the net one
level higher and takes a net at its depth, which brings it from 58.2 to
7.8 ps after the register mean in the tree stage's estimate (run record
*Sign-off of the start-order repair*).

Trunk-pad ceiling
~~~~~~~~~~~~~~~~~

A0's flow set no ceiling on the trunk pads, and its latest ``clk_core``
register reached 348.4 ps at SS. The grade's ceiling of 344 ps in the
estimate after the tree gave a routed latest register 1.8 ps under it. B0's
ceiling is 342 ps in the estimate, which leaves 3 ps to its 345 ps goal for
the same estimate error. The second pad took the latest register past the
ceiling and was taken off again, which left a mean of 319.4 ps and a latest
register at 331.0 ps in the estimate. The routed tree has a mean of 314.7 ps
and a latest register at 328.9 ps at SS (run record *Stepping B0, attempt 1:
macro clock gates*). The project's clock check holds B0's latest register to
345 ps at SS.

Timing after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-engine flows repair hold and slew once more after detailed routing
(see `Hold after detailed routing`_). A0's flow timed those stages on the
router's own extraction and kept two guard bands for its error against
sign-off: hold to 8 ps over the 10 ps uncertainty and slew to 70% of the
100 ps limit. On A0 the router's extraction spread a long run's coupling along
the wire, where sign-off's parasitics put it at the run's far end. It read a
wire-dominated net's slew as low as 0.64 times sign-off's and a macro pin's
hold up to 10.6 ps better. ASAP7's rules file has one model, so sign-off's
SS, TT and FF parasitics are the same.

B0's stages time the routed database on parasitics from OpenROAD's extractor
(``flow/common/extract_rc.tcl``) with the kit's rules and via resistances,
which reproduced sign-off's parasitics of A0 exactly. On them the router's
timer read no slack more than 0.9 ps better than sign-off's, and slew as
sign-off reads it. B0's bands are therefore 3 ps of hold over the uncertainty
and 5% of the slew limit, which cover that timer error and the nets that the
repair routes again. The repair on the global
routes keeps its 8 ps, because it works from estimated wires. Run record
*Flow and sign-off timing on stepping B0* gives the comparison class by
class.

Spare cells of B0
~~~~~~~~~~~~~~~~~

B0 places its spare clusters by A0's rule (see `Spare cells and metal
steppings`_), with every logic cell within 25 um of a complete cluster. The
count follows the die, not the cell count, so it stays at about 70 to 75
clusters of 15 cells on this outline. A design with fewer placed cells would
push that count over 1% of them, so B0 bounds its spares by their share of
the cell area instead, at most 1% (``spare_area_limit``). Laid out from the
repaired RTL, B0 has 72 clusters, 1,080 cells and 134.4 um2, 0.77% of its
17,406.0 um2 of placed cells' area and 0.94% of its 114,351 placed cells
(``scripts/spare_check.py`` on its final DEF).

Results of B0
~~~~~~~~~~~~~

B0 meets its power, setup and insertion goals and misses its cell-area goal
(run records *Stepping B0, attempt 1: macro clock gates* to *Stepping B0,
attempt 4: hold margins of the clock tree and route stages*). The miss is
listed as pending. On the present layouts the figures are those of the whole
sign-offs in run record *Sign-off of the start-order repair*.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - B0
     - Goal
   * - Power on the workload, TT
     - 163.4 mW
     - 138.0 mW
     - 155.0 mW
   * - Cell area
     - 17,449 um2
     - 17,406 um2
     - 15,600 um2
   * - Setup slack at SS
     - +89.8 ps
     - +142.4 ps
     - +30 ps
   * - Latest ``clk_core`` clock pin at SS
     - 345.1 ps
     - 341.9 ps
     - 345 ps

Most of the area that the flow adds serves limits, not slack. On A0 the
placer's repair took 2,157 um2, of which the kept buffers on nets that the
100 ps slew limit or a driver's load limit needs make up 1,862 um2. Without
that repair the repair after placement found 9,381 slew violations and put
more buffers back than the placer had, and the slack that sign-off reads
above the goal is not seen by the repairs on the global routes, which read
about 20 ps less. Three attempts on the placer's repair, on setup slack given
to area and on the hold margins each ended above B0's area.

Functional metal stepping B1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B1 is B0's second metal set: a change of function made in metal alone on
B0's spare cells. Its ID reads ``0x5253_5612``, and STATUS ``[30:28]`` holds
the error code of the latest error verdict transferred on ``m_vrd`` (see
*Heron-RSV verifier slice: interface*, section Register map). It keeps B0's
cells, places, clock tree, pins, pin order, outline and LEF, so it drops in
for B0. You build it with ``DESIGN=rsv_slice8_b1`` (``make stepping-b1``),
which writes to ``build/flow8b1``, from B0's routed database and from the
frozen sources patched in ``build/flow8b1/src`` by B0's patches and by
B1's:

* ``rsv_verdict_collector.stepping_b1.patch`` samples the verdict
  register's bits ``[21:19]`` every cycle, beside the end reason, and passes
  them to the register interface.
* ``rsv_axil_regs.stepping_b1.patch`` keeps the code on the error event,
  which is the collector's registered terms (sent, ready and the error end
  reason) that ERROR_COUNT counts, clears it with ``rst_n``, returns it in
  STATUS ``[30:28]`` and sets the ID.
* ``rsv_slice.stepping_b1.patch`` connects the two.
* ``rsv_model.stepping_b1.patch`` gives the field in the reference model.
* ``rsv_slice_tb.stepping_b1.patch`` expects the new ID, compares the field
  with the model at every STATUS read, and adds directed cases after the
  error run (``+test=errors``), which ``+test=error_codes`` runs alone.

The patched copy is synthesized as the reference of the equivalence checks.
Port nets stay out of the change: the enable is the error event as the event
counter's register takes it, and the code comes from three new registers on
the verdict register's bits.

The ECO stage
^^^^^^^^^^^^^

The stage runs on B0's routed database, by the scripts in
``flow/rsv_slice8_b1/``, and restarts from it whenever its inputs change.

#. ``change_nets.py`` finds the nets by function in B0's final netlist: the
   decodes of the ID and STATUS words out of reset (truth tables over the 14
   bits of ``read_word`` and the register interface's reset), the error
   event's nets into its counter's register, the code bits on buffered nets
   of the verdict register's output chain, the core reset tree of the
   register interface, the read data terms whose wiring stays off the held
   layers, and the clusters whose tie net reaches a held layer.
#. ``eco.tcl`` connects spares by query and writes the patched DEF and
   netlist. Each STATUS bit joins one two-pin term of its read data OR
   through a gate within 22 um of the term's small driver. Each code bit is
   sampled and held in one cluster, chosen together with the other two for
   the fewest hops. The hops are chains of spare buffers with the least sum
   of squared lengths.
#. ``scripts/gate_bench.sh`` runs the patched testbench's directed run on the
   patched netlist, before routing.
#. ``wiring.py plan`` keeps every wire that still carries its own net. A net
   that gains a load keeps its wiring and gets a branch from its driver's
   pin. A net that loses a pin keeps the wiring that still joins two kept
   pins (``prune``), and a spare tie net that loses a pin is routed again,
   because its trunk crosses its cluster's pins. Nets that the change
   creates are routed whole.
#. ``wiring.py hold`` writes the routing session's DEF, in which every other
   net, and the kept wiring of each changed net, is special wiring.
   ``route_change.tcl`` routes the branches and new nets on the change's
   layers, and ``wiring.py session`` accepts only the session's own markers
   between a branch and the wiring that it joins.
#. ``wiring.py splice`` puts the kept wiring and the routed branches into the
   patched DEF and compares every net's shapes with B0's, layer by layer. It
   stops if a held layer differs, and lists each changed layer with the nets
   that change it (``layers_changed.txt``).
#. ``report_change.tcl`` extracts the final layout with OpenROAD's extractor,
   as sign-off does, times the paths through the new nets at SS and FF and
   holds the changed nets' slew under the routed stages' band of 95 ps.

The hold mux of a spare flop is described under `Spare cells and metal
steppings`_. The field's flops take the inverted code (the sampling flop's
QN) or their own QN through an AO22, and a NOR2 with the reset turns the
result onto D.
