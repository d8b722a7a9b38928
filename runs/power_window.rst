Peak power window
=================

Sign-off computes power, and the IR drop from it, over the window that the
configuration names. Peak load is the heavier of full-rate accumulation in
every partition and March B on all sixteen banks, each over a steady window
of its run: ``test=workload`` marks the middle of its sustained frames and
``test=bist`` the middle 80% of its March B, both as ``FIGURE peak_from_ns``
and ``FIGURE peak_to_ns``. ``make power-window`` runs sign-off's own power
check on both windows at both levels, the top with each partition's power of
the same window, and fails unless the configurations name the heavier.

=========  ================  ========  ===========  ==========
Window     Level             Power mW  of it SRAMs  Window ns
=========  ================  ========  ===========  ==========
workload   lane_partition    50.50     36.59        11,217
workload   meltwater         207.98    201.98 (1)   11,217
bist       lane_partition    19.27     11.25        59,498
bist       meltwater         82.94     77.08 (1)    59,498
=========  ================  ========  ===========  ==========

(1) at the top, the macros are the four partitions.

Full-rate accumulation is the heavier by a factor of 2.5 at both levels,
because every bank reads and writes on each cycle there, while March B makes
one access a cycle on each bank. Both sign-off configurations therefore name
``test=workload`` over its peak window. The whole workload run averages
9.0 mW a partition, 0.18 of its peak window, so a whole-run average would
have understated the drop about fivefold.

At 1.25 times peak the block draws 260 mW, 217 mA a rail at 1.2 V, against
the plan's estimate of 250 mW at 1.0 times peak.

Unchecked
---------

The power comes from a simulation without cell delays, so glitch power is
left out, and at the typical corner, the sign-off's default.
