Floorplan check on bad inputs
=============================

``scripts/check_floorplan.py`` holds the floorplan DEF, the placed DEF and the
layout scripts to the floorplan and scan targets. On the placed partition of
15,525 cells it passes all 66 checks::

   utilization 50.5% (260836 um2 of cells, 516453 um2 placeable)
   scan chains [539, 539, 539, 539]
   66 passed, 0 failed

Each file in ``tests/cases/floorplan`` is a sed script that breaks one target
in a copy of the placed DEF, and its first line names the check that must
fail. ``make check-floorplan-faults`` applies each one and runs the check on
the result. All three were caught:

=========================  =====================================================================
Bad input                  Output
=========================  =====================================================================
bank_orientation.sed       FAIL bank 0 orientation: u_bank0.u_ram.u_macro is N, FS planned
clock_pin_off_edge.sed     FAIL pins south: 1 pins off the south edge, such as ['core_clk']
plain_flop.sed             FAIL scan flops: 1 registers that are not sg13g2_sdfrbpq_1 (and the
                           chain through it: chain 0 broken, 191 scan flops on no chain)
=========================  =====================================================================

Each bad input exits with 1 and fails only the named check and what follows
from it.
