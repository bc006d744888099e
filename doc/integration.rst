Heron-RSV verifier slice: integration notes
===========================================

The verifier slice (``rsv_slice``) is a flat ASAP7 block that sits between the
packet parser and the action stage of one 400 Gb/s port. It exchanges data
with both flop to flop on the 937.5 MHz core clock and is loaded by software
over AXI4-Lite on the half-rate clock. These notes tell you what the block
needs from the chip around it. The ports, formats and ordering rules are in
*Heron-RSV verifier slice: interface*, and the derivations of the budgets
quoted here are in *Heron-RSV verifier slice: specification*.

Clocks
------

The block has one clock port, ``clk``, which carries the core clock in
functional mode and the scan clock in shift mode. The AXI4-Lite clock is made
inside the block by a clock gate on ``clk`` whose enable is
``lite_clock_enable``, registered once. Your clock controller must drive
``lite_clock_enable`` high in every second core cycle, in the same phase as
the chip's other 468.75 MHz logic. ``clk_lite`` then rises on the core edges
that follow a cycle in which the registered enable is 1, which is the edge on
which the chip's half-rate clock rises. The AXI4-Lite master must launch and
capture on that clock. Keep ``lite_clock_enable`` toggling through both
resets, because the register interface needs ``clk_lite`` to leave its reset.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Clock
     - Where
     - Frequency
     - Mode
   * - ``clk_core``
     - Port ``clk``
     - 937.5 MHz
     - func
   * - ``clk_lite``
     - ``u_clock_divider/u_gate/u_cell/GCLK``
     - 468.75 MHz
     - func
   * - ``clk_scan``
     - Port ``clk``
     - 200 MHz
     - shift

Insertion delay
~~~~~~~~~~~~~~~

The parser and the action stage are built to an insertion delay of 350 ps at
SS, and the port budgets of the three sides count from the mean clock arrival
at their registers. The block's tree is therefore built to match, not only to
stay below a ceiling. The mean insertion to the ``clk_core`` registers lies
within 310 to 350 ps at SS, every ``clk_core`` sink is within 350 ps, every
``clk_lite`` sink is within 420 ps, and the skew over every sink of a clock in
a mode, macro clock pins included, is at most 80 ps. The window at TT and FF is
given in the specification, section Clock tree.

If the block's mean arrival is earlier than the neighbours' by up to 40 ps,
that difference comes off the setup of the paths into the block and off the
hold of the paths out of it, at chip level. Account for it when you close the
paths between the three blocks. The window at TT and FF stands on the kit's
clock-buffer ratio until you give the neighbours' own insertion at those
corners. Send those figures with the neighbours' clock views, and the window
will be set from them.

Resets
------

Both resets are active low and synchronous to their own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Drive it
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Together with the reset of the parser and the action stage, from the
       core clock domain
   * - ``s_axil_aresetn``
     - 8 ``clk_lite`` cycles
     - From the AXI4-Lite master's reset, on ``clk_lite``

Each reset can be applied alone. A core reset stops the packet, hit and
verdict ports and leaves the AXI4-Lite side working. An AXI4-Lite reset leaves
the data ports running. The tables and start states survive both, so software
does not reload them after a reset.

The upstream blocks must keep these rules, which the block relies on:

* After a core reset, restart the packet stream at a packet boundary and send
  no hit of a packet that the reset interrupted. Verdicts of hits that were in
  flight at the reset are lost.
* Send a packet's hits only after its first beat has been accepted, and flag
  the last one.
* Send no packet without a hit. Its descriptor would never be released, and
  the intake stops once the replay buffer is full.
* Do not reuse a handle while its packet is held.
* Drive ``s_pkt_tkeep`` as the interface document's section Packets
  requires.

Port budgets
------------

Every data port is given an outside delay in both directions, and a ready
output carries the budget of the data that it answers. The budgets count from
the mean clock arrival at the block's registers, and the minimum outside delay
is zero, so each side must hold its own hold margin.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Interface
     - Edge
     - Clock
     - Outside delay, each way
   * - Packet stream (``s_pkt_*``)
     - West
     - ``clk_core``
     - 430 ps
   * - Hits (``s_hit_*``)
     - West
     - ``clk_core``
     - 480 ps
   * - Verdicts (``m_vrd_*``)
     - East
     - ``clk_core``
     - 535 ps
   * - Register interface (``s_axil_*``)
     - South
     - ``clk_lite``
     - 850 ps
   * - ``rst_n``, ``lite_clock_enable``, scan ports, func
     - South
     - ``clk_core``
     - 533 ps
   * - Every port, shift
     -
     - ``clk_scan``
     - 2000 ps

