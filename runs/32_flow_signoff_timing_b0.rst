Flow and sign-off timing on stepping B0
=======================================

Stepping B0 is the full-layer stepping of the eight-engine slice (``rsv_slice8_b0``, built in
``build/flow8b0``). Its flow times hold and slew after detailed routing on a SPEF from OpenROAD's extractor,
where A0's flow used the router's own extraction. This run repeats the comparison of run record *Flow and
sign-off timing on the eight-engine database* on B0's routed database, to measure what error is left and
whether the new margins cover it. Nothing was rebuilt. Sign-off's electrical, slack and clocks groups had
already run on exactly this layout, and their folder was only read. The DEF's SHA-256 is the same in both
folders:

.. code-block:: text

   3e0693636782229561a9e518bfc2dce363fd2eacfe4496fa65e7580fb23dc06e  6_final.def
   PASS  electrical   13 of 13 items passed, 532 s
   PASS  slack        36 of 36 items passed, 534 s
   PASS  clocks       13 of 13 items passed, 1992 s
   figures: period_ns=1.0667 setup_slack_ns=0.084065 hold_slack_ns=0.005862

The worst setup path ends at ``u_slice/u_collector/out_data_q[21]`` (+84.1 ps at SS). The worst hold path
runs from ``u_slice/u_engine_6/g_engine.u_table_data/g_chunk[1].value[5]`` to ``wd_in[69]`` of engine 6's
transition bank (+5.9 ps at FF). The worst slew is 92.6 ps at ``load_slew51292/A`` at SS.

Cause on A0
-----------

A correlation on A0's database of release 1.3 (commit ``7f33572``) found why the flow and sign-off parted
there. Sign-off's SS, TT and FF SPEF files are byte for byte the same, because ASAP7's rules file holds one
model. Sign-off extracts with OpenROAD's extractor on that model, with the kit's via resistances. The macros'
pin shapes add nothing, and the macro clock nets carry 0.15 to 0.30 fF of wire in both extractions, so the
151.6 fF of the earlier record does not reappear. The router's extraction carries 231.8 pF in all against
sign-off's 214.8 pF, and no setting of the router's extractor came within 2% of sign-off per class. It also
spreads a long run's coupling along the wire, where OpenROAD's extractor puts the whole run's coupling at the
far node. B0's database shows the same ratios (230.4 pF against 213.4 pF).

================================  ===========  ===========
class of net                      A0, C ratio  B0, C ratio
================================  ===========  ===========
macro clock nets                  1.103        1.114
macro data inputs                 1.052        1.055
macro outputs                     1.064        1.063
clock tree                        1.109        1.106
signals over 80 um                1.026        1.024
other signals                     1.081        1.081
================================  ===========  ===========

The ratio is the router's total capacitance over sign-off's, summed over the class. Resistance is 0.98 to
0.99 of sign-off's in every class of both databases. On A0 the router's extraction left these timing errors
(flow minus sign-off, so a positive figure means the flow was optimistic):

=====================  ==========================  ================================
class                  hold at FF                  setup at SS
=====================  ==========================  ================================
macro pins             up to +10.6 ps, mean +2.9   -11.2 to +7.4 ps
register to register   up to +5.0 ps               -27.0 to -1.4 ps
scan inputs            up to +4.3 ps
other input ports      up to +3.8 ps
output ports           -22 to -9 ps                about -42 ps
=====================  ==========================  ================================

The hold figures cover the endpoints with less than 50 ps of hold slack at sign-off, and the setup figures
cover sign-off's 200 worst setup endpoints, except the output ports' setup figure, which compares their
worst slacks. The output ports differ by the same amount with sign-off's SPEF, so that error is the router's
timer, which is pessimistic there. At SS the 50 pins with the highest slew read 0.664 to 1.034 of their slew on
sign-off's SPEF, and 0.641 on one 80 to 100 um net. ``net43688`` (88 um) read 70.0 ps in the flow and
88.5 ps at sign-off. With sign-off's own SPEF, the router's timer came within +0.8 ps of sign-off for hold
and +0.9 ps for setup.

Change made for B0
------------------

