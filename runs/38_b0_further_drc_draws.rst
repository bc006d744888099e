Further DRC draws on stepping B0
================================

Sign-off's DRC deck runs on a draw of 168 of the die's 840 windows of 10 um, and the release run of 1.4
drew only the default windows on B0, a new base-layer set. Two further draws ran on B0's development
database, whose DEF equals the released one by checksum (run record *Release 1.4 sign-off of the six
databases*), each with an output folder of its own:

.. code-block:: text

   signoff run signoff/rsv_slice8_b0.toml --only drc --seed 2 -j 4 --out build/b0_drc_seed2
   signoff run signoff/rsv_slice8_b0.toml --only drc --seed 3 -j 4 --out build/b0_drc_seed3

Result
------

Both draws passed, with the GDS checks on wires, vias, pins and cells.

=======  ===========  ==========  =============================  ========
seed     windows      violations  markers in the stock rules     time
=======  ===========  ==========  =============================  ========
2        168 of 840   0           106,597, not judged            1,341 s
3        168 of 840   0           108,736, not judged            1,344 s
=======  ===========  ==========  =============================  ========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1341 s
           note: the deck ran on 168 of the die's 840 windows; --seed draws others
   PASS  drc          3 of 3 items passed, 1344 s

Not checked: how many windows the three draws of B0 (default, 2 and 3) cover together. Each draw is
random, so some windows are drawn twice and about half of the die remains undrawn by the deck; the
routing check of every sign-off run holds the whole die to the technology LEF's rules.
