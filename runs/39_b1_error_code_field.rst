Stepping B1: the error code field on B0's spares
================================================

B1 gives STATUS ``[30:28]`` the code of the latest error verdict transferred on ``m_vrd`` and reads ID
``0x5253_5612``, in metal alone on B0's routed database. This record covers the patches, the ECO stage and the
development database in ``build/flow8b1``, built at commit ``cdda32d``. B1 is not closed: its electrical group fails on slew, and it uses
nine masks against a target of seven.

Function
--------

The RTL patches sample the verdict register's bits ``[21:19]`` every cycle in the collector and keep them in
the register interface on the error event, which is the collector's registered sent, ready and error terms
that ERROR_COUNT counts, cleared by ``rst_n``. A first version kept the field in the collector on the
collector's reset leaf; that leaf's buffer tree lies beside the verdict register, 100 um from the read data
ORs, so the field moved to the register interface, whose reset tree and error event run beside the ORs.
The patched testbench compares the field with the model at every STATUS read and adds directed cases. They
first ran as a thirteenth run, ``+test=error_codes``, and CI failed: sign-off's design check allows at most
twelve runs. They now follow the error run, which ends in a core reset, in the same run (``+test=errors``), and
``+test=error_codes`` runs them alone for the gate-level run. The error run's own part keeps B0's counts
(24,107 cycles, 520 verdicts, 441 walks), and the whole run ends after 33,761 cycles with 39 STATUS reads
compared.

.. code-block:: text

   bench: 0 of 13 runs failed                        (patched testbench, patched RTL; counts equal B0's)
   12 of 13 runs fail with the capture on every transfer (event_verdict in place of event_error)
   ERROR error code 4 after a walked verdict with bits [21:19] = 3: STATUS[30:28] reads 3, expected 4
   errors: BENCH PASS, error run part 24107 cycles, 520 verdicts, 441 walks (directed cases after it)
   errors with the capture on every transfer: FAIL, ERROR STATUS shows error code 2 from cycle 23817, model 3
   12 of 12 runs of B0's testbench fail on B1's RTL, at the ID; 13 of 13 of B1's fail on B0's RTL
   equiv: PASS                                         (B1's synthesis against the patched RTL, 73,990 cells)

``scripts/gate_bench.sh`` runs the patched testbench on the stage's netlist before routing. The netlist passed
all thirteen runs with the RTL's counts (94 s), and a copy in which one held flop's D takes its AO22's output
directly, the fault of review finding F1, failed ``error_codes`` with 42 errors (bit 28 toggled: 3 read as 2,
4 as 5).

The stage
---------

``make DESIGN=rsv_slice8_b1 final`` runs ``flow/rsv_slice8_b1/``: ``change_nets.py``, ``eco.tcl``, the gate
run, ``wiring.py plan``, ``hold``, ``route_change.tcl``, ``wiring.py session``, ``splice``, the final database
and ``report_change.tcl``. On B0 it connected 48 spares in 23 clusters and changed 84 nets: 42 new nets, the
nets that gain a load (the code bits, the error event, the STATUS decode, the reset, the spare flops' QN
nets), four read data terms and the ID term that each lose a pin, and the clusters' tie nets.

=============================  =====================================================================
use                            spares
=============================  =====================================================================
ID bit 1                       NOR2 and INV beside bit 1's OR; bit 0's OR takes a spare tie-low
STATUS bits 28 and 29          OAI21 and INV beside each OR's term
STATUS bit 30                  AOI21, NAND2 and two INV beside its OR's term
sampling and holding           two SDFHx1, AO22, INV and NOR2 in each of clusters 14, 26 and 27
hops and drivers               23 BUFx2: hops of code bits 19, 20 and 21 (8, 4 and 2), of the enable
                               (1), of the reset (3) and of one field (2), and one in each field
                               cluster that drives its field
=============================  =====================================================================

The splice compared every net's shapes with B0's. Held layers M6 to M9 and V5 to V8 are unchanged; the change
touches M1 to M4 and V1 to V3 on 83 or 84 nets and M5 and V4 on 53. Sign-off's groups on this database
(``--only frozen,routing,slack,electrical,equiv -j 4``, own output folder):

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 319 s
   FAIL  electrical   7 of 13 items passed, 522 s
           fail slew/func/SS: 12 pins over; worst spare_27_flop_1/D 0.168 ns (at most 0.1), spare_28_buf/Y 0.1479 ns
   PASS  slack        36 of 36 items passed, 524 s
   PASS  routing      6 of 6 items passed, 734 s
   figures: setup_slack_ns=0.084032 hold_slack_ns=0.005905

In the flow, on OpenROAD's extraction, the change's paths have +349.1 ps setup at SS and +42.2 ps hold at FF,
and its worst slew is 168.2 ps, as sign-off reads it.

Sign-off's DRC deck ran its default draw on the same database (``--only drc -j 4``, own output folder) and
passed: 0 violations in 168 of the 840 windows, with the GDS checks. ``scripts/change_windows.py``, which now
takes B1's new nets as having no old wiring, found that the change's old and new wiring touches 133 windows, of
which this draw covered 44; no further draw ran.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1560 s
   change_windows: 44 of the change's 133 windows drawn in 1 runs

Attempts
--------

=====  ==========================================================  ==========  =============================
       change                                                      layers      worst slew in the flow
=====  ==========================================================  ==========  =============================
1      capture in the collector, nearest clusters, hops of 46 um,  M2 to M4    308.8 ps (a reset branch of
       inverter pairs as hops                                                  140 um from its driver)
2      field in the register interface, joins beside the terms,    M2 to M4    160.1 ps (hops routed around
       buffered code taps, buffer hops of 40 um, clusters chosen               held wires)
       together
3      as 2, with the global router steered to M4                  M2 to M4    160.1 ps (no change)
4      as 2, with M5                                               M2 to M5    168.2 ps (12 pins over at
                                                                               sign-off)
=====  ==========================================================  ==========  =============================

Two further trials of attempt 4's topology, with the first hop from an existing net held to 15 um and with the
field clusters' buffers given to hops, ended at 161.0 and 187.7 ps. In every attempt the pins over the limit
are hops between clusters. Each cluster has one x2 buffer and the clusters lie about 40 um apart, which a
buffer drives within 100 ps only when its route is direct; among the held wires a 45 um hop from cluster 28
to cluster 27 was routed about 100 um. The three code bits took up to eight hops each, because every
cluster's buffer serves one net.

Left open
---------

The slew of the change's hops and the mask count are pending. 89 of the change's 133 windows were not drawn by
the deck. B1's power, drop and clock checks, the project's checks and the whole sign-off have not run on B1. A stage that reroutes a hop whose routed slew is over
the band, by another chain or by a hop at the detour's corner, is the next step.
