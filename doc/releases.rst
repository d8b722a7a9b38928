Meltwater-SFE releases
======================

A release of Meltwater-SFE is a commit on which a release run from a clean
checkout passed every step: the build of both levels, their whole sign-offs
with the release bars (``SIGNOFF_RUN_FLAGS="--release -j 8"``), every project
check with its bad inputs, and the hand-off. A release is
named by its commit. The tags ``v1.0`` to ``v1.5`` mark the same
commits, but a checkout made from the landed main may hold no tags. Release
1.5 is the headline release of the README, release 1.2 is the 125 MHz speed
grade, and release 1.3 is the same grade with its top laid out again.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - ``core_clk``
     - Sign-off configurations
     - Release run
   * - 1.0
     - ``8caf2fd``
     - 8.51 ns
     - ``lane_partition``, ``meltwater``
     - ``release-1.0``, 2026-12-20, 108 minutes, 16 of 16 steps
   * - 1.1
     - ``4ab6a15``
     - 8.51 ns
     - ``lane_partition_library_update``, ``meltwater_library_update``
     - ``release-1.1``, 2026-12-21 from 07:22 UTC, 124 minutes, 16 of 16
       steps
   * - 1.2
     - ``75bf5c3``
     - 8.0 ns
     - ``lane_partition_125mhz``, ``meltwater_125mhz``
     - ``release-1.2``, 2026-12-21 from 22:19 UTC, 76 minutes, 18 of 18
       steps
   * - 1.3
     - ``cf9fd29``
     - 8.0 ns
     - ``lane_partition_125mhz``, ``meltwater_125mhz``
     - ``release-1.3``, 2026-12-22 from 04:26 UTC, 113 minutes, 20 of 20
       steps
   * - 1.4
     - ``c995065``
     - 8.51 ns
     - ``lane_partition_library_update``, ``meltwater_release_1_4``
     - ``release-1.4``, 2026-12-22 from 23:08 UTC, 155 minutes, 16 of 16
       steps
   * - 1.5
     - ``413cfba``
     - 8.51 ns
     - ``lane_partition_library_update``, ``meltwater_release_1_5``
     - ``release-1.5``, 2026-12-23 from 06:04 UTC, 169 minutes, 16 of 16
       steps


RTL freeze
----------

The RTL is frozen at commit ``ab5091e``, and both outlines are fixed:
``lane_partition`` at 909.6 x 1,315.44 um (344 rows, where the first outline
had 348) and ``meltwater`` at 3,798.24 x 1,519.30 um (Specification, section
Floorplan). A later RTL change needs a reason from a report, a review or a
failing test. The changes since the freeze are these.

.. list-table:: RTL changes since the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - The TAP gains a 290-cell boundary-scan register, EXTEST and
       SAMPLE/PRELOAD, and ``tdo_en`` (top only)
     - without them it was not an IEEE 1149.1 TAP (Design review, row F3)
   * - ``readout_merge`` permits the next partition while the last beats of
       the one before are on their way, and ``ahb_slave`` records in a
       register that the fabric reset does not clear whether a held transfer
       is its own (top only, release 1.4)
     - a readout with ``readout_ready`` high took 4,101 cycles from beat 0 to
       beat 4,095, and an IDLE held through a fabric reset got ERROR; the
       ``resets`` and ``workload`` runs failed on both (Design review, rows
       P1 and P2)
   * - ``ahb_slave`` clears that record at each edge at which it is in reset,
       sees the core in reset and has seen ``ahb_hready`` low at that edge
       and the two before, kept in two new flops (top only, release 1.5)
     - with ``ahb_hready`` following this slave's ``ahb_hreadyout`` through
       the power-up reset, the record kept its power-up value, so an IDLE got
       the two-cycle ERROR at random and the four-state reset left
       ``ahb_hreadyout`` and ``ahb_hresp`` unknown; the ``resets`` run and
       the top's second four-state reset run failed (Design review, row P3)

The 125 MHz grade applies its own RTL patch to a copy of the RTL, which
splits the parser's table clock gate into 40 gates (Integration notes,
section Speed grade at 125 MHz). Releases 1.2 and 1.3 of the grade were made
before the changes of releases 1.4 and 1.5 and do not carry them. ``make
grade`` on a later commit builds the grade with them, and that build has not
been signed off.


Release 1.5: the AHB slave at power-up
--------------------------------------

