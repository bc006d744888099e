Flow and sign-off timing on the eight-engine database
=====================================================

The derivative's released database meets sign-off with +110.3 ps of setup slack at SS and +4.2 ps of hold
slack at FF, while its route stage reported +99.9 ps and +8.1 ps on the same layout. This run finds where
the two part, endpoint by endpoint, and counts the placed cells by the step that added them. The database in
``build/flow8`` was read only and not rebuilt.

Sign-off's timing group ran on the database as released, and ``scripts/flow_slack.tcl`` then timed the same
database as the route stage does, once as the flow runs and once for each factor changed alone.
``scripts/compare_slack.py`` joined each result with sign-off's slacks for sign-off's 200 worst setup
endpoints at SS and 200 worst hold endpoints at FF.

.. code-block:: text

   signoff run signoff/rsv_slice8.toml --only slack -j 4 --out OUT
   env FLOW_SETUP=flow/rsv_slice8/setup.tcl SLACK_OUT=flow.tsv [SLACK_CORNERS=SS|FF] \
       [SLACK_PARASITICS=extract|spef|global] [SLACK_SDC_AGAIN=1] $LAYOUT_RUN scripts/flow_slack.tcl
   python3 scripts/compare_slack.py OUT flow=flow.tsv spef=spef.tsv ... --hold-margin 8
   python3 scripts/cell_kinds.py build/flow8

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 470 s
   figures: period_ns=1.0667 setup_slack_ns=0.11031 hold_slack_ns=0.004231

No endpoint fails in either mode at any corner, so no class has a failing endpoint. The worst paths are both
on an engine's transition bank, and the worst hold path is the same in shift mode.

=====  =============================================  ===============================================  ========  =========
check  start                                          end                                              group     slack
=====  =============================================  ===============================================  ========  =========
setup  ``u_slice/u_engine_2/u_transition/u_macro``    ``u_slice/u_engine_2/g_engine.g_context[0]``     clk_core  +110.3 ps
       (``rd_out[121]``)                              ``.u_line_current/g_chunk[1].value[1]`` (D)                 (SS)
hold   ``u_slice/u_engine_3/g_engine.u_table_data``   ``u_slice/u_engine_3/u_transition/u_macro``      clk_core  +4.2 ps
       ``/g_chunk[0].value[0]`` (QN)                  (``wd_in[0]``)                                             (FF)
=====  =============================================  ===============================================  ========  =========

The worst slack of each class of endpoint, as sign-off and the flow read it, is given below. The class
follows the flow's worst path to the endpoint, and the count is that of the setup check.

====================  =========  ============  ============  ===========  ===========
class                 endpoints  setup SS,     setup SS,     hold FF,     hold FF,
                                 sign-off      flow          sign-off     flow
====================  =========  ============  ============  ===========  ===========
scan inputs           16         +212.4 ps     +198.8 ps     +11.4 ps     +19.6 ps
other input ports     717        +159.8 ps     +149.9 ps     +4.7 ps      +9.8 ps
output ports          92         +175.6 ps     +156.9 ps     +29.2 ps     +31.2 ps
macro pins            8,963      +110.3 ps     +116.4 ps     +4.2 ps      +10.6 ps
register to register  35,304     +110.4 ps     +99.9 ps      +7.4 ps      +8.1 ps
====================  =========  ============  ============  ===========  ===========

Causes
------

Four causes account for nearly all of the difference. The table gives, for sign-off's 200 worst endpoints
of each check, the mean change in the flow's slack when one factor is set as sign-off sets it, with the range
in brackets.

==================================  ===================  =============================================
factor set as sign-off sets it      setup, SS            hold, FF
==================================  ===================  =============================================
SDC read after extraction           none                 input ports -7.0 ps (all 55)
one corner in each session          none                 input ports +0.3 ps
sign-off's extraction (SPEF)        registers +10.1 ps   macro pins -7.7 ps (-11.5 to -1.9),
                                    (+5.0 to +16.0),     registers -0.4 ps
                                    macro pins -4.9 ps
detailed routes, not global routes  +21.3 ps (+1.8 to    -1.0 ps (-10.1 to +4.7)
                                    +43.7)
==================================  ===================  =============================================

*Reference register.* The route stage reads the SDC before any parasitics exist, so the port budgets take
their reference register from clock latencies without wires. The flow then counts the ``clk_core`` ports
from ``u_slice/u_engine_4/g_engine.g_context[0].u_line_current/g_chunk[1].value[0]``, whose clock arrives
at 327.5 ps at SS and 200.1 ps at FF. Sign-off reads the SDC after extraction, one corner in each session,
and picks ``u_slice/u_engine_1/g_engine.g_context[1].u_line_next_first/g_chunk[1].value[63]`` at SS
(317.4 ps) and ``u_slice/u_engine_1/g_engine.u_table_data/g_chunk[0].value[27]`` at FF (192.9 ps). The
flow's reference is 10.1 ps late at SS and 7.1 ps late at FF, so every input port looks 7 ps safer for hold
in the flow than at sign-off. For ``clk_lite`` the flow's ``write_word[10]`` register is 4.8 ps early at SS
and 9.7 ps early at FF. With the SDC read again after extraction, both corners together pick
``u_slice/u_replay/g_slice[3].data_q[63]`` (316.1 ps and 191.9 ps, 1.3 ps and 1.0 ps early), and one corner
in each session comes within 0.4 ps of sign-off's latency.