The hold and slew stages after detailed routing (``5_2_hold`` in the functional mode, ``5_3_hold`` in the
shift mode) write the DEF, extract it with OpenROAD's extractor as sign-off does, and read the SPEF before
the constraints. Because the remaining error is then that of the timer alone, B0's settings give these stages
a hold margin of 3 ps and a slew margin of 5%, against 8 ps and 30% in A0's flow. The repair on the global
routes keeps its 8 ps margin.

The SPEF of ``5_3_hold`` (``5_3_hold_rc.spef``) matches sign-off's ``SS.spef`` byte for byte apart from the
date line. Sign-off's TT and FF files are the same as its SS file, and the SPEF of ``5_2_hold`` is the same
file again, as the last stage added no cell. So on B0 the flow sees exactly sign-off's parasitics.

.. code-block:: text

   hold: detailed routes, func mode, FF corner, worst hold slack 5.80 ps
   hold: 0 endpoints of the func mode below the 3 ps margin and 21 pins over 5% under the slew limit after detailed routing
   hold: 0 endpoints of the func mode below the 3 ps margin and 0 pins over 5% under the slew limit after repair
   hold: repair added 0 cells in the func mode
   worst slack max 79.1

The slew repair added 10 buffers in 10 nets, and no net had to be widened. The shift mode found nothing to
repair.

Timing of B0
------------

``scripts/flow_slack.tcl`` timed the final database in four ways. The *flow* run reads the stage's SPEF at
both corners in one session, with the constraints read again after the parasitics, as the hold stage does.
The *router* run does the same on the router's extraction, as A0's hold stage did. The *reference* run reads
sign-off's SPEF with one corner in each session, as sign-off does. The *global* run routes globally again
and times the estimate, as the route stage does before its repairs. ``scripts/compare_slack.py`` joined each
run with sign-off's 200 worst endpoints of each check.

.. code-block:: text

   env FLOW_SETUP=flow/rsv_slice8_b0/setup.tcl SLACK_OUT=OUT.tsv SLACK_PARASITICS=spef \
       SLACK_SPEF_SS=build/flow8b0/5_3_hold_rc.spef SLACK_SPEF_FF=build/flow8b0/5_3_hold_rc.spef \
       SLACK_SDC_AGAIN=1 $LAYOUT_RUN scripts/flow_slack.tcl                              # flow
   env ... SLACK_PARASITICS=extract SLACK_SDC_AGAIN=1 $LAYOUT_RUN scripts/flow_slack.tcl   # router
   env ... SLACK_CORNERS=SS|FF SLACK_PARASITICS=spef SLACK_SPEF_SS|FF=SIGNOFF/parasitics/SS|FF.spef \
       SLACK_SDC_AGAIN=1 $LAYOUT_RUN scripts/flow_slack.tcl                              # reference
   env ... SLACK_PARASITICS=global $LAYOUT_RUN scripts/flow_slack.tcl                       # global
   python3 scripts/compare_slack.py SIGNOFF flow=flow.tsv router=router.tsv \
       reference=reference_SS.tsv,reference_FF.tsv global=global.tsv --hold-margin 3

``LAYOUT_RUN`` is the make include's command line with the build folder ``build/flow8b0``. The flow run
reproduces the hold stage's log (+79.1 ps and +5.8 ps), and the router run reproduces the route stage's
closing report (+69.2 ps and +8.1 ps). The worst slack of each class is given below. The class follows the
flow's worst path to the endpoint, and the count is that of the setup check. "Before" is the router's
extraction, and "after" is the hold stage's SPEF.

====================  =========  ========  ========  ========  ========  ========  ========
class                 endpoints  setup SS  setup SS  setup SS  hold FF   hold FF   hold FF
                                 sign-off  before    after     sign-off  before    after
====================  =========  ========  ========  ========  ========  ========  ========
scan inputs           16         +188.7    +185.8    +188.1    +30.2     +30.0     +30.0
other input ports     717        +93.3     +86.8     +89.0     +7.7      +9.5      +7.5
output ports          92         +192.1    +162.0    +148.9    +32.0     +13.3     +18.6
macro pins            9,129      +88.7     +80.0     +87.9     +5.9      +8.7      +5.8
register to register  35,312     +84.1     +69.2     +79.1     +7.5      +8.1      +7.5
====================  =========  ========  ========  ========  ========  ========  ========

