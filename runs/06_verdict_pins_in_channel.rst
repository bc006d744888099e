Verdict pins beside the south channel
=====================================

In run 03 the worst paths ran from ``m_vrd_ready`` through two slew buffers to the collector, and the
verdict pins sit at the middle of the east edge, where bank 7 stands flush against the edge. The trial moved
the 34 verdict pins to the east end of the south channel, so that their wires would not pass around the
bank, and placed the same netlist with both pin plans in folders of their own.

=============================================  =============  =============
figure, same netlist                           middle of edge  south channel
=============================================  =============  =============
``m_vrd_ready`` to the collector, slack ps     65.1            63.5
worst verdict output, slack ps                 188.2           68.8
WNS, ps                                        -67.6           4.6
=============================================  =============  =============

The move gains nothing on the ready path and loses 119 ps on the outputs, because the placer pulls the
collector toward the dispatch and the west engines whichever pin plan it gets. The pins stay at the middle
of the east edge, as the plan has them.

The WNS of the two runs differs by 72 ps for reasons elsewhere in the design: in the middle-pin run the worst
path is ``u_axil_regs/table_cmd_valid`` (a register of the divided clock) to
``u_table_access/g_data[2].data_q[31]``, which decodes the command and fans the take out to 128 data selects
across the die, 1073 ps against 1006 ps required.

.. code-block:: text

   Startpoint: u_axil_regs/table_cmd_valid$_DFFE_PP_
   Endpoint: u_table_access/g_data[2].data_q[31]$_DFF_P_
                                -67.6   slack (VIOLATED)

That is logic structure and was reported to the register interface's RTL. The spread also shows that one
placement is no judge of a few tens of picoseconds.
