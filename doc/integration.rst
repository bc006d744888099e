Heron-RSV verifier slice: integration notes
===========================================

The verifier slice (``rsv_slice``) is a flat ASAP7 block that sits between the
packet parser and the action stage of one 400 Gb/s port. It exchanges data
with both flop to flop on the 937.5 MHz core clock, and software loads its
tables over AXI4-Lite on the half-rate clock. Two databases are delivered. The
base is closed to the specification's limits, and the ECO database adds hold
margin and cuts the transition limit on data nets with the logic, clock tree,
macros and pins frozen. These notes give what the block needs from the chip
around it and what was measured on both databases. The ports, formats and
ordering rules are in *Heron-RSV verifier slice: interface*, and the budgets
quoted here are derived in *Heron-RSV verifier slice: specification*.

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
at their registers. The block's tree is therefore built to match that
insertion, not only to stay below it. The mean insertion to the ``clk_core``
registers must lie within 310 to 350 ps at SS, every ``clk_core`` sink within
350 ps and every ``clk_lite`` sink within 420 ps, and the skew over every sink
of a clock in a mode, macro clock pins included, must stay within 80 ps. The
windows at TT and FF are given in the specification, section Clock tree.

The table gives the insertion that the project's clock check
(``scripts/clock_check.tcl``) measures on each routed database, with extracted
parasitics and without on-chip variation. The mean is taken over the
registers, and the earliest and latest arrivals include the macro clock pins.
Every figure is in ps and comes from the clock checks of the run recorded as
*Release 1.0 sign-off of both databases* (commit ``bad1a0b``).

.. list-table::
   :header-rows: 1
   :widths: 16 8 17 21 17 21

   * - Clock
     - Corner
     - Base, mean
     - Base, earliest to latest
     - ECO, mean
     - ECO, earliest to latest
   * - ``clk_core``
     - SS
     - 320.5
     - 285.5 to 331.7
     - 320.5
     - 285.5 to 331.7
   * - ``clk_core``
     - TT
     - 241.4
     - 218.1 to 252.4
     - 241.4
     - 218.1 to 252.4
   * - ``clk_core``
     - FF
     - 196.9
     - 180.0 to 207.8
     - 196.9
     - 180.0 to 207.7
   * - ``clk_lite``
     - SS
     - 316.1
     - 307.8 to 321.7
     - 316.1
     - 307.8 to 321.7
   * - ``clk_lite``
     - TT
     - 237.0
     - 231.5 to 240.1
     - 237.0
     - 231.5 to 240.1
   * - ``clk_lite``
     - FF
     - 192.7
     - 188.1 to 195.8
     - 192.7
     - 188.1 to 195.8
   * - ``clk_scan``, shift
     - SS
     - 320.4
     - 285.5 to 331.7
     - 320.5
     - 285.5 to 331.7
   * - ``clk_scan``, shift
     - TT
     - 241.3
     - 218.1 to 252.4
     - 241.3
     - 218.1 to 252.4
   * - ``clk_scan``, shift
     - FF
     - 196.8
     - 180.0 to 207.8
     - 196.8
     - 180.0 to 207.7

The earliest and the latest sink of ``clk_core`` and ``clk_scan`` are
transition-bank clock pins (``u_engine_3`` and ``u_engine_0``). The ECO holds
the clock tree as it is, and the sign-off command's frozen check confirms it.

If the block's mean arrival is earlier than the neighbours' by up to 40 ps,
that difference comes off the setup of the paths into the block and off the
hold of the paths out of it, at chip level. Account for it when you close the
paths between the three blocks. The windows at TT and FF stand on the kit's
clock-buffer ratio until you give the neighbours' own insertion at those
corners. Send those figures with the neighbours' clock views, and the windows
will be set from them.

Resets
------

Both resets are active low and synchronous to their own clock. Each can be
applied alone, and the tables in SRAM and the start states survive both, so
software does not reload them after a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum length
     - Applied alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Stops the packet, hit and verdict ports (their ready and valid
       outputs are low) and drops the verdicts of hits in flight. Every
       descriptor is free afterwards. PAUSE keeps its value. The register
       interface keeps working, shows the core reset in STATUS[24] and ends a
       table access with SLVERR when the pin is first sampled low no later
       than 5 ``clk`` cycles after its AW and W handshakes, or when the access
       is issued during the reset.
   * - ``s_axil_aresetn``
     - 8 ``clk_lite`` cycles (16 ``clk`` cycles)
     - Clears STAGE and the AXI4-Lite handshake state, and keeps PAUSE, so a
       group paused for a table rewrite stays paused. The packet, hit and
       verdict ports keep running. A table access in flight
       completes in the core domain, so a row write is done whole, and its
       response is dropped.

Drive ``rst_n`` together with the reset of the parser and the action stage,
from the core clock domain, and ``s_axil_aresetn`` from the AXI4-Lite master's
reset on ``clk_lite``.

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

Port timing
-----------

