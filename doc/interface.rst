Heron-RSV verifier slice: interface
===================================

The slice takes packets on a 512-bit stream and hits on a 64-bit valid/ready
port, walks each hit backward through its packet and returns one verdict per
hit on a 32-bit valid/ready port. Software loads the walk tables and reads the
counters over AXI4-Lite. This document gives everything that you can observe
at the ports and registers, so that you can check the block from outside
without reading its RTL.

The parameter ``NUM_ENGINES`` (range 6 to 8) sets the number of walk
engines. Rule group ``g`` belongs to engine ``g[5:3]`` and to column
``g[2:0]`` of that engine's class map. The slice is built with six engines,
so CONFIG reads 6 and groups 48 to 63 are answered with error 2. Everything
below holds for any value in the range.

Ports
-----

Every port except the AXI4-Lite ports is timed on ``clk``. The AXI4-Lite ports
are timed on ``clk_lite``, which rises on the ``clk`` edges that follow a cycle
in which ``lite_clock_enable``, registered once inside the block, is 1.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``lite_clock_enable``
     - in
     - 1
     - ``clk``
     - High in every second core cycle. It sets the phase of ``clk_lite``.
   * - ``s_pkt_tvalid``
     - in
     - 1
     - ``clk``
     - Packet beat valid
   * - ``s_pkt_tready``
     - out
     - 1
     - ``clk``
     - Packet beat ready
   * - ``s_pkt_tdata``
     - in
     - 512
     - ``clk``
     - Byte ``i`` of the beat at ``[8i+7:8i]``
   * - ``s_pkt_tkeep``
     - in
     - 64
     - ``clk``
     - Byte enables, see `Packets`_
   * - ``s_pkt_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of the packet
   * - ``s_pkt_tuser``
     - in
     - 10
     - ``clk``
     - Packet handle, taken from the first beat
   * - ``s_hit_valid``
     - in
     - 1
     - ``clk``
     - Hit valid
   * - ``s_hit_ready``
     - out
     - 1
     - ``clk``
     - Hit ready
   * - ``s_hit_data``
     - in
     - 64
     - ``clk``
     - Hit descriptor
   * - ``m_vrd_valid``
     - out
     - 1
     - ``clk``
     - Verdict valid
   * - ``m_vrd_ready``
     - in
     - 1
     - ``clk``
     - Verdict ready
   * - ``m_vrd_data``
     - out
     - 32
     - ``clk``
     - Verdict
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``clk_lite``
     - Register-interface reset, active low, synchronous
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``clk_lite``
     - Write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``,
       ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``clk_lite``
     - Write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``clk_lite``
     - Write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 16
     - ``clk_lite``
     - Read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``,
       ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``clk_lite``
     - Read data channel
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, also the test enable of every clock gate except the
       SRAM clock gates of B0 and B1, whose test enable is tied low. Held at 0
       in functional operation.
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - Scan chain outputs. Tied low in the RTL, because the chains are
       stitched in layout.

The three streaming interfaces follow the AXI4-Stream handshake: a transfer
takes place on a ``clk`` edge where valid and ready are both high, and a valid
output, once raised, stays high with its data stable until the transfer.

Packets
-------

A packet is a run of beats ending with the beat that has ``s_pkt_tlast`` set.
``s_pkt_tkeep`` is all ones on every beat but the last, and on the last beat it
is a contiguous run of ones from bit 0, with bit 0 set. The slice reads
``tkeep`` only on the last beat and takes the byte count from the length of
that run. A ``tkeep`` of any other shape gives an undefined length.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Value
   * - Length
     - ``64 * (beats - 1) + popcount(tkeep of the last beat)``, saturating at
       16,383
   * - Stored bytes
     - The first 2,048 (32 beats). Later beats are accepted and dropped, and
       the length still counts them.
   * - Handle
     - ``s_pkt_tuser`` of the first beat. It is ignored on later beats.
   * - Truncated packet
     - A packet whose length exceeds 2,048 counts once in TRUNC_COUNT when its
       last beat is accepted.

The slice accepts a first beat only when it holds a free descriptor (of 32)
and 2 KB of free replay space for it. ``s_pkt_tready`` never falls between a
packet's first beat and its ``tlast`` beat, so a packet that has started is
always taken at full rate.

A packet holds its descriptor and its replay space until all of these hold:

1. the hit flagged last for the packet has been accepted,
2. every hit of the packet has produced its verdict (a hit counts from its
   acceptance until its verdict has entered the output queue), and
3. the packet's ``tlast`` beat has been written.