Slacks are in ps. The remaining error over sign-off's 200 worst endpoints of each check is given below, in
ps, as the mean with the range in brackets. Neither set holds a scan input or an output port.

====================  =========  ======================  ======================  ======================
hold at FF            endpoints  router's extraction     hold stage's SPEF       global estimate
====================  =========  ======================  ======================  ======================
other input ports     2          +0.7 (-0.4 to +1.8)     -0.2 (-0.2 to -0.1)     +8.3 (+4.9 to +11.6)
macro pins            68         +5.7 (+1.1 to +9.0)     +0.4 (-0.2 to +0.8)     +8.5 (+4.1 to +13.6)
register to register  130        +0.4 (-0.5 to +2.9)     +0.0 (-0.2 to +0.2)     +0.9 (-1.5 to +7.5)
====================  =========  ======================  ======================  ======================

====================  =========  ======================  ======================  ======================
setup at SS           endpoints  router's extraction     hold stage's SPEF       global estimate
====================  =========  ======================  ======================  ======================
other input ports     2          -4.6 (-6.5 to -2.6)     -2.5 (-4.4 to -0.6)     -34.4 (-37.4 to -31.3)
macro pins            82         -4.8 (-10.2 to +4.8)    -0.9 (-7.0 to +0.9)     -22.5 (-49.4 to -1.8)
register to register  116        -15.7 (-35.5 to -4.2)   -4.9 (-26.4 to 0.0)     -24.6 (-50.0 to -6.7)
====================  =========  ======================  ======================  ======================

Over all 45,266 endpoints the hold stage's view is again at most +0.8 ps above sign-off for hold, at the macro
pins. It is below sign-off on every input and output port (down to -26.5 ps at input ports and -25.5 ps at
output ports), so the ports' error makes the flow pessimistic. The reference run differs from the flow run
only at the ports, by 0.1 to 1.2 ps at the input ports and by -32.3 to +16.9 ps at the output ports, so the
router's output budgets change when both corners share one session. The router's extraction is still up to
+10.7 ps optimistic at a macro pin over all endpoints, as on A0. For setup, the hold stage's view is
pessimistic on registers by up to 26.4 ps, which is the router's timer on some gates, as found in the earlier
record. The output ports read 9.8 to 43.3 ps below sign-off for setup, which is the router's output budget.

The stages of the flow read the worst slack of B0 as follows:

=======================================================  ========  =======
where                                                    setup SS  hold FF
=======================================================  ========  =======
route stage, global estimate after its repairs           +48.5     +8.1
route stage, detailed routes on the router's extraction  +69.2     +8.1
hold stage, detailed routes on OpenROAD's SPEF           +79.1     +5.8
sign-off                                                 +84.1     +5.9
=======================================================  ========  =======

Slew at SS
----------

``scripts/extraction_slew.tcl`` read every pin's slew at SS with the scan enable free, on each extraction,
and ``scripts/extraction_compare.py`` set each against the router's timer on sign-off's SPEF.

.. code-block:: text

   env FLOW_SETUP=flow/rsv_slice8_b0/setup.tcl SLEW_PARASITICS=spef|extract [SLEW_SPEF=FILE] \
       SLEW_OUT=OUT.tsv $LAYOUT_RUN scripts/extraction_slew.tcl
   env FLOW_SETUP=flow/rsv_slice8_b0/setup.tcl SPEF_OUT=router.spef SPEF_LENGTHS=lengths.tsv \
       [SPEF_EXTRACTION=coupled] $LAYOUT_RUN scripts/extraction_spef.tcl
   python3 scripts/extraction_compare.py router.spef SIGNOFF/parasitics/SS.spef --lengths lengths.tsv \
       --per-net per_net.tsv --slews router_SS.tsv reference_SS.tsv [--slew-column held]

=========================================  ==================  ==================
50 load pins with the highest slew         router's            hold stage's
                                           extraction          SPEF