Every port has an outside delay in both directions, counted from the mean
clock arrival at the block's registers. A ready output carries the budget of
the data that it answers. The minimum outside delay is zero on every port, so
the block meets hold on its side of each path without help from yours, and
your blocks must do the same on theirs.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - Interface
     - Edge
     - Clock
     - Maximum outside delay
     - Minimum outside delay
   * - Packet stream (``s_pkt_*``)
     - West
     - ``clk_core``
     - 430 ps
     - 0 ps
   * - Hits (``s_hit_*``)
     - West
     - ``clk_core``
     - 480 ps
     - 0 ps
   * - Verdicts (``m_vrd_*``)
     - East
     - ``clk_core``
     - 535 ps
     - 0 ps
   * - Register interface (``s_axil_*``, ``s_axil_aresetn`` included)
     - South
     - ``clk_lite``
     - 850 ps
     - 0 ps
   * - ``rst_n``, ``lite_clock_enable``, scan ports, func
     - South
     - ``clk_core``
     - 533 ps
     - 0 ps
   * - Every port, shift
     -
     - ``clk_scan``
     - 2000 ps
     - 0 ps

Every output comes straight from a register, and every input reaches its
first register through no more than its handshake logic. The longest input
paths are those of ``s_pkt_tvalid`` and ``s_pkt_tlast``, which feed the next
value of the ``s_pkt_tready`` register, and of ``m_vrd_ready``, which moves
the two-entry output queue of the verdicts.