Replay space is freed in the order in which packets arrived, so a packet that
is held also holds the space of every younger packet. STATUS shows the
descriptors held and the free replay lines.

Hit descriptor
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[9:0]``
     - handle
     - Packet handle, as in ``s_pkt_tuser``
   * - ``[23:10]``
     - anchor
     - Byte offset of the literal's first byte. The walk starts at byte
       ``anchor - 1``.
   * - ``[29:24]``
     - group ``g``
     - Rule group. Engine ``g[5:3]``, class-map column ``g[2:0]``.
   * - ``[30]``
     - last
     - The packet has no further hits
   * - ``[46:31]``
     - tag
     - Returned in the verdict
   * - ``[63:47]``
     - reserved
     - Sent as zero and ignored

Verdict
-------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - tag
     - Tag of the hit
   * - ``[16]``
     - match
     - 1 only with end reason 0
   * - ``[18:17]``
     - end reason
     - 0 accept, 1 fail or distance, 2 packet start, 3 error
   * - ``[31:19]``
     - rule index
     - ``{g[5:0], value[6:0]}``

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - End reason
     - ``value``
   * - 0 accept
     - Next-state field of the entry that ended the walk
   * - 1 fail or distance
     - Next-state field of the entry that ended the walk
   * - 2 packet start
     - State reached after the last byte. For a zero-byte walk, the start
       state.
   * - 3 error
     - Error code

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Error
     - Cause
   * - 1
     - unknown handle
     - No held, current descriptor has the hit's handle
   * - 2
     - no engine
     - ``g[5:3] >= NUM_ENGINES``
   * - 3
     - anchor out of range
     - The anchor is above 2,048, or the packet is complete and the anchor is
       above its length
   * - 4
     - group paused
     - The group's PAUSE bit is set

Walk tables
-----------

Each engine holds three tables, which software writes and reads through the
table command.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Table
     - Rows
     - Row contents
   * - Transition bank
     - 256 x 128 bits
     - Row ``{S, c[3]}`` (row address ``2S + c[3]``) holds the eight entries
       of state ``S`` for ``c[2:0]`` from 0 to 7, entry ``k`` at
       ``[16k+15:16k]``
   * - Class map
     - 256 x 32 bits
     - Row ``b`` holds the 4-bit class of byte value ``b`` for column ``col``
       at ``[4col+3:4col]``
   * - Start state
     - 8 x 7 bits
     - Row ``col`` holds the start state of column ``col``

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Entry bits
     - Field
     - Meaning
   * - ``[6:0]``
     - next
     - Next state
   * - ``[7]``
     - accept
     - The walk ends with a match
   * - ``[8]``
     - fail
     - The walk ends without a match
   * - ``[15:9]``
     - limit
     - Distance limit in bytes walked. 0 means no limit.

Walk
----

A hit of group ``g`` with anchor ``A`` on engine ``g[5:3]`` is walked as
follows, where ``col = g[2:0]`` and every table is the engine's own.

.. code-block:: text

   S = start_state[col]
   if A == 0:
       end reason 2, value S                      (zero-byte walk, N = 0)
   p = A - 1
   n = 0
   loop:
       b = byte p of the packet
       c = class_map[b][4*col+3 : 4*col]
       row = transition[2*S + c[3]]
       E = row[16*c[2:0]+15 : 16*c[2:0]]
       n = n + 1
       if E.limit != 0 and n > E.limit:  end reason 1, value E.next
       else if E.accept:                 end reason 0, value E.next, match 1
       else if E.fail:                   end reason 1, value E.next
       else:
           S = E.next
           if p == 0:                    end reason 2, value S
           else:                         p = p - 1

``N``, the number of bytes walked, is ``n`` at the end. A zero-byte walk still
passes through the engine.

Hit outcomes
------------

A hit is accepted on a ``clk`` edge where ``s_hit_valid`` and ``s_hit_ready``
are high. Its handle is then looked up among the held descriptors that are
current, and the first matching row of the following table decides.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - No descriptor matches
     - Error 1. No descriptor changes, and the last flag is ignored.
   * - ``g[5:3] >= NUM_ENGINES``
     - Error 2
   * - ``A > 2048``
     - Error 3
   * - Group paused
     - Error 4
   * - Otherwise
     - The hit waits in the hit buffer (32 entries)

A hit answered with an error at acceptance also takes a hit-buffer entry,
which it keeps until the verdict collector has room for its verdict. Under
verdict back-pressure such hits therefore fill the buffer too.

