The 937.5 MHz database at the grade's constraints
==================================================

Before any layout work, the routed eight-engine database of release 1.1 (``build/flow8``, unchanged) was timed
by sign-off's timing group under the grade's configuration, with the build folder pointed at it
(``signoff run signoff/rsv_slice8_g1094.toml -D build=build/flow8 --only timing``, commit ``b9994ea``). Only the
constraints differ from release 1.1: ``clk_core`` at 914.286 ps, ``clk_lite`` at 1,828.572 ps, and the same port
budgets, uncertainty and derates. The run was stopped once the slack check had passed its verdict, so the
clocks and constraint audits of this run were not read.

Setup at SS missed by 42.1 ps on 370 of 45,092 endpoints, -4.93 ns in total, as the plan's 152.4 ps cut from
the released +110.3 ps predicts. TT and FF met setup, and hold was met in both modes at every corner.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.042067 ns (at least 0), u_slice/u_engine_2/u_transition/u_macro/rd_out[121] to
         u_slice/u_engine_2/g_engine.g_context[0].u_line_current/g_chunk[1].value[1]$_DFF_P_/D; 370 of 45000
         endpoints miss, by 4.932 ns in all
   PASS  electrical   13 of 13 items passed

Worst paths
-----------

=====  ======  ==========================================================  ==========================================================  ========
check  corner  start                                                       end                                                         slack
=====  ======  ==========================================================  ==========================================================  ========
setup  SS      ``u_engine_2/u_transition/u_macro/rd_out[121]``             ``u_engine_2/g_engine.g_context[0].u_line_current``          -42.1 ps
                                                                           ``/g_chunk[1].value[1]``
setup  SS      ``u_dispatch/in_data_q[8]``                                 ``u_dispatch/credit_q[7][1]``                                -41.9 ps
hold   FF      ``u_engine_3/g_engine.u_table_data/g_chunk[0].value[0]``    ``u_engine_3/u_transition/u_macro/wd_in[0]``                 +4.2 ps
hold   SS      ``s_pkt_tdata[394]``                                        ``u_intake/in_data_q[394]``                                  +19.8 ps
=====  ======  ==========================================================  ==========================================================  ========

All paths are in ``clk_core``. Names are below ``u_slice/``.

Failing endpoints by class
--------------------------

``scripts/slack_classes.py`` sorted the failing setup endpoints of sign-off's SS table (``timing/func/SS/sta.tsv``).

======================  =========  ===========  ============  =================================================
class                   endpoints  worst slack  total slack   where
======================  =========  ===========  ============  =================================================
macro outputs           158        -42.1 ps     -2,151 ps     transition bank read data into the line, verdict
                                                              and position registers of the engines
dispatch and intake     182        -41.9 ps     -2,441 ps     dispatch credits and codes from the intake's
                                                              handles and the dispatch input register
verdict collector       27         -30.9 ps     -323 ps       source counts into the output data register
walk recurrence         2          -14.0 ps     -17 ps        transition bank read data to the class map address
engine registers        1          -0.4 ps      -0.4 ps       a line request of one engine to another's tag
macro inputs            0
crossbar                0
port paths              0
register interface      0
scan                    0
======================  =========  ===========  ============  =================================================

The port paths do not miss, against the plan's expectation that they would be the hardest class, but they come
closest after the misses: +7.5 ps from ``m_vrd_ready`` into the collector's count register and +23.2 ps from the
collector's output data register to ``m_vrd_data[16]``. The misses are register-to-register and macro paths that
carried slack for the 1,066.7 ps clock, and some of them pass hold delay cells that the 937.5 MHz repair put on
shared fan-in. On the worst path three HB1xp67 cells ahead of the line register add 71 ps at SS.

Conclusion
----------

Every miss is inside the engines, the dispatch and the collector, within about 42 ps, so the grade's layout starts
from synthesis with the eight-engine netlist and lets the timing repair, now aimed at 914.286 ps, size, buffer and
swap Vt on these classes. Run record 26 gives the result.