Release 1.5 mends a fault of the top's RTL (Design review, row P3). With
``ahb_hready`` following this slave's ``ahb_hreadyout`` through the whole
power-up reset, the slave's record of a held transfer kept its power-up
value, so the release gave an IDLE the two-cycle ERROR at random and a
four-state simulation left ``ahb_hreadyout`` and ``ahb_hresp`` unknown. The
record is now cleared during a fabric reset that overlaps a core reset, and
a transfer sampled early in such a reset is forgotten (Interface, section
Resets). The partition is release 1.1's (final DEF sha256 ``098e9133``). The
top is laid out again from synthesis with release 1.4's stages on the same
floorplan, pins and grid (`runs/release_1.5.rst
<../runs/release_1.5.rst>`__). Its final DEF is ``e5390e9a``.

Release 1.5 is commit ``413cfba``. It was made by a run of

.. code-block:: text

   make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4

from a clean checkout of that commit, on 2026-12-23 from 06:04 UTC to
08:54 UTC, in 169 minutes. The run built both levels, ran the whole
sign-off of ``lane_partition_library_update`` with the release bars
(SIGNOFF PASS, 31 checks, report of 06:46 UTC), the partition's DRC with
the kit's extra rules, the whole sign-off of ``meltwater_release_1_5`` with
the release bars (SIGNOFF PASS, 31 checks, the DRC with all 862 rules,
report of 07:43 UTC), every project check with its bad inputs and ``make
handoff``, whose SDC check passed 69 of 69, and ended with ``signoff: 16
passed, 0 failed``. Its check lines are in `runs/release_1.5.rst
<../runs/release_1.5.rst>`__, section Release run.
A first run of the same build on commit ``93b0b07``, brought to
``546943b`` before the top's sign-off, was cut off by a restart of the
machine after the top's LVS had passed (run ``release-1.5-try-1``), and
counts for nothing.

.. list-table:: Release 1.5, run ``release-1.5`` of commit ``413cfba``
   :header-rows: 1

   * - Target
     - Limit or goal
     - ``lane_partition``
     - ``meltwater``
   * - Setup slack, slow corner, 5% OCV
     - goals +0.20 ns partition, +0.25 ns top
     - +0.352 ns
     - +0.576 ns func, +0.535 ns shift
   * - Hold slack, every corner
     - goal +0.09 ns
     - +0.110 ns
     - +0.112 ns func, +0.091 ns shift
   * - Flat timing
     - goal +0.10 ns setup, positive hold
     -
     - setup +0.256 ns func, +0.461 ns shift; hold +0.107 ns (shift, fast)
   * - Static IR drop at 1.0 x peak
     - 0.64% partition, 0.96% top
     - 0.059%
     - VDD 0.939%, VSS 0.672%
   * - Power over the peak window
     - heavier of accumulation and March B
     - 50.48 mW
     - 209.08 mW (March B 81.87 mW)
   * - Current density at 1.25 x peak
     - under 70%
     - 19.9%
     - 39.9%
   * - Cell area of the top
     -
     -
     - 137,967 um2, 5,334 cells of synthesis

Release 1.4: readout rate and fabric reset
------------------------------------------

Release 1.4 mends two faults of the top's RTL (Design review, rows P1 and
P2). With ``readout_ready`` held high a readout's 4,096 beats now leave on
consecutive cycles, where release 1.1 left two idle cycles at each switch of
partition, and an IDLE or BUSY on the block held through a fabric reset gets
OKAY, where it got the two-cycle ERROR. The partition is release 1.1's
(final DEF sha256 ``098e9133``). The top is laid out again from synthesis on
the same floorplan, pins and grid, with the scan shift and routed repair
stages that the grade's recovery proved, its slow routed repair aimed at the
setup goal plus 0.05 ns, and buffers only in its routed scan-shift hold
repair (`runs/release_1.4.rst <../runs/release_1.4.rst>`__). Its final DEF is
``524049d5``. The top's library update ECO of release 1.1 is no longer built.

Release 1.4 is commit ``c995065``. It was made by a run of

.. code-block:: text

   make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4