Errors 2, 3 and 4 at acceptance count as hits of the packet, and their last
flag is recorded. A waiting hit becomes ready when its packet's bytes written
reach ``A``. Bytes written grows by 64 with each stored beat and becomes
``min(length, 2048)`` when the ``tlast`` beat is written. A waiting hit is
answered with error 3 if its packet completes with a length below ``A``, and
with error 4 if its group becomes paused. Each engine takes its oldest ready
hit, and a hit that waits inside an engine starts in the first of the engine's
two contexts that frees, before any younger hit of that engine. A hit that an
engine has taken is walked to its end, whatever happens to its group's PAUSE
bit.

Register map
------------

The registers are 32 bits wide at byte addresses, and address bits ``[1:0]``
are ignored. ``wstrb`` applies byte by byte to the RW registers. A TABLE_CMD
write takes all 32 bits of ``wdata`` whatever ``wstrb`` is.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - see below
     - Constant, ``[7:0]`` the stepping
   * - 0x0004
     - CONFIG
     - RO
     - ``NUM_ENGINES``
     - ``[3:0]`` number of engines
   * - 0x0008
     - STATUS
     - RO
     - see below
     - Core-domain status
   * - 0x0010
     - PAUSE_LO
     - RW
     - 0
     - Pause bit of group ``g`` at bit ``g``, groups 31 to 0
   * - 0x0014
     - PAUSE_HI
     - RW
     - 0
     - Groups 63 to 32 at bit ``g - 32``
   * - 0x0018
     - ACTIVE_LO
     - RO
     - 0
     - Bit ``g`` is set while a hit of group ``g`` waits in the buffer or is
       walked, groups 31 to 0. A hit answered with an error never sets it.
   * - 0x001C
     - ACTIVE_HI
     - RO
     - 0
     - The same for groups 63 to 32
   * - 0x0020
     - PKT_COUNT
     - RO
     - 0
     - First beats accepted
   * - 0x0024
     - HIT_COUNT
     - RO
     - 0
     - Hits accepted, those answered with error 1 included
   * - 0x0028
     - VERDICT_COUNT
     - RO
     - 0
     - Verdicts transferred on ``m_vrd``
   * - 0x002C
     - MATCH_COUNT
     - RO
     - 0
     - Verdicts transferred on ``m_vrd`` with match set
   * - 0x0030
     - ERROR_COUNT
     - RO
     - 0
     - Verdicts transferred on ``m_vrd`` with end reason 3
   * - 0x0034
     - TRUNC_COUNT
     - RO
     - 0
     - Packets longer than 2,048 bytes
   * - 0x0040 to 0x004C
     - STAGE0 to STAGE3
     - RW
     - 0
     - 128-bit table staging register, STAGE0 holding bits 31:0
   * - 0x0050
     - TABLE_CMD
     - WO, reads 0
     -
     - Writing it starts a table access

The counters are 32 bits wide and wrap.

ID reads a constant that is fixed in each database. Its low byte names the
mask set of ``rsv_slice8``, so that software can tell the steppings apart.
Bits 6 to 4 count the base-layer sets of the 937.5 MHz line from 0 (A is 0,
B is 1), and bits 3 to 0 count the metal sets within one base-layer set from
1. Bit 7 marks the speed grade's line. The speed grade reads 0x01 as
released, because it was handed off as a second database of A0's netlist,
and a later stepping of its masks reads 0x82 and on, so no two mask sets read
the same value.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Block and database
     - ``ID[7:0]``
     - ID
   * - ``rsv_slice``, base and ECO databases
     - 0x01
     - 0x5253_5601
   * - ``rsv_slice8`` stepping A0, 937.5 MHz and 1093.75 MHz databases
     - 0x01
     - 0x5253_5601
   * - ``rsv_slice8`` metal stepping A1
     - 0x02
     - 0x5253_5602
   * - ``rsv_slice8`` full-layer stepping B0, 937.5 MHz
     - 0x11
     - 0x5253_5611
   * - ``rsv_slice8`` metal stepping B1 of B0
     - 0x12
     - 0x5253_5612
   * - ``rsv_slice8`` speed grade, a later stepping of its masks
     - 0x82 and on
     - 0x5253_5682 and on

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - STATUS bits
     - Meaning
   * - ``[5:0]``
     - Descriptors held, 0 to 32
   * - ``[19:8]``
     - Free replay lines of 16 bytes, 0 to 2,048. Lines held by a packet or
       reserved for the packet being received are not free.
   * - ``[24]``
     - The core domain is in reset
   * - ``[25]``
     - The table sequencer is busy, from taking a command until its handshake
       with the register interface has closed
   * - ``[30:28]``
     - Stepping B1 and later: the error code (verdict bits ``[21:19]``) of
       the latest error verdict transferred on ``m_vrd``, 0 after ``rst_n``
       until the first one. Earlier databases read 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - TABLE_CMD bits
     - Meaning
   * - ``[7:0]``
     - Row. For the start-state table, ``[2:0]`` is the column and ``[7:3]``
       are ignored.
   * - ``[10:8]``
     - Engine
   * - ``[13:12]``
     - Table: 0 transition bank, 1 class map, 2 start state
   * - ``[16]``
     - 1 write, 0 read