=========================================  ==================  ==================
ratio to the reference, mean               1.007               1.000
ratio to the reference, lowest             0.797               1.000
ratio to the reference, highest            1.101               1.000
highest slew, reference 93.2 ps            95.8 ps             93.2 ps
=========================================  ==================  ==================

The lowest ratio is new in B0. The router's extraction reads the branch net from engine 3's macro clock gate
head (``macro_clock_branch_net_750670``, 137 um) at 70.9 ps at the gate's clock pin, against 89.1 ps on
sign-off's SPEF. Engine 5's branch reads 0.808. With the scan enable held, as sign-off's functional mode holds it, the
router's extraction reads 0.797 to 1.160 of the reference at its 50 worst pins. The reference itself reads 93.2 ps at ``load_slew51292/A``,
0.6% above sign-off's 92.6 ps. At the 21,287 register and macro clock pins that sign-off lists with their
slews, it reads -4.0% to +0.5% against sign-off. The three lowest are macro clock pins at about 26 ps, 1.0 ps
below, and every pin above 30 ps is within -0.2% and +0.5%.

Margins
-------

*Routed hold margin.* The error left in the hold stage is at most +0.8 ps, at macro data pins of the
transition banks, so the 3 ps margin covers it with 2.2 ps to spare. With the margin applied, the flow reads
every one of sign-off's 200 worst hold endpoints 2.2 to 3.2 ps below sign-off.

*Routed slew margin.* The stage's parasitics are sign-off's own, so only the timer differs. It is 0.6%
pessimistic at the worst pin and at most 4.0% optimistic, at macro clock pins far below the limit. The 5%
margin covers both, with 1 point to spare at the worst case. The flow holds slew to 95 ps, and its worst
pin reads 93.2 ps.

*Route-stage hold margin.* The global estimate is optimistic by up to 13.6 ps at macro pins among sign-off's
200 worst hold endpoints, and by more than 8 ps at 752 of all endpoints (more than 5 ps at 2,257). The 8 ps
margin does not cover that error alone. It does leave the hold stage with nothing to pad, because the
endpoints that the repair left near its margin are register paths on which the estimate errs little. The
355 endpoints at 8 to 12 ps in the estimate are all register endpoints, with errors of -2.7 to +2.4 ps. The
macro pins, where the estimate errs most, sit at 14 ps or more in it. The margin is therefore kept, because
without it the repair would move to the routed database, where every standing cell is locked. A smaller
margin was not tried.

Scripts
-------

The three scripts of the A0 correlation are finished for the repository. ``extraction_spef.tcl`` writes
the router's extraction of a routed database and the routed length of each net, in the form that the flow
uses or with the couplings listed. ``extraction_slew.tcl`` writes every pin's slew at one corner on either
extraction. ``extraction_compare.py`` sets two SPEF files against each other by class of net and, when given
two slew files, their slews. On B0 the slew script first stopped at unused half adder outputs (``CON``),
whose net the timer gives as NULL, and it now writes them without a net. Each script was seen to fail on a
bad input:

* ``extraction_spef.tcl`` on B0's ``4_cts.odb``, which has no detailed routes (no net has a detailed route).
* ``extraction_slew.tcl`` on A0's sign-off SPEF read on B0's database (97,031 drivers have parasitics for
  part of their net only).
* ``extraction_compare.py`` on B0's SPEF cut after 3,000,000 lines (the file ends within a net), and on a SPEF
  that holds no net.

Not checked
-----------

Shift mode, the typical corner and hold at SS were not joined with sign-off, and the comparison covers the
functional mode only. Sign-off lists a slew only for the register and macro clock pins and its worst pin, so
the worst 50 pins are compared with the router's timer on sign-off's SPEF, not with sign-off itself. The
global estimate was timed on the final netlist, after the route stage's repairs, as in the earlier record.
No route-stage margin other than 8 ps was built, so what a smaller margin would leave to the hold stage is
not known. The class table and the figures over all endpoints were counted from the same slack files with a
short script that was not kept. Paths that touch the macros rest on their typical-only timing view and are
estimates.