from a clean checkout of commit ``f33cece``, on 2026-12-22 from 23:08 UTC to
2026-12-23 01:43 UTC, in 155 minutes. Before the top's sign-off began, the
checkout was brought to ``c995065``, which adds only the top's rows of
``runs/signoff.csv`` that its record check reads. The run built both levels,
ran the whole sign-off of ``lane_partition_library_update`` with the release
bars (SIGNOFF PASS, 31 checks, report of 23:43 UTC), the partition's DRC with
the kit's extra rules, the whole sign-off of ``meltwater_release_1_4`` with
the release bars (SIGNOFF PASS, 31 checks, the DRC with all 862 rules, report
of 00:42 UTC), every project check with its bad inputs and ``make handoff``,
whose SDC check passed 69 of 69, and ended with ``signoff: 16 passed, 0
failed``. Its check lines are in `runs/release_1.4.rst
<../runs/release_1.4.rst>`__, section Release run. The same project checks
had also passed in a checkout of the same commits on the same final layouts
(DEF sha256 ``098e9133`` and ``524049d5``).

.. list-table:: Release 1.4, run ``release-1.4`` of commit ``c995065``
   :header-rows: 1

   * - Target
     - Limit or goal
     - ``lane_partition``
     - ``meltwater``
   * - Setup slack, slow corner, 5% OCV
     - goals +0.20 ns partition, +0.25 ns top
     - +0.352 ns
     - +0.669 ns func, +0.275 ns shift
   * - Hold slack, every corner
     - goal +0.09 ns
     - +0.110 ns
     - +0.111 ns func, +0.101 ns shift
   * - Flat timing
     - goal +0.10 ns setup, positive hold
     -
     - setup +0.256 ns func, +0.194 ns shift; hold +0.093 ns (shift, fast)
   * - Static IR drop at 1.0 x peak
     - 0.64% partition, 0.96% top
     - 0.059%
     - VDD 0.931%, VSS 0.672%
   * - Power over the peak window
     - heavier of accumulation and March B
     - 50.48 mW
     - 208.98 mW (March B 81.76 mW)
   * - Current density at 1.25 x peak
     - under 70%
     - 19.9%
     - 32.0%
   * - Cell area of the top
     -
     -
     - 137,412 um2, 5,367 cells of synthesis

Release 1.3: recovery of the grade's top
----------------------------------------

Release 1.3 is the 125 MHz grade with its top laid out again on the same
floorplan, partition and RTL. The partition is release 1.2's (final DEF
sha256 ``cf41d3db``). The top's routed stages leave out the router's
crosstalk cures, and every hold pass aims at the goal plus sign-off's largest
shortfall against the repair sessions, 0.115 ns, which took the top from
6,782 repair cells and 206,838 um2 of cells to 2,274 and 135,634 um2
(`runs/grade_125mhz_recovery.rst <../runs/grade_125mhz_recovery.rst>`__,
which also gives the three attempts that were dropped). Release 1.3 is commit
``cf9fd29``. It was made by a run of

.. code-block:: text

   make -j3 grade-signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4

from a clean checkout, on 2026-12-22 from 04:26 to 06:19 UTC, in 113 minutes. It
built both levels of the grade, ran both whole sign-offs with the release
bars, every project check with its bad inputs, the trace of the top's supply
drop, the census of the top's repair cells against its goal of 3,400 with its
bad inputs, and ``make grade-handoff``, passing all 20 of its steps, and ended
with ``signoff: 20 passed, 0 failed``. The run's check lines are in
`runs/grade_125mhz_release_1.3.rst <../runs/grade_125mhz_release_1.3.rst>`__.