Every output comes straight from a register, and every input reaches its
first register through no more than its handshake logic. The longest input
paths are those of ``s_pkt_tvalid`` and ``s_pkt_tlast``, which also feed the
next value of the ``s_pkt_tready`` register, and of ``m_vrd_ready``, which
moves the two-entry output queue of the verdicts.

Test
----

Scan
~~~~

Every register is a scan flop. The flops are stitched after global placement
into 16 chains, chain ``i`` running from ``scan_in[i]`` to ``scan_out[i]``.
The ``clk_lite`` flops of the register interface have a chain of their own,
and the others are cut into columns and stitched up one half of each column
and down the other. After the clock tree is built, each chain is reordered
so that flops on one leaf clock net follow each other. The flow writes the
final chains to ``build/flow/scan_chains.cts.txt`` (the order before the tree
is in ``scan_chains.txt``), one line a chain: index, scan input, the flops in
shift order, scan output. Each flop passes the chain on from its inverted output, so
a chain inverts the data once per flop.

Shift runs at 200 MHz with ``scan_en`` at 1. ``scan_en`` is also the test
enable of every clock gate, so every register, the ``clk_lite`` ones included,
is clocked on each shift pulse from the one tree, and no chain needs a lockup
latch. In the RTL ``scan_out`` is tied low.

At-speed capture
~~~~~~~~~~~~~~~~

The timing of functional mode holds in at-speed capture only when ``clk_lite``
pulses on every second capture pulse. Your test patterns must therefore keep
this constraint:

* the divider's enable register (in ``u_clock_divider``) is loaded with the
  inverse of the value that ``lite_clock_enable`` has at the first capture
  pulse, and
* ``lite_clock_enable`` alternates on each capture pulse.

With any other pattern ``clk_lite`` can pulse on two consecutive core edges.
Paths in the register interface are then captured after one core period
instead of two, and good parts fail the test.

Power
-----

The supplies are VDD and VSS, brought in as the M9 straps of the block's M8
and M9 mesh. Connect the chip grid to those straps over the whole block. No
signal uses M8 or M9.

The static drop within the block is at most 3% of the supply on each rail.
That limit is the block's share. In a hierarchy the drops of the levels add,
so the chip's grid above the block must keep its own drop within what remains
of the chip's budget. The block is built with six engines and holds 20 SRAM
macros. The drop analysis uses 4 mW for each of the 14 256x128 macros and
1.5 mW for each of the 6 256x32 macros, 65 mW in all. These macro figures are
estimates, because the macros have only a typical model.

Hand-off views
--------------

``make`` builds the block from a clean checkout through routing, writes the
hand-off views of the base database to ``build/flow/views/`` and builds the
ECO database. ``make views`` builds the views alone.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Contents
   * - GDS
     - ``rsv_slice.gds``
     - The block with the kit's cells merged. The kit has no layout of the
       SRAM macros, so they are empty cells that you must fill from your own
       memory views.
   * - LEF
     - ``rsv_slice.lef``
     - Outline, pins and obstructions
   * - Liberty
     - ``rsv_slice.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - A timing model for each corner, written without the driving cell of
       the port constraints
   * - Netlist
     - ``rsv_slice.v``
     - The final netlist with the scan chains stitched
   * - SPEF
     - ``rsv_slice.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - Parasitics for each corner
   * - SDC
     - ``rsv_slice.func.sdc``, ``rsv_slice.shift.sdc``
     - The functional and shift constraints

Two databases are delivered: the base, closed to the specification's limits,
and the ECO database, which adds hold margin and cuts the transition limit on
data nets from 140 ps to 100 ps with the logic, clock tree, macros and pins
frozen. The ECO is a script applied to the routed base, and ``make eco-gds``
builds it in ``build/flow/eco/``. ``make signoff`` runs the sign-off of both
databases and the project's own checks.

Status
------

No measured figure is given here. Area, timing, insertion delay, skew, power,
IR drop and throughput come from the run records, which list each run with the
stage that it reached and what was not checked. The base database passes a
whole sign-off run and every project check (run record *Final sign-off of
both databases*). The ECO database passed every check of its whole run except
the constraint check, which has since been mended and passes when run alone,
so the ECO database is signed off only after its whole run has been repeated.
