Partition DRC with the kit's extra rules
========================================

The partition's sign-off configuration had set ``decks.extra_rules = false``,
so its whole runs (``signoff-partition-3``, ``partition-344-2``) checked the
kit's 590 main rules only. The top's DRC takes the partitions as black boxes,
so no run had held the extra rules, the latch-up rules among them, to the
partitions, which are most of the die. The setting's comment in the top's
configuration was wrong as well. The top has 7,608 cells in sign-off's count,
under the 10,000 above which the setting holds, and sign-off has run the extra
rules there on every run.

Fix
---

The setting is removed from both configurations. A whole run of the partition
now runs all 862 rules. A run with ``--release`` of a design of over 10,000
cells still leaves the extra rules out, so ``make signoff`` runs the
partition's DRC once more without ``--release`` (step
``signoff-partition-drc``, folder ``build/signoff/lane_partition.drc``) and
fails unless the report's drc check passed with no note that the extra rules
were left out.

Run
---

``signoff run signoff/lane_partition.toml --only drc -j 8`` on the final GDS
of the partition as built from commit ``eb18d09`` (DEF sha256 ``9e99762b``),
on 2026-12-20 from 22:27 to 22:38 UTC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 659 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../drc

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Time
     - Markers
   * - main rules, front end (latch-up tables included)
     - 95 s
     - 0
   * - main rules, back end
     - 115 s
     - 0
   * - wells
     - 91 s
     - 0
   * - extra rules, six parts on one core each
     - 132 to 459 s
     - 0

The whole DRC took 11 minutes on 8 cores, against 16 minutes for the main
rules alone in the earlier whole runs, which ran the parts one after another.
The SRAMs are the kit's and are checked only at their edges and pins.

The step's own check was run on two reports. On this run's report it printed
``partition drc with the extra rules: pass, ran 862 KLayout rules``. On the
report of the earlier whole run, whose drc passed on the main rules alone, it
exited 1 with ``partition drc: pass, ... the kit's extra rules were not run``.