The other bits (``[11]``, ``[15:14]`` and ``[31:17]``) are ignored.

A table write copies the row from STAGE: all 128 bits for the transition bank,
STAGE0 for the class map and ``STAGE0[6:0]`` for a start state. A table read
copies the row into STAGE. For the class map it fills STAGE0 and clears the
rest, and for a start state it fills ``STAGE0[6:0]`` and clears the rest.

Counters and STATUS belong to the core domain and are cleared by ``rst_n``.

In stepping B1, STATUS ``[30:28]`` takes an error verdict's code two core
clock edges after the edge that samples the verdict's handshake on ``m_vrd``,
and ERROR_COUNT counts the same transfer one edge later. A verdict with
another end reason leaves the field as it was, and ``s_axil_aresetn`` does not
clear it. At eight engines code 2 cannot occur.
STAGE belongs to the register interface and is cleared by
``s_axil_aresetn``. PAUSE is cleared when both resets are asserted together
for at least 8 ``clk_lite`` cycles, as at power-up, and may be cleared when
they overlap for less. A reset of either domain alone leaves it as it was, so
a group paused for a table rewrite stays paused, and its hits keep getting
error 4.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Access
     - Response
     - Effect
   * - Read or write of a mapped register
     - OKAY (``2'b00``)
     - As in the map
   * - Write to a RO register
     - OKAY
     - Ignored
   * - Read of an unmapped address
     - DECERR (``2'b11``)
     - Returns 0
   * - Write to an unmapped address
     - DECERR
     - Ignored
   * - TABLE_CMD with engine ``>= NUM_ENGINES`` or table code 3
     - SLVERR (``2'b10``)
     - No table changes
   * - TABLE_CMD while the core domain is in reset, or with ``rst_n`` first
       sampled low no later than 5 ``clk`` cycles after the later of its AW
       and W handshakes
     - SLVERR
     - A write may or may not have been done

A TABLE_CMD answered with SLVERR leaves STAGE unchanged. The write response of
TABLE_CMD is sent only when the access has completed in the core domain,
within 24 ``clk_lite`` cycles of the W handshake under any traffic.

Software rewrites the tables of a live group in this order:

1. Set the group's PAUSE bit.
2. Wait until its ACTIVE bit is clear.
3. Write the rows.
4. Clear the PAUSE bit.

Ordering and conflicts
----------------------

Where two requests meet on one address or resource, the outcome is fixed as
below, or the order is free and either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A table access and walks on one engine
     - The access takes one step of one context, and the walks go on. A walk
       that reads a row being rewritten sees the old or the new row (order
       free). Pausing the group avoids the mix.
   * - Two hits of one packet
     - Independent. Each is walked and answered, and their verdicts come in
       either order.
   * - Verdicts across engines or across the two contexts of one engine
     - Order free. The tag identifies each verdict.
   * - A hit that arrives after the hit flagged last
     - A duty of the upstream is broken. If the descriptor has been released
       the hit gets error 1, and otherwise it is counted and walked and the
       release waits for its verdict (order free). The descriptors stay
       consistent.
   * - A hit accepted in the same cycle as its packet's first beat
     - A duty of the upstream is broken. The hit gets error 1 or is matched
       (order free). A hit accepted on any later edge is matched.
   * - A replay bank written and read in one cycle
     - The write takes the bank and the read waits. A line is never read
       before it is written, because a hit is ready only after its bytes are
       written.
   * - A first beat with the handle of a held packet
     - The new packet gets its own descriptor, and later hits with that handle
       match only the new one. The older packet is released only under its own
       three conditions and may stay held until a core reset.
   * - A packet with no hits
     - Its descriptor is never released. The upstream must not send one.
   * - A paused group
     - Hits arriving and hits waiting get error 4 instead of waiting for an
       engine, so the other groups keep their rate. Walks already in an
       engine end normally, and ACTIVE clears when the last one ends. A new
       PAUSE value applies to every hit accepted after the write's B
       handshake.
   * - An AXI4-Lite read and write in the same cycle
     - The write takes effect first. A read whose AR handshake falls in the
       ``clk_lite`` cycle of the last AW or W handshake of a write returns the
       written value.
   * - A read of STAGE while a table read is in progress
     - Returns the old or the new value (order free). Software waits for the
       write response of TABLE_CMD.
   * - A second write while a write response is pending
     - Neither its AW nor its W is taken until the pending B has been taken.
       One read and one write are handled at a time, and AW and W may come in
       either order or together.
   * - Verdict back-pressure
     - While ``m_vrd_ready`` is low, verdicts wait, the engines stop, hits
       back up and ``s_hit_ready`` falls when the buffer is full. No verdict
       is lost or duplicated.
   * - Line requests of several engines for one replay bank
     - Order free, but a waiting request is granted before any other engine
       is granted that bank twice. The grants are not visible at the ports,
       only their effect on latency (section `Latency and throughput`_).

Latency and throughput
----------------------

With no contention, ``m_vrd_ready`` high and the anchor's bytes already
written, the verdict of an N-byte walk is valid on ``m_vrd_valid`` no later
than 2N + 12 cycles after the hit's acceptance edge. Errors 1, 2 and 4, and
error 3 for an anchor above 2,048, arrive within 12 cycles. The bound of
2N + 12 also holds for a hit on an idle engine while one other engine walks
and no beat is accepted, because of the order of line requests given under
`Ordering and conflicts`_.

In an idle block the latency is exact. The block is idle for a hit when every
earlier hit has had its verdict transferred, all beats of its packet were
accepted before the hit, no beat is accepted until its verdict and no table
access is in progress. The verdict is then valid this many cycles after the
acceptance edge:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Walk
     - Cycles to ``m_vrd_valid``
   * - N bytes, N of 1 or more
     - 2N + 9
   * - Zero bytes (anchor 0)
     - 5

These cycles do not depend on the engine. When one engine alone has hits and
no table access is in progress, the same packets and hits give their verdicts
in the same cycles on every engine, as long as the traffic starts in a cycle
of the same parity counted from the end of the core reset, and the number of
beats stored since the core reset (the first 32 of each packet) has the same
parity before each packet.

A busy engine walks one byte per cycle, and a context starts its next walk in
its next slot when the hit and its first lines are there. With 32-byte walks
an engine therefore completes 31.25 hits per 1,000 cycles. The block must
reach 31.0 verdicts per 1,000 cycles per engine on the goal workload, whose
packets average at most six beats and whose groups are dealt in shuffled
rounds that give every engine one hit per round.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - Reset
     - Minimum length
     - While asserted
     - Lost
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``s_pkt_tready``, ``s_hit_ready`` and ``m_vrd_valid`` are low.
       STATUS[24] is set.
     - Packets and hits in the block, verdicts not yet transferred, counters
   * - ``s_axil_aresetn``
     - 8 ``clk_lite`` cycles
     - ``awready``, ``wready`` and ``arready`` are low, ``bvalid`` and
       ``rvalid`` are low
     - STAGE, a pending response

PAUSE is lost when both pins are low together for at least 8 ``clk_lite``
cycles, as at power-up, and may be lost when they are low together for less.

Each reset is registered at its pin, so the ready and valid outputs of its
domain fall on the second edge of its clock at which the pin is low. A beat
or hit taken on the first two such edges is lost with the rest of the traffic.
An AXI4-Lite request taken on them gets no response, though a register or
table write may still be done. A verdict or response transferred on those
edges is valid. After the reset ends the outputs rise a few cycles late,
because the reset is pipelined, but every port follows its handshake from the
first cycle. The tables in SRAM and the start states survive both resets. From
an arbitrary start state, such as power-up, the outputs of a domain carry no
meaning until its reset has been asserted for its minimum length.

A core reset alone leaves the AXI4-Lite side working and PAUSE as it was. A
table access ends with SLVERR when the pin is first sampled low no later than 5
``clk`` cycles after the later of its AW and W handshakes, or when it is
issued during the reset (see `Responses`_).
After it every descriptor is free and the first beat accepted is a first beat.
The upstream must restart at a packet boundary and send no hit of a packet
that the reset interrupted.

An AXI4-Lite reset alone leaves the packet, hit and verdict ports running,
and PAUSE as it was. A
table access in flight completes in the core domain, so a write is done
whole, and its response is dropped. A table command written after the reset
is taken once that access has finished.