In a second clean checkout of the same commit, ``make signoff-build`` rebuilt
release 1.1 to its final DEF sha256 ``098e9133`` and ``c9c8f12e``, and a
checkout of ``75bf5c3`` rebuilt release 1.2's grade to ``cf41d3db`` and
``d27da7d0`` (``make grade``). The grade's final DEFs are ``cf41d3db`` and
``2ae943ed``. ``make grade-handoff`` collected 20 files and a manifest a level, with
manifests naming commit ``cf9fd29``, and its SDC check passed 69 of 69. The
top's DRC with all 862 rules ran on the same layout in a run of its own
(``signoff run signoff/meltwater_125mhz.toml --only drc -j 4`` from the
release run's checkout, 2026-12-22 from 04:54 UTC, 24 minutes)
with no marker. Sign-off took each partition there as a black box that had
passed its own 862-rule run, and noted that density was not checked. The
kit's antenna deck found no marker on the top's GDS with the partitions
drawn in (`runs/strict_antenna.rst <../runs/strict_antenna.rst>`__).

.. list-table:: Release 1.3, run ``release-1.3`` of commit ``cf9fd29``
   :header-rows: 1

   * - Target
     - Limit or goal
     - ``lane_partition``
     - ``meltwater``
     - Run
   * - Setup slack, slow corner, 5% OCV
     - goal +0.10 ns
     - +0.315 ns
     - +0.132 ns (readout_ready's boundary-scan capture)
     - sign-off slack, goals
   * - Hold slack, every corner
     - goal +0.09 ns
     - +0.120 ns (shift, fast)
     - +0.098 ns (shift, fast)
     - sign-off slack, goals
   * - Flat timing
     - goal +0.10 ns setup, positive hold
     -
     - setup +0.218 ns func, +0.347 ns shift; hold +0.083 ns (shift, fast)
     - ``make flat-timing``
   * - SRAM clock lead, slow
     - 0.6 to 0.8 ns
     - 0.710, 0.692, 0.668, 0.669 ns (banks 0 to 3)
     -
     - ``make sram-clock-lead``
   * - Clock slew at registers, typical
     - at most 150 ps
     - 82 ps
     - 77 ps
     - sign-off clocks
   * - Static IR drop at 1.0 x peak
     - 0.64% partition, 0.96% top
     - 0.039%
     - VDD 0.724%, VSS 0.728%
     - sign-off ir
   * - Trace of the top's drop against sign-off's voltage file
     - within 5%
     -
     - VDD +0.4%, VSS +0.3%
     - ``make grade-supply-trace``
   * - Strap and via current density at 1.25 x peak
     - under 70% of the DC limit
     - 24.3%
     - 41.5%
     - ``make current-density``
   * - Power over the peak window, at 8.0 ns
     - heavier of accumulation and March B
     - accumulation: 54.7 mW (March B 20.9 mW)
     - accumulation: 226.3 mW (March B 90.9 mW); the top's own cells 7.355 mW
     - sign-off power, ``make power-window``, ``make grade-repair-census``
   * - Cell area and repair cells of the top
     - at most 165,000 um2 and 3,400 cells
     -
     - 135,634 um2; 2,274 repair cells
     - sign-off placement, goals; ``make grade-repair-census``
   * - DRC, LVS, antennas, routing
     - no marker
     - clean; all 862 rules in a run of their own
     - clean; all 862 rules in the release run, the partitions as black boxes
       that passed their own, and again in a run of their own
     - sign-off drc, lvs, antenna, routing; ``make signoff-partition-drc``
   * - March B, TAP, boundary scan on the final netlist
     - pass
     - pass
     - pass
     - sign-off gatesim
   * - Scan shift through every chain; no control output unknown after reset
     - pass, each bad netlist failing
     - 4 chains; 9 outputs known
     - 18 chains; 11 outputs known
     - ``make scan-shift``, ``make reset-x``
   * - Throughput, hit landing
     - 15,500 hits per 1,000 cycles; 18 cycles
     -
     - 15,917; 16 at worst
     - bench at ``+period_ns=8.0``
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% lines and branches; 27 of 30, 20 of 20
     - 100%; 29 of 30, 17 of 20
     - sign-off coverage, mutants
   * - Cells
     - 32,000 and 24,000 planned
     - 15,595 synthesized
     - 5,262 of its own synthesized
     - sign-off size

The run's verdict lines:

.. code-block:: text

   SIGNOFF PASS lane_partition_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   partition drc with the extra rules: pass, ran 862 KLayout rules
   SIGNOFF PASS meltwater_125mhz: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 20 passed, 0 failed

The survivors of the mutants are those of release 1.2. Sign-off counted the
top's mutant 105 as a survivor this time, not setting it aside, so the top's
control draw caught 17 of 20 (`runs/mutant_survivors.rst
<../runs/mutant_survivors.rst>`__).

Nothing stands in ``signoff/pending``. The top's rows of ``runs/signoff.csv``
were renewed on this layout by a ``--record`` run of the checks that the
layout moves (commit ``e07b078``); the partition's rows and the bench rows
are unchanged.

Two release runs of commit ``e07b078``, on the same layout, did not pass. The
first ran beside the top's 862-rule DRC and the project's continuous
integration, and the machine ran out of memory and stopped the partition's
sign-off. The second passed 19 of its 20 steps: the top's clock-mux bad
input for the scan-shift check named the mux's select as ``scan_mode``, which
a repair buffer now drives, and changed nothing. Commit ``2c146d7`` let that
input tie the select low whatever drives it; every bad input of the scan and
reset checks then failed as it should on that run's netlists.

Release 1.2: the 125 MHz speed grade
------------------------------------

The grade runs ``core_clk`` at 8.0 ns and is a new layout of both levels from
synthesis on release 1.1's floorplan (Specification, section Speed grade at
125 MHz, Integration notes, section Speed grade at 125 MHz, pictures in
`runs/grade_125mhz_top.png <../runs/grade_125mhz_top.png>`__ and
`runs/grade_125mhz_partition.png <../runs/grade_125mhz_partition.png>`__).
Release 1.2 is commit ``75bf5c3``, tagged ``v1.2``. It was made by a run of

.. code-block:: text

   make -j3 grade-signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4

from a clean checkout, on 2026-12-21 from 22:19 UTC, in 76 minutes. It built
both levels of the grade from synthesis to GDS and their views, ran both
whole sign-offs of ``lane_partition_125mhz`` and ``meltwater_125mhz`` with the
release bars, every project check with its bad inputs, the trace of the top's
supply drop, and ``make grade-handoff``, passing all 18 of its steps, and
ended with ``signoff: 18 passed, 0 failed``. The release is rebuilt by
checking out ``75bf5c3`` and running the same command.

In a second clean checkout of the same commit, ``make signoff-build`` rebuilt
release 1.1 to its final DEF sha256 ``098e9133`` and ``c9c8f12e``. The
grade's layout is the same as that of the runs before: final DEF sha256
``cf41d3db`` (partition) and ``d27da7d0`` (top). ``make grade-handoff``
collected 20 files a level, with manifests naming commit ``75bf5c3`` and no
changed path, and its SDC check passed 69 of 69. The top's DRC with all 862
rules ran on the release run's GDS in a run of its own (``signoff run
signoff/meltwater_125mhz.toml --only drc -j 4``, 2026-12-21 from 22:24 UTC,
128 minutes), with no marker and the note that density was not checked.