*Scan inputs.* The flow does not time shift mode. ``scan_in[7]`` reads +19.6 ps at FF in the flow, +11.4 ps
at sign-off in functional mode and +11.2 ps in shift mode. Of the 8.2 ps between them, 7 ps come from the
reference register and the rest from extraction. Before the delay cells, sign-off found this input 0.1 ps
short in shift mode (run record *Eight-engine derivative: first layout*). The flow saw it about 8 ps
better, at the repair's margin, so the repair on the global routes left it alone and each scan input needed
its delay cell.

*Extraction at the macros.* Sign-off's extraction counts the metal of the SRAM macros' pin shapes into
their nets, and the flow's does not. The clock net from ``macro_clock_tail_751707`` to the transition bank of
engine 3 carries 151.6 fF in sign-off's SPEF and 25.2 fF in the flow's extraction. The tail buffer's delay
rises from 45.3 ps to 52.6 ps at FF, the bank captures later, and hold at its data pins falls from +14.2 ps
in the flow to +4.8 ps with sign-off's SPEF. The same later clock costs paths out of the macros about 5 ps of
setup, while register paths read 10 ps better with sign-off's SPEF.

*Global routes.* The repairs on the global routes work from an estimate that is 21 ps pessimistic on the
worst setup endpoints (34 ps on macro paths), which is why the route stage ended at +99.9 ps with setup to
spare. For hold the estimate is within 1 ps on average.

*Hold margin.* The repair on the global routes ended at +8.041 ps with the SDC's 10 ps hold uncertainty in
force, so its 8 ps margin is added to the uncertainty once, for 18 ps in all. Seen as the repair sees it,
register paths lie 7.6 ps below sign-off on average, input ports 1.0 ps below and macro pins 0.3 ps above
it, up to 4.2 ps above at one macro pin. The margin therefore absorbs most of the flow's optimism at the
ports and macros, and is spent on registers that sign-off already passes.

*Timer.* With sign-off's SPEF, one corner in each session and the SDC read after extraction, the flow is
within 0.2 ps of sign-off on input ports and registers for hold, and 0.6 ps above it at macro pins. For
setup, register paths still read 4.3 ps lower on average and up to 15.5 ps lower, because the router's timer
gives some OA332x1 stages about 9 ps more delay on the same parasitics (58.5 ps against 49.2 ps on
``_087803_``). Output ports differ by 30.5 ps at setup (``m_vrd_data[16]``: +145.1 ps against +175.6 ps),
because the router counts an output budget from the reference register's early clock arrival with a
reconvergence credit, and sign-off from its late arrival without one. It is about 10 ps pessimistic on
output hold as well. Both differences make the flow pessimistic.

Fix
---

The released database does not change. For the next layout, reading the functional SDC again after the
first extraction or estimate in the clock tree and route stages would give the repairs sign-off's reference
register, within 1 ps. A margin that covers the macros' pin capacitance, or the pin shapes in the flow's
extraction, would then let the hold margin drop on register paths.

Cells by kind
-------------

``scripts/cell_kinds.py`` sorts each instance of ``6_final`` by the stage in which it first appears and by its
name, and follows every added buffer back to the net that its chain starts from. The 109,855 placed cells are
the 299,513 components less the 178,248 filler and decap cells, the 11,386 tap cells and the 24 macros.

======================================  =======  =================================================
kind                                    cells    note
======================================  =======  =================================================
synthesis cells                         70,195   of 74,214; 4,019 removed by repair, 21,113 flops
                                                 swapped for scan flops (not new cells)
placer's repair                         19,491   13,222 buffers and 6,269 inverters, of 29,157
                                                 added in global placement
timing repair, buffers                  7,335    3,103 buffers and 4,232 inverters
timing repair, rebuilt logic            1,756
hold repair                             5,760    5,603 listed, 157 from the setup repair
slew and load repair                    3,208
clock tree                              1,806    1,757 tree buffers, one trunk pad, 48 macro
                                                 clock buffers
input port buffers                      228
tie cells split by repair               60       2 more come from synthesis
scan input delay cells                  16
======================================  =======  =================================================

``scan_en`` takes the most buffers by far, 1,495 (1,260 from the placer's repair) for 21,405 loads. The next
nine nets each take 45 to 69 buffers, mostly from the placer's repair and the timing repair on select and
enable nets of the flat logic (``_073931_``, ``_057769_``, ``_073942_``, ``_072564_``, ``_020520_`` from
engine 0's phase register, ``_070280_``, ``net24144``, ``_044660_`` and ``_054772_``).

Not checked
-----------

The comparison covers functional mode at SS for setup and FF for hold. Shift mode, the typical corner, and
hold at SS were not joined. Sign-off's 200 worst setup endpoints hold no port, so the port figures for setup
come from the class table alone. The global-route factor was measured on the final netlist, after the route
stage's repairs. Sign-off's edited clock gate views were not used in the flow's sessions. Paths that touch the
macros rest on their typical-only timing view and are estimates.

``compare_slack.py`` was seen to fail on a flow file with an unreadable slack, on a flow file cut after 5,000
lines (no endpoint set), on a flow file without the FF session, and on a missing sign-off folder.
``cell_kinds.py`` failed on a folder without ``3_1_global.def`` and on a floorplan DEF with one component
line removed. ``flow_slack.tcl`` failed when the named SPEF did not exist.