Every port that is read or driven has a buffer or inverter at its pin, and
the unread inputs (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` and
``s_hit_data[63:47]``) connect to nothing. Note that six AXI4-Lite outputs
(``awready``, ``wready``, ``bvalid``, ``bresp[0]``, ``arready`` and
``rvalid``) share the pin's net with the register interface's handshake
logic, so the load that you put on them also slows those paths inside the
block. The block is timed with 5 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Ports
     - Register
     - Logic between port and register
   * - ``s_pkt_tdata``, ``s_pkt_tkeep``, ``s_pkt_tuser``
     - ``u_intake``: ``in_data_q``, ``in_keep_q``, ``in_user_q``
     - None
   * - ``s_pkt_tvalid``, ``s_pkt_tlast``
     - ``u_intake``: ``in_valid_q``, ``in_last_q`` and ``tready_q``
     - The next value of ``tready_q``, from the reservation state
   * - ``s_pkt_tready``
     - ``u_intake``: ``tready_q``
     - None
   * - ``s_hit_valid``, ``s_hit_data[46:0]``
     - ``u_dispatch``: ``in_valid_q``, ``in_data_q``
     - None
   * - ``s_hit_ready``
     - ``u_dispatch``: ``ready_q``
     - None
   * - ``m_vrd_valid``, ``m_vrd_data``
     - ``u_collector``: ``out_valid_q``, ``out_data_q``
     - None
   * - ``m_vrd_ready``
     - ``u_collector``: ``out_count_q``, ``out_valid_q``, ``ready_q`` and the
       enables of the gates of ``out_data_q`` and its spare entry
     - The output queue's handshake
   * - ``s_axil_awaddr``, ``s_axil_araddr``, ``s_axil_wdata``,
       ``s_axil_wstrb``
     - ``u_axil_regs``: ``write_word``, ``read_word``, ``write_data``,
       ``write_strobe``
     - None on the data. The handshake loads the register.
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``,
       ``s_axil_bready``, ``s_axil_rready``
     - ``u_axil_regs``: ``aw_held``, ``w_held``, ``ar_held`` and the ready
       and valid registers of the port
     - The channel handshakes
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_bresp``, ``s_axil_arready``, ``s_axil_rvalid``,
       ``s_axil_rdata``, ``s_axil_rresp``
     - ``u_axil_regs``: registers of the same names
     - None
   * - ``rst_n``
     - ``u_reset_tree``: ``pin_q``
     - None
   * - ``s_axil_aresetn``
     - ``u_axil_regs``: ``reset_pin_n``
     - None
   * - ``lite_clock_enable``
     - ``u_clock_divider``: ``enable_q``
     - None
   * - ``scan_en``
     - None. It drives the scan enable of every flop and the test enable of
       every clock gate over a buffer tree.
     - Buffers only
   * - ``scan_in[i]``, ``scan_out[i]``
     - First and last flop of chain ``i``
     - None

Pin order
---------

The floorplan places every signal pin from the team's pin order
(``flow/rsv_slice/pin_order.txt``), and the ECO keeps it. The table below is
generated from that file.

.. include:: pin_order.rst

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
shift order, scan output. Each flop passes the chain on from its inverted
output, so a chain inverts the data once per flop.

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

``make signoff`` simulates the capture on the final netlist of each database
(``scripts/capture_check.sh``). The check finds the divider's enable flop in
the traced scan chains and loads every chain by shift, that flop by the rule
above and the others with a fixed pseudo-random pattern. It then lowers
``scan_en`` and gives two pulses at the core period. It passes when every
register-interface flop on ``clk_lite`` sees exactly one rising edge, once
with ``lite_clock_enable`` at 1 on the first pulse and once at 0. With the
enable flop loaded against the rule (``CAPTURE_PATTERN=bad``) the flops see
two edges in one capture and none in the other, and the check fails. The
simulation runs without the cells' timing, so it shows which core edges reach
``clk_lite``, not that the capture paths meet their timing at speed. Flops
behind the register interface's own clock gates are not counted.


Power
-----

The supplies are VDD and VSS, brought in as the M9 straps of the block's M8
and M9 mesh. Connect the chip grid to those straps over the whole block. No
signal uses M8 or M9.

The static drop within the block must stay within 3% of the supply on each
rail. That limit is the block's share. In a hierarchy the drops of the levels
add, so the chip's grid above the block must keep its own drop within what
remains of the chip's budget.

Power is measured on the testbench's workload run (``+test=workload``) on the
final netlist with extracted parasitics, at 937.5 MHz and the typical corner,
and the drop analysis takes its currents from that power. The 20 SRAM macros
have only a typical model and no power model, so the analysis adds their
stated power: 4 mW for each of the 14 256x128 macros and 1.5 mW for each of
the 6 256x32 macros, 65 mW in all. Every figure in the table is therefore an
estimate. The figures come from the run recorded as
*Release 1.0 sign-off of both databases* (commit ``bad1a0b``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 25 20

   * - Estimate
     - Limit
     - Base
     - ECO
   * - Power on the workload, TT
     -
     - 136.7 mW
     - 136.8 mW
   * - Static drop, VDD
     - 3%
     - 1.30%
     - 1.30%
   * - Static drop, VSS
     - 3%
     - 1.39%
     - 1.40%

The ECO database
----------------

The ECO database is a deliverable of its own, for the stepping that takes the
tighter limits. It is made from the routed base by one script,
``flow/rsv_slice/eco.tcl``, and signed off with its own configuration
(``signoff/rsv_slice_eco.toml``), which keeps every base limit but the hold
uncertainty and the transition limit.

The script reads the routed base (``build/flow/6_final.odb``) and the ECO
constraints (``eco/rsv_slice.func.sdc``). The ECO constraints are the base
constraints with the hold uncertainty raised from 5 ps to 10 ps and the
transition limit on data nets cut from 140 ps to 100 ps. The script repairs
slew and then hold on the routed wires and routes the changed nets again.
Hold is repaired to 8 ps above the 10 ps uncertainty, the margin that the
base flow's clock-tree stage keeps, because chip-level flat timing reads hold
inside a block a few picoseconds worse than the block alone. The margin is
added to the hold uncertainty for the repair, which itself runs with a
margin just under zero, so that only the endpoints within the margin get a
delay cell. Where extraction of the new routes still finds a miss, it runs
one more round.

The script may add buffers and delay cells on data nets and resize cells, and
only the cells that it adds or resizes may move. Every other cell is locked in
place during the repair, the cells and nets of the clock tree are held as
they are, and the macros are fixed. Fill cells are taken out and placed again
around the new cells. At most 4% of the base's instances may be
added, resized or moved. The sign-off configuration checks that share
(``eco_changed_pct``) and holds the ECO database to the base in its frozen
check: logic, clock tree, ports, pins, pin order and outline. The project's
``scripts/eco_count.tcl`` counts the same changes from the two DEFs.

From a clean checkout you run it as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - Result
   * - ``make eco``
     - Builds the base to its final database if needed, then the ECO
       database in ``build/flow/eco/`` (``6_final.odb``, ``.def``, ``.v``)
   * - ``make eco-gds``
     - Adds the ECO database's merged GDS, ``build/flow/eco/6_final.gds``
   * - ``make signoff``
     - Rebuilds both databases, runs the whole sign-off of each and then the
       project's checks on each, those of the ECO in ``build/checks_eco/``

The table gives what the ECO changed in the run recorded as *Release 1.1
sign-off of the three databases*. The base's hold slack at the ECO's 10 ps
uncertainty is its sign-off slack at 5 ps less 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Base
     - ECO
   * - Cells added
     -
     -
     - 1,284
   * - Cells resized
     -
     -
     - 0
   * - Cells moved
     -
     -
     - 0
   * - Share of the base's instances changed
     - 4%
     -
     - 1.53%
   * - Hold cells added by the ECO
     -
     -
     - 251
   * - Worst data-net slew, SS
     - 100 ps
     - 127.1 ps
     - 93.4 ps
   * - Worst hold slack, FF, with 10 ps uncertainty
     - 0 ps
     - +4.2 ps
     - +8.4 ps
   * - Worst setup slack, SS
     - 0 ps
     - +133.6 ps
     - +134.4 ps

Hand-off views
--------------

``make`` builds both databases from a clean checkout and writes the hand-off
views of each to a folder of its own: the base's to ``build/flow/views/``
(``make views``) and the ECO's to ``build/flow/eco/views/``
(``make eco-views``). Each timing view is written in a session of its own
with one corner loaded, and without the driving cell of the port
constraints. ``make eco-views`` also checks that the ECO's abstract has the
base's pins and outline (``scripts/compare_lef.tcl``), and both targets check
that the fast view is faster than the typical and the typical faster than
the slow (``scripts/view_corners.tcl``). A file ``rsv_slice.sha256`` is
written last and lists the delivered files.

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
     - Outline, pins and obstructions, equal in both folders
   * - Liberty
     - ``rsv_slice.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - A timing model for each corner
   * - Netlist
     - ``rsv_slice.v``
     - The final netlist with the scan chains stitched
   * - SPEF
     - ``rsv_slice.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - Parasitics for each corner. The kit has one set of extraction rules,
       so the three files differ only in rounding.
   * - SDC
     - ``rsv_slice.func.sdc``, ``rsv_slice.shift.sdc``
     - The constraints of each mode, written flat, with the port drivers and
       with each port budget resolved to a fixed reference register. The
       ECO's folder holds the ECO constraints.

Eight-engine derivative
-----------------------

The eight-engine derivative (``rsv_slice8``) is a block of its own for a later
chip. It holds the slice's RTL with eight walk engines and 24 SRAM macros
(16 ``fakeram_256x128`` and 8 ``fakeram7_256x32``), so every rule group from
0 to 63 is served and CONFIG reads 8. It is closed directly to 10 ps of hold
uncertainty and 100 ps of maximum transition on data nets, so it is delivered
as one database with no ECO. Its sizes and targets are derived in
*Heron-RSV verifier slice: specification*, section Eight-engine derivative.

What stays the same
~~~~~~~~~~~~~~~~~~~

The ports, formats and ordering rules are those of the slice, and everything
in the sections above applies to the derivative except what the next
subsection lists. This covers the clocks and ``lite_clock_enable``, the
insertion targets, the resets and their minimum lengths, the rules that the
upstream blocks must keep, the port budgets and their minimum of zero, the
load of 5 fF on every output, the scan chains and the pattern rule of
at-speed capture, the supplies on the M9 straps and the drop limit of 3% as
the block's share. The slice's insertion targets hold at every corner, and the
ceilings of 350 ps and 420 ps are checked at SS, TT and FF.

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Slice
     - Derivative
   * - Cell name of every view
     - ``rsv_slice``
     - ``rsv_slice8``
   * - Die, with a 4.32 um pin margin
     - 213.30 x 315.63 um (67,324 um2)
     - 230.796 x 342.090 um (78,953 um2)
   * - Core
     - 204.66 x 306.99 um
     - 222.156 x 333.450 um
   * - Pin order
     - ``flow/rsv_slice/pin_order.txt``
     - ``flow/rsv_slice8/pin_order.txt``
   * - Instance path of the units
     - ``u_intake``, ``u_clock_divider``, ...
     - ``u_slice/u_intake``, ``u_slice/u_clock_divider``, ...
   * - ``clk_lite`` source pin
     - ``u_clock_divider/u_gate/u_cell/GCLK``
     - ``u_slice/u_clock_divider/u_gate/u_cell/GCLK``
   * - Rule groups with an engine
     - 0 to 47, error 2 for the others
     - 0 to 63
   * - Hold uncertainty and maximum transition
     - 5 ps and 140 ps, 10 ps and 100 ps in the ECO database
     - 10 ps and 100 ps
   * - Macro power for the drop analysis
     - 65 mW
     - 76 mW
   * - Databases
     - Base and ECO
     - One
   * - Views folder
     - ``build/flow/views/``, ``build/flow/eco/views/``
     - ``build/flow8/views/``

Every unit lies one level lower, under ``u_slice``, so the registers behind
the ports are those of the port table above with ``u_slice/`` in front (for
example ``u_slice/u_intake`` ``tready_q``), and the divider's enable register
of the capture rule is in ``u_slice/u_clock_divider``. The final chains are
written to ``build/flow8/scan_chains.cts.txt``. The 304 register-interface
flops form one chain, and the other chains hold 1,387 or 1,388 flops each,
or 1,396 or 1,397 with the spare flops of release 1.3 (see `Metal stepping
A1`_).

Both blocks can sit in one chip library, because no view of the derivative
uses the slice's cell name. ``make derivative`` builds its database and its
views into ``build/flow8/views/``, with the same files as the slice's under
the name ``rsv_slice8`` (``rsv_slice8.gds``, ``.lef``, ``.v``, the Liberty and
SPEF files of each corner, ``rsv_slice8.func.sdc`` and
``rsv_slice8.shift.sdc``) and a list ``rsv_slice8.sha256``. The view build
stops if any view names another cell.

Pin order of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the slice's pin edges, order along each edge and layers,
840 pins in all. The positions move with the centre of the larger die,
rounded to the 0.192 um pitch that the M4 to M7 tracks share: 13.248 um on
the west and east edges and 8.832 um on the south edge. The table below is
generated from ``flow/rsv_slice8/pin_order.txt``.

.. include:: pin_order_rsv_slice8.rst

Sign-off figures
~~~~~~~~~~~~~~~~

The table gives the derivative's figures in the release sign-off (run record
*Release 1.1 sign-off of the three databases*). The insertion comes from the
project's clock check, in ps, with the mean taken over the registers and the
latest arrival including the macro clock pins. The sign-off command measures
the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Derivative
   * - Cells at synthesis
     - 144,000
     - 74,214
   * - Die area
     - 78,960 um2
     - 78,953 um2
   * - Setup slack at SS
     - 0 ps
     - +110.3 ps
   * - Hold slack at FF, 10 ps uncertainty
     - 0 ps
     - +4.2 ps
   * - Worst slew at SS
     - 100 ps
     - 96.2 ps
   * - ``clk_core`` mean and latest at SS
     - 310 to 350, latest 350
     - 324.1, 341.5
   * - ``clk_core`` mean and latest at TT
     - 218 to 263, latest 350
     - 241.6, 254.4
   * - ``clk_core`` mean and latest at FF
     - 161 to 207, latest 350
     - 195.2, 206.8
   * - ``clk_lite`` mean and latest at SS
     - latest 420
     - 331.6, 334.9
   * - ``clk_scan`` mean and latest at SS, TT and FF
     - latest 420
     - 324.2, 341.5; 241.7, 254.4; 195.3, 207.0
   * - Skew over every sink at SS, functional and shift
     - 80
     - 44.7 and 44.7
   * - Static drop, VDD and VSS (estimate)
     - 3%
     - 1.46% and 1.51%
   * - Power on the workload at TT (estimate)
     -
     - 163.7 mW
   * - Walked verdicts per 1,000 cycles, per engine and for the slice
     - 31.0 and 248
     - 31.25 and 250.0
   * - Hold cells, share of the cell area
     - under 10%
     - 2.26%
   * - SLVT cells, share of the cells
     - at most 28%
     - 1.96%

Speed grade at 1093.75 MHz
--------------------------

The speed grade is the eight-engine block closed at 1093.75 MHz, delivered
as a second database of ``rsv_slice8``. It is a drop-in for the 937.5 MHz
database, so you can swap the two under one cell name without changing the
chip's floorplan or its routing to the block. Its margins and budgets are
derived in *Heron-RSV verifier slice: specification*, section Speed grade at
1093.75 MHz.

Drop-in for the 937.5 MHz database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has the derivative's RTL, synthesized netlist, macros, cell name,
ports, pin order, pin shapes and outline (230.796 x 342.090 um). Everything
under `Eight-engine derivative`_ applies to it except the clock frequencies
and the measured figures. The grade's sign-off configuration holds its ports,
pins, pin order and outline to the 937.5 MHz database's routed DEF in its
frozen check. ``make grade`` also compares the grade's LEF with the 937.5 MHz
one (``scripts/compare_lef.tcl``) and stops if a pin or the outline differs.
In both layouts of the grade the two LEF files came out byte for byte
identical, 842 pins and obstructions included, and the frozen check of the
first layout found no change (run record *First layout of the speed grade*).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - 937.5 MHz database
     - Speed grade
   * - ``clk_core``
     - 937.5 MHz
     - 1093.75 MHz
   * - ``clk_lite``
     - 468.75 MHz
     - 546.875 MHz
   * - ``clk_scan``, shift
     - 200 MHz
     - 200 MHz

Your clock controller drives ``lite_clock_enable`` as before, high in every
second core cycle. The port budgets of `Port timing`_ apply unchanged at the
faster clock, and the block takes the whole cut in the period inside. The
insertion targets are also unchanged.

Timing views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade`` writes the grade's views to ``build/flow8g/views/``. Every
file carries the cell name ``rsv_slice8``, the same as the 937.5 MHz views,
so keep the two sets in separate libraries and read one of them for a chip.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - File
     - Contents
   * - GDS
     - ``rsv_slice8.gds``
     - The block with the kit's cells merged, the macros empty
   * - LEF
     - ``rsv_slice8.lef``
     - Outline, pins and obstructions
   * - Liberty
     - ``rsv_slice8.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - A timing model for each corner at the grade's constraints
   * - Netlist
     - ``rsv_slice8.v``
     - The final netlist with the scan chains stitched
   * - SPEF
     - ``rsv_slice8.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - Parasitics for each corner
   * - SDC
     - ``rsv_slice8.func.sdc``, ``rsv_slice8.shift.sdc``
     - The grade's constraints of each mode, written flat
   * - List
     - ``rsv_slice8.sha256``
     - The delivered files

The flat constraints are written with the slow corner's parasitics loaded,
so each port budget of a clock resolves to the register nearest the mean at
SS, for the earliest delays as well as the latest. Sign-off reads the source
constraints at each corner and takes the fast corner's register for the
earliest delays.

Clock insertion of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the insertion that the project's clock check measured on the
grade's database (its second layout), in ps, with extracted parasitics and without on-chip
variation (run record *First layout of the speed grade*). As in `Insertion
delay`_, the mean is taken over the registers, and the earliest and latest
arrivals include the macro clock pins. The limits are those of the 937.5 MHz
database: the mean window of each corner, every ``clk_core`` sink within
350 ps, every ``clk_lite`` and ``clk_scan`` sink within 420 ps, and skew
within 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 9 17 12 24 18

   * - Clock
     - Corner
     - Window of the mean
     - Mean
     - Earliest to latest
     - Skew
   * - ``clk_core``
     - SS
     - 310 to 350
     - 323.6
     - 300.6 to 345.0
     - 44.3
   * - ``clk_core``
     - TT
     - 218 to 263
     - 240.1
     - 226.6 to 257.3
     - 30.7
   * - ``clk_core``
     - FF
     - 161 to 207
     - 193.5
     - 182.0 to 208.6
     - 26.5
   * - ``clk_lite``
     - SS
     -
     - 317.8
     - 306.8 to 325.0
     - 18.3
   * - ``clk_lite``
     - TT
     -
     - 235.3
     - 224.7 to 241.6
     - 16.9
   * - ``clk_lite``
     - FF
     -
     - 188.5
     - 178.4 to 194.2
     - 15.8
   * - ``clk_scan``, shift
     - SS
     -
     - 323.5
     - 300.6 to 345.0
     - 44.3
   * - ``clk_scan``, shift
     - TT
     -
     - 240.1
     - 224.7 to 257.3
     - 32.6
   * - ``clk_scan``, shift
     - FF
     -
     - 193.5
     - 178.4 to 208.6
     - 30.2

Every line meets its limit. The first layout's tree reached 356.4 ps at SS, over the ceiling, and the trunk
padding now stops below it (run record *First layout of the speed grade*). Sign-off's own clocks check, which
holds the registers on port paths within 45.7 ps of the mean, passes at every corner.

Metal stepping A1
-----------------

From release 1.3 both eight-engine databases carry spare cells in their base
layers, so that a later fix can be made in metal alone. A1 is the first
metal stepping of ``rsv_slice8``, made from the 937.5 MHz database (A0) on
those spares. The cluster pitch and contents, the gates of the change and its
layers are given in *Heron-RSV verifier slice: specification*, section Spare
cells and metal steppings.

The 937.5 MHz database holds 70 clusters of 15 cells, 1,050 cells named
``spare_NN_kind`` (for example ``spare_02_nand2``). Their gate inputs are
tied low and their outputs are left open, so a chip-level check of unloaded
outputs will list them. The 140 spare flops are clocked from ``clk_core``
leaves of the block's own tree and sit on the scan chains like any register,
so your test patterns shift through them.

Drop-in for A0
~~~~~~~~~~~~~~

A1 has A0's cell name (``rsv_slice8``), ports, pins, pin order, outline,
macros, placement and clock tree. Only the connections of 13 spare cells and of
the two read data flops' D inputs differ, with the wiring of 24 nets, whose
old wires ran on M1 to M7 and whose new wires run on M2 to M5. M8, M9, V7 and
V8 are as in A0. Everything under
`Eight-engine derivative`_ applies to A1 except the ID value and the measured
figures. ``make stepping`` builds A1 and its views and compares A1's LEF with
the 937.5 MHz one (``scripts/compare_lef.tcl``), and stops if a pin or the
outline differs. The views carry the cell name ``rsv_slice8``, so keep them in
a library of their own, as for the grade.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A0, 937.5 MHz
     - A1
   * - ID register
     - ``0x5253_5601``
     - ``0x5253_5602``
   * - Clock
     - 937.5 MHz
     - 937.5 MHz
   * - Database
     - ``build/flow8/``
     - ``build/flow8a1/``
   * - Views folder
     - ``build/flow8/views/``
     - ``build/flow8a1/views/``
   * - Sign-off configuration
     - ``signoff/rsv_slice8.toml``
     - ``signoff/rsv_slice8_a1.toml``, with A0's locked limits
   * - Masks that differ from A0
     -
     - M1 to M7, V1 to V6

The speed grade stays at A0.

Spare capacity after A1
~~~~~~~~~~~~~~~~~~~~~~~

A1 uses 13 spares of 3 clusters beside the register interface: the decode in
cluster 65 by the word register at the south edge, bit 1's NOR2, inverter and
a buffer in cluster 02 beside its flop, and bit 0's inverter, NOR2 and buffer
in cluster 64, about 30 um north of its flop. The other 67 clusters and all
140 spare flops are untouched. The table gives, for each unit, the clusters
that lie within 25 um of at least 5% of its registers and clock gates and
still have a free cell of every kind, as ``scripts/spare_check.py`` reports
them on A1's final DEF, and those that A1 took out of that count.

.. list-table::
   :header-rows: 1
   :widths: 22 16 44 18

   * - Unit
     - Registers and clock gates
     - Complete clusters within 25 um
     - Lost to A1
   * - ``u_axil_regs``
     - 593
     - 12, 13, 14, 20
     - 02, 65
   * - ``u_clock_divider``
     - 2
     - none
     - 02, 64, 65
   * - ``u_collector``
     - 1,618
     - 39, 40, 44, 45, 51, 62, 63
     -
   * - ``u_crossbar``
     - 328
     - 34, 41, 46
     -
   * - ``u_dispatch``
     - 1,665
     - 12, 19, 25, 26, 31
     -
   * - ``u_engine_0``
     - 1,655
     - 08, 14, 21, 38, 39, 40, 43, 44, 67, 68
     - 64
   * - ``u_engine_1``
     - 1,655
     - 17, 18, 23, 24, 39, 41, 44, 45, 47, 51, 63
     -
   * - ``u_engine_2``
     - 1,655
     - 20, 21, 28, 33, 40, 45, 46, 52
     -
   * - ``u_engine_3``
     - 1,655
     - 23, 24, 30, 35, 36, 40, 41, 42, 44, 47
     -
   * - ``u_engine_4``
     - 1,655
     - 07, 13, 14, 15, 16, 21, 40, 45, 46, 60, 67
     -
   * - ``u_engine_5``
     - 1,655
     - 08, 09, 14, 16, 41, 45, 46, 60, 61
     - 64
   * - ``u_engine_6``
     - 1,655
     - 08, 10, 15, 16, 17, 18, 23, 41, 45, 47, 60, 62, 67
     -
   * - ``u_engine_7``
     - 1,655
     - 09, 14, 16, 17, 29, 34, 41, 45, 46, 47, 60, 61, 62, 63
     -
   * - ``u_intake``
     - 2,164
     - 25, 31, 37, 38, 43, 44, 68
     -
   * - ``u_replay``
     - 1,648
     - 20, 21, 26, 27, 28, 29, 30, 31, 38, 39
     -
   * - ``u_reset_tree``
     - 17
     - 08, 20, 34, 38, 39, 40, 41, 44, 67
     - 64
   * - ``u_table_access``
     - 158
     - 13, 14, 20
     -

A cluster that lacks a single kind no longer counts as complete, though it
keeps its other cells. Clusters 02 and 64 lack their NOR2, general inverter
and buffer (their two mux inverters stay free), and 65 keeps only its OAI21,
XOR2, two mux inverters, tie cells and flops. On A1's DEF the spare check
finds 1,014 logic cells beyond 25 um of a complete cluster, the farthest
46.0 um away at (91.7, 4.5) um beside the word register, and no complete
cluster serves the clock divider. For that reason the project checks of A1
leave the spare check out. A later fix in the register interface's read path
takes its gates from clusters 12, 13, 14 and 20 and its buffers from farther
away.

A later metal fix
~~~~~~~~~~~~~~~~~

A later fix is made in the same steps as B1, from the last released stepping,
and carries its own ID value. For B1, ``make stepping-b1`` applies the
patches, synthesizes the copy, and runs the stage, and ``make
DESIGN=rsv_slice8_b1 signoff-stepping-b1`` signs B1 off. A1's stage, which
routes every reconnected net whole, serves a change whose nets run on the
lowest layers only.

#. Write the RTL change and the new ID value as a patch in ``eco/``, and the
   testbench's new expectations as a patch of their own. Make copies the
   frozen sources and applies the patches without fuzz
   (``flow/stepping.mk``), and stops if one does not apply. The frozen RTL
   and testbench stay as they are.
#. Synthesize the patched copy. This netlist is the reference of sign-off's
   equivalence checks and is never laid out. The bench runs on the copy, and
   a copy of the RTL with the change's key term removed must fail it.
#. Run ``scripts/spare_check.py`` on the start DEF to see which clusters near
   the change still have the kinds it needs, and count the hops: each
   cluster has one buffer, and a buffer drives one hop of about 40 um, the
   clusters' pitch, within the slew limit. Write the stage's query
   (``change_nets.py`` and ``eco.tcl`` for B1). It finds the nets that the
   change touches by their function in the start netlist, not by their
   names, takes each group of gates from the cluster nearest the logic that
   it serves that holds them all, joins a small gate's net within 22 um of
   it, carries signals between clusters through spare buffers, connects
   them, and disconnects what the change removes. It adds no cell and lists
   the spares used and the changed nets. Tap a buffered net, near its
   driver, never a port net or a delay cell's output, and leave out clusters
   whose tie net reaches a held layer.
#. Keep each flop's inversion inside its hold loop (the kit's flops have
   only QN), and run the patched testbench on the stage's netlist before
   routing (``scripts/gate_bench.sh``).
#. Choose the routing layers of the change and the layers to hold in the
   stepping's settings (``change_layers`` and ``held_layers``), as few masks
   as the change allows, before anything is routed.
#. Keep every wire that still carries its own net (``wiring.py plan``): a net
   that gains a load keeps its wiring and gets a branch from its driver, and
   a net that loses a pin keeps the wiring between its kept pins. Hold every
   other net, clock nets included, as special wiring (``wiring.py hold``),
   route the branches and new nets alone on the chosen layers
   (``route_change.tcl``), and accept only the session's own markers between
   a branch and the wiring that it joins (``wiring.py session``).
#. Splice the wiring into the patched DEF (``wiring.py splice``), which
   compares every net's shapes with the start DEF and stops if a held layer
   differs, and write the final database (``finish.tcl``).
#. Check the change's timing and slew on OpenROAD's extraction, as sign-off
   extracts (``report_change.tcl``, which stops above 95 ps). A hop whose
   route ran around held wires shows here first.
#. Sign off with the stepping's own configuration: ``rsv_slice8``'s locked
   limits unchanged, a ``[frozen]`` table started from the start DEF, and
   goals that allow no cell added, removed, resized or moved and no more
   rerouted nets than the change's own. Run the project checks with the
   start database's chains and hold lists, and record which of the change's
   DRC windows the deck drew.

What the checks hold
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Holds
   * - Sign-off's frozen check
     - Every cell's master and place (the base layers), the clock tree, the
       pins, the pin order, the outline, and every wire and via on M8, M9,
       V7 and V8, as in A0's routed DEF
   * - Sign-off's goals
     - No cell added, removed, resized or moved, and at most 30 rerouted nets
   * - Sign-off's equivalence checks
     - The final netlist against the patched copy's synthesis and RTL
   * - Bench, coverage and mutants
     - The patched testbench, which expects A1's ID
   * - Timing, clocks and ``scripts/clock_check.tcl``
     - Setup, hold, insertion and skew on A1 as on A0
   * - Sign-off's drc and routing checks
     - The deck on a draw of one fifth of the windows, and the layer rules
       over the whole die
   * - Floorplan check and scan shift simulation
     - A0's chains, with the spare flops, through every chain of A1's netlist
   * - ``scripts/compare_lef.tcl``
     - A1's LEF equals the 937.5 MHz one in pins and outline
   * - ``def_wiring.py splice``
     - No changed net on a held layer
   * - ``eco.tcl``
     - The instance count of A0
   * - ``report_change.tcl``
     - The slew of every changed net under 95 ps on OpenROAD's extraction,
       which reproduces sign-off's

In A1's development sign-off the frozen check passed all 13 items, with no
cell added, removed, resized or moved and 30 nets rerouted, and the whole
sign-off and the project checks passed (run record *Metal stepping A1 of
the eight-engine slice*).

Full-layer stepping B0
----------------------

B0 is a new layout of ``rsv_slice8`` at 937.5 MHz with A0's function, cell
name, ports, pins, pin order, outline and macros, so you can drop it in for A0
or A1. It draws less power on the workload, because each SRAM macro is clocked
through a clock gate on its chip enable (*Heron-RSV verifier slice:
specification*, section Full-layer stepping B0). Its placement, clock tree,
routes and spare clusters are its own, so no mask is shared with A0 or A1.
``make stepping-b0`` builds B0 and its views, and compares B0's LEF with the
937.5 MHz one (``scripts/compare_lef.tcl``). The views carry the cell name
``rsv_slice8``, so keep them in a library of their own, as for the grade and
A1.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A0, 937.5 MHz
     - B0
   * - ID register
     - ``0x5253_5601``
     - ``0x5253_5611``
   * - Database
     - ``build/flow8/``
     - ``build/flow8b0/``
   * - Views folder
     - ``build/flow8/views/``
     - ``build/flow8b0/views/``
   * - Sign-off configuration
     - ``signoff/rsv_slice8.toml``
     - ``signoff/rsv_slice8_b0.toml``, with B0's locked limits
   * - ``clk_core`` mean insertion, SS, TT and FF
     - 321.3, 237.9, 190.9 ps
     - 322.9, 240.8, 195.3 ps
   * - Latest ``clk_core`` clock pin at SS
     - 345.1 ps
     - 341.9 ps
   * - Spare clusters
     - 70 (1,050 cells)
     - 72 (1,080 cells)

The figures come from the project's clock check and spare check in the
whole sign-offs of run record *Sign-off of the start-order repair*. B0's mean
clock insertion is 2 to 5 ps above A0's, so a top that balanced its tree to
A0's views must take B0's views again before it signs off. The macros'
clocks stop in every cycle in which a macro is not enabled, in test modes as
well, which nothing outside the block sees. The spare cells follow A0's rules
and names, and a later metal fix of B0 follows the procedure under `A later
metal fix`_ with B0's own cluster list from ``scripts/spare_check.py``.

Metal stepping B1
~~~~~~~~~~~~~~~~~

B1 is a metal-only change of B0 that reads ``0x5253_5612`` and returns the
code of the latest error verdict in STATUS ``[30:28]``. It has B0's cell name,
ports, pins, pin order, outline, LEF, cells, places and clock tree, so you
drop it in for B0, and software that reads the field on B0 reads 0 there. B1
is in development and not released. Its change was made on release 1.4's B0
at commit ``5dcb2db``, where it misses the slew limit at 12 pins and uses M1
to M5 and V1 to V4 (run record *Stepping B1: the error code field on B0's
spares*), and it has not been made on the B0 of the repaired RTL.

The development database on release 1.4's B0 used 48 spares of 23 clusters: 23 buffers, 8
inverters, 6 flops, 4 NOR2, 3 AO22, 2 OAI21, an AOI21 and a NAND2. The spare
check on its DEF finds the kinds left free below, and 40,331 logic cells
beyond 25 um of a complete cluster, because the clusters whose buffer B1 took
no longer count as complete. A later fix that carries a signal across the die
finds few buffers left between the collector and the register interface.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - In B0
     - Used by B1
     - Free after B1
   * - BUFx2
     - 75
     - 23
     - 52
   * - INVx1 (with the mux inverters)
     - 225
     - 8
     - 217
   * - SDFHx1
     - 150
     - 6
     - 144
   * - AO22x1
     - 150
     - 3
     - 147
   * - NOR2x1
     - 75
     - 4
     - 71
   * - OAI21x1
     - 75
     - 2
     - 73
   * - AOI21x1, NAND2x1
     - 75 each
     - 1 each
     - 74 each
   * - XOR2x1
     - 75
     - 0
     - 75

What was not run or modelled
----------------------------

* At-speed capture is simulated on each final netlist without cell delays.
  The simulation shows which core edges reach ``clk_lite`` under the pattern
  rule, and the timing of the capture rests on the functional mode's timing.
* No test patterns were generated, so fault coverage is not known. Scan is
  checked by a shift simulation through every chain of the final netlist,
  and equivalence with the RTL is proved in functional mode only.
* The SRAM macros have a typical-only Liberty view, which every corner uses
  with a 10% derate, no power model beyond their stated power, and no layout.
  Paths through them, the power and the drop are estimates.
* The insertion windows at TT and FF rest on the kit's clock-buffer ratio.
* The drop is static. Dynamic drop and current density are not analysed.
* Crosstalk is not analysed.
* ASAP7 has no antenna rules, so no antenna check applies.
* The speed grade's power and drop at 1093.75 MHz are not yet analysed,
  because the testbench ran the workload at the 937.5 MHz period.

Status
------

The RTL of every database was repaired after release 1.4. ACTIVE no longer
counts a hit answered with an error, a hit that waits in an engine starts in
the first of its contexts that frees and never behind a younger hit of that
engine, and PAUSE is cleared only when both resets are asserted together, so a
reset of either domain alone keeps it. The six databases were laid out anew at
their outlines, pins and pin orders, and the drop-in rules above hold for them
as they did for release 1.4. The base, the ECO database, A0, the speed grade
and A1 ended in SIGNOFF PASS in their whole sign-off runs, with every project
check passing, and B0 in
SIGNOFF OPEN on its pending cell area alone (17,406 um2 against its goal of at
most 15,600 um2), with every other group and every project check passing (run
record *Sign-off of the start-order repair*). No run with the release
bars has been made on these layouts, so release 1.4 stays the last release.
They keep release 1.4's ID values, so read the repair from your own records,
not from the ID register.

B1 is in development and not part of a release; take B0 until a release
lists B1 as signed off.