.. list-table:: Release 1.2, run ``release-1.2`` of commit ``75bf5c3``
   :header-rows: 1

   * - Target
     - Limit or goal
     - ``lane_partition``
     - ``meltwater``
     - Run
   * - Setup slack, slow corner, 5% OCV
     - goal +0.10 ns
     - +0.315 ns
     - +0.138 ns (readout_ready's boundary-scan capture)
     - sign-off slack, goals
   * - Hold slack, every corner
     - goal +0.09 ns
     - +0.120 ns (shift, fast)
     - +0.102 ns (shift, fast)
     - sign-off slack, goals
   * - Flat timing
     - goal +0.10 ns setup, positive hold
     -
     - setup +0.218 ns func, +0.341 ns shift; hold +0.091 ns (shift, fast)
     - ``make flat-timing``
   * - SRAM clock lead, slow
     - 0.6 to 0.8 ns
     - 0.710, 0.692, 0.668, 0.669 ns (banks 0 to 3)
     -
     - ``make sram-clock-lead``
   * - Clock slew at registers, typical
     - at most 150 ps
     - 82 ps
     - 79 ps
     - sign-off clocks
   * - Static IR drop at 1.0 x peak
     - 0.64% partition, 0.96% top
     - 0.039%
     - VDD 0.724%, VSS 0.728%
     - sign-off ir, `runs/grade_125mhz_grid.rst
       <../runs/grade_125mhz_grid.rst>`__
   * - Trace of the top's drop against sign-off's voltage file
     - within 5%
     -
     - VDD +0.4%, VSS +0.6%
     - ``make grade-supply-trace``
   * - Strap and via current density at 1.25 x peak
     - under 70% of the DC limit
     - 24.3%
     - 41.8%
     - ``make current-density``
   * - Power over the peak window, at 8.0 ns
     - heavier of accumulation and March B
     - accumulation: 54.7 mW (March B 20.9 mW)
     - accumulation: 226.4 mW (March B 91.0 mW)
     - sign-off power, ``make power-window``
   * - DRC, LVS, antennas, routing
     - no marker
     - clean; all 862 rules in a run of their own
     - clean; 590 rules under the release bars, all 862 in a run of their own
     - sign-off drc, lvs, antenna, routing; ``make signoff-partition-drc``
   * - Stricter antenna deck (diodes only)
     - no marker
     -
     - clean
     - `runs/strict_antenna.rst <../runs/strict_antenna.rst>`__
   * - March B, TAP, boundary scan on the final netlist
     - pass
     - pass
     - pass
     - sign-off gatesim
   * - Scan shift through every chain; no control output unknown after reset
     - pass, each bad netlist failing
     - 4 chains; 9 outputs known
     - 18 chains; 11 outputs known
     - ``make scan-shift``, ``make reset-x``
   * - Throughput, hit landing
     - 15,500 hits per 1,000 cycles; 18 cycles
     -
     - 15,917; 16 at worst
     - bench at ``+period_ns=8.0``
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% lines and branches; 27 of 30, 20 of 20
     - 100%; 29 of 30, 18 of 20
     - sign-off coverage, mutants
   * - Cells
     - 32,000 and 24,000 planned
     - 15,595 synthesized
     - 5,262 of its own synthesized
     - sign-off size

The run's verdict lines:

.. code-block:: text

   SIGNOFF PASS lane_partition_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   partition drc with the extra rules: pass, ran 862 KLayout rules
   SIGNOFF PASS meltwater_125mhz: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 18 passed, 0 failed

Nothing stands in ``signoff/pending``. The whole runs' figures agree with
``runs/signoff.csv``, whose rows for both levels were renewed on this layout
by ``--record`` runs of the checks that the layout moves (commit
``e1dd33a``, among them the top's cell area of 206,838 um2). Its bench rows
are those of the earlier whole runs of commit ``d978428``'s layout, which the
layout does not move. A census of the top's final database on the same
layout finds 6,782 repair cells, all in the strip under the partitions
(`runs/grade_125mhz_top.rst <../runs/grade_125mhz_top.rst>`__, section Where
the repairs sit).

The grade's mutants leave the survivors of release 1.1's draw, under the
numbers that the grade's RTL gives them (`runs/mutant_survivors.rst
<../runs/mutant_survivors.rst>`__). In the partition, judged by the top's
testbench as a release asks, the survivors are 16 (``u_parser.place[153]``
stuck at 0 in one term, killed by the partition's ``test=random``, seed 1),
22 (``!table_next`` stuck at 1, proved equal) and 25 (``operation_end`` stuck
at 1 in the logic of ``status_busy``, killed by every run of the partition's
testbench). At the top they are 8 (the test enable of bank 0's read gate in
partition 3 inverted, equal by reasoning, not proved), 97 (the BIST
controller's idle address, proved equal) and 98 (the reset synchronizer's
second stage never reset, killed by the partition's testbench). Sign-off set
mutant 105 of the top's control draw aside by its own rule and drew another.

A first release run, of commit ``c1ca70d`` on the same layout, passed 16 of
its 18 steps. The top's record check failed on its cell area and excepted
endpoints, which ``runs/signoff.csv`` still held from commit ``d978428``'s
layout, and the SRAM clock lead's bad input changed nothing, because it
named bank 0's branch buffer by its old size. Commit ``99ad570`` mended the
bad input, and commit ``e1dd33a`` renewed the grade's rows of the file. A
second release run, of commit ``e1dd33a``, had passed the partition's whole
sign-off and its extra-rule DRC when its machine was shut down, and did not
end. The release run above was then made on commit ``75bf5c3``, which adds
only a run record to ``e1dd33a``.

The run records of the grade are these:

* `runs/grade_125mhz_carry_loop.rst <../runs/grade_125mhz_carry_loop.rst>`__
* `runs/grade_125mhz_sram_lead.rst <../runs/grade_125mhz_sram_lead.rst>`__
* `runs/grade_125mhz_top.rst <../runs/grade_125mhz_top.rst>`__
* `runs/grade_125mhz_grid.rst <../runs/grade_125mhz_grid.rst>`__
* `runs/grade_125mhz_release.rst <../runs/grade_125mhz_release.rst>`__,
  which holds the release run's check lines


Release 1.1
-----------

Release 1.1 is commit ``4ab6a15``, tagged ``v1.1``. It is release 1.0's
layout of both levels, timed with the kit's standard-cell Liberty, revision
0.1.4, in place of the flow platform's copy, revision 0.1.3, and repaired for
it by an ECO on each level's final database (``eco/``, run record
`runs/library_update_eco.rst <../runs/library_update_eco.rst>`__). The ECO
changes sizes and buffers only, keeps ports, logic, pins, pin order, outline
and clock trees, and moves 54 logic cells of the partition along their rows.
Every other cell stays where release 1.0 put it. It was made by a run of

.. code-block:: text

   make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4

from a clean checkout, on 2026-12-21 from 07:22 UTC, in 124 minutes. It
rebuilt release 1.0 to GDS, applied both ECOs and wrote the updated views,
ran both whole sign-offs of release 1.1's configurations with the release
bars, every project check with its bad inputs on the updated design, and
``make handoff``, passing all 16 of its steps, and ended with ``signoff: 16
passed, 0 failed``. ``make ci`` passes on the same commit. ``make signoff``
keeps rebuilding and signing off release 1.1, and in a clean checkout of
``75bf5c3`` its build (``make signoff-build``) gave the same final DEF sha256
``098e9133`` and ``c9c8f12e``.

.. list-table:: Release 1.1, run ``release-1.1`` of commit ``4ab6a15``
   :header-rows: 1

   * - Step
     - Result
   * - release 1.0 rebuilt from the clean checkout
     - final DEF sha256 ``9e99762b`` (``lane_partition``) and ``fb710e6f``
       (``meltwater``), those of release 1.0
   * - both ECOs and the updated views
     - final DEF sha256 ``098e9133`` and ``c9c8f12e``, the same as the whole
       runs in ``runs/signoff.csv``; every timing view from revision 0.1.4,
       one corner a session
   * - whole sign-off of ``lane_partition_library_update``, ``--release``
     - ``SIGNOFF PASS``, 31 checks, record check included; setup +0.352 ns,
       hold +0.110 ns; frozen: 157 cells added, 83 resized, 54 moved, 1,670
       nets rerouted
   * - the partition's DRC without the release bars
     - 862 rules including the extra ones, no marker
   * - whole sign-off of ``meltwater_library_update``, ``--release``
     - ``SIGNOFF PASS``, 32 checks; setup +0.282 ns, hold +0.109 ns; frozen:
       347 cells added, 1 resized, none moved, 1,456 nets rerouted
   * - SRAM clock lead, flat timing, current density, power window, each
       with its bad inputs
     - pass
   * - scan shift and four-state reset of both final netlists, with their
       bad netlists
     - pass: 4 and 18 chains give the pattern back, 9 and 11 control outputs
       known after reset, every bad netlist fails
   * - ``make handoff``, the hand-off SDC check and the map check with their
       bad inputs
     - pass; the hand-off SDC check 69 of 69; each manifest lists 20 files,
       commit ``4ab6a15``, work tree clean, Liberty revision 0.1.4, the ECO
       and release 1.0's final DEF

The run's verdict lines:

.. code-block:: text

   SIGNOFF PASS lane_partition_library_update: 31 passed; not applicable: rebuilt, levels, faults
   partition drc with the extra rules: pass, ran 862 KLayout rules; markers in build/signoff/lane_partition_library_update.drc/drc
   SIGNOFF PASS meltwater_library_update: 32 passed; not applicable: rebuilt, faults
   handoff-sdc-check: 69 passed, 0 failed
   signoff: 16 passed, 0 failed

Both manifests name the cell Liberty revision 0.1.4, the ECO and release
1.0's final layout it started from. Nothing stands in ``signoff/pending``.
The figures of release 1.1 are those of the README, section Targets and
results of release 1.1.


Release 1.0
-----------

Release 1.0 is commit ``8caf2fd``, tagged ``v1.0``, signed off with the flow
platform's cell Liberty, revision 0.1.3, by a clean ``make signoff`` with the
release bars on 2026-12-20 (16 of 16 steps, 108 minutes), a run of

.. code-block:: text

   make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4

from 23:50 UTC. The verdicts were
``SIGNOFF PASS lane_partition`` (30 checks) and ``SIGNOFF PASS meltwater``
(31 checks), with setup +0.217 and +0.297 ns, hold +0.111 and +0.105 ns, and
final DEF sha256 ``9e99762b`` and ``fb710e6f``. Its configurations,
``signoff/lane_partition.toml`` and ``signoff/meltwater.toml``, stay in the
repository, and continuous integration runs their lock, design and testbench
checks. ``make signoff`` still rebuilds release 1.0's databases, which both
ECOs start from.
