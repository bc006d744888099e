Heron-RSV verifier slice: release notes 1.0
===========================================

Release 1.0 of the verifier slice (``rsv_slice``) is commit ``bad1a0b``. It hands chip integration two
routed databases of the same block: the base database, for the current stepping, closed to the
specification's base limits, and the ECO database, for the next stepping, made from the base by the ECO
script and closed to the tighter hold and transition limits.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, six walk engines, 20 SRAM macros
     - ``rtl/``, frozen at ``cc392ac`` with one later change to assertions only
   * - Reference model and testbenches
     - ``model/``, ``tb/``
   * - Constraints of each mode
     - ``constraints/`` (base), ``eco/`` (ECO)
   * - Layout flow and ECO script
     - ``flow/``, with the ECO in ``flow/rsv_slice/eco.tcl``
   * - Team's pin order
     - ``flow/rsv_slice/pin_order.txt``, also as a table in the integration notes
   * - Sign-off configurations
     - ``signoff/rsv_slice.toml`` and ``signoff/rsv_slice_eco.toml``
   * - Hand-off views of both databases
     - built by ``make`` into ``build/flow/views/`` and ``build/flow/eco/views/``, not committed
   * - Documents
     - the specification, the interface, the design review record and the integration notes in ``doc/``

Sign-off state
--------------

From a clean checkout of the release commit, ``make signoff`` rebuilt both databases and ran the whole
sign-off of each and the project's own checks, and ``signoff run --release`` applied the release bars to
both configurations (run record *Release 1.0 sign-off of both databases*).

Both configurations end in SIGNOFF PASS in the whole run and in the release run, with nothing listed as
pending, and every project check passes on both databases: clock insertion window and skew in both modes at
SS, TT and FF, SLVT share, hold-cell area, scan shift through all 16 chains, the at-speed capture of
``clk_lite``, the four-state check after reset, the floorplan and pin order check, and the ECO's change
count. The ECO database keeps the base's logic, clock tree, macros, pins and outline, as the sign-off
command's frozen check and the comparison of the two abstracts show.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base database
     - ECO database
   * - Setup slack at SS
     - +133.6 ps
     - +133.5 ps
   * - Hold slack at FF
     - +9.2 ps (5 ps uncertainty)
     - +10.0 ps (10 ps uncertainty)
   * - Worst data-net slew at SS
     - 127.1 ps (limit 140 ps)
     - 93.3 ps (limit 100 ps)
   * - Instances changed by the ECO
     -
     - 3.21% (limit 4%)

The figures of both databases against the specification's targets are in the README and in the run
record.

Known limits
------------

* The block holds 61,786 cells after synthesis, against a plan of about 48,000, because the kit's
  flip-flops have only an inverted output. It is built with six walk engines and 20 SRAM macros, the count
  whose synthesis came nearest the plan, so rule groups 48 to 63 get error 2.
* The SRAM macros have a typical-only timing view, no power model beyond their stated power and no layout.
  Paths through them, the power (136.7 mW on the workload) and the static drop (at most 1.40%) are
  estimates, and the GDS holds the macros as empty cells.
* The insertion windows at TT and FF rest on the kit's clock-buffer ratio.
* The at-speed capture is simulated without cell delays.
* Test patterns were not generated, so fault coverage is not known, and equivalence with the RTL is proved
  in functional mode only.
* Dynamic drop, current density and crosstalk are not analysed.

Open items
----------

* The chip team's insertion delays of the neighbouring blocks at TT and FF, from which the windows at those
  corners will be set.
* One mutant of the release run, a stuck bit of engine 2's group register that no input can reach, stands
  as a survivor because its proof did not finish within the sign-off command's time in the whole and
  release runs. A run of the mutant check alone proved it equivalent. The bars are met with it.
* The random-group mix gives 25.6 verdicts per 1,000 cycles per engine, below the 31.0 of the dealt
  workload that the goal applies to. It is reported only.
