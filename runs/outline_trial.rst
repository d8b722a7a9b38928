Partition outline at 52%
========================

The first synthesis sized the partition's core at 348 rows, and the RTL that
is now frozen measures 260,836 um2 of cells at the floorplan, 50.5% of the
placeable area. The 52% that the specification starts from asks for 344 rows
(51.9%). A copy of the flow with 344 rows was taken to its final layout
(run ``outline-344-rows``) beside the flow as it stands; the region below
bank 0 is 15 um shorter there.

======================================  ==============  ==============
Figure                                  348 rows        344 rows
======================================  ==============  ==============
utilization at the floorplan            50.5%           51.9%
setup slack, extracted, slow corner     +0.32 ns        +0.08 ns
hold slack, extracted, fast corner      +0.10 ns        +0.07 ns
markers per detailed-route pass         11,819, then 0  14,349, 14,929,
                                                        8,617, 4,665,
                                                        1,559, then 0
DRC markers after routing               0               0
======================================  ==============  ==============

Both routed clean, but 344 rows kept a quarter of the setup margin, and the
worst paths (the parser's table gate enable and the boundary carry) sit in
the region that shrinks. The outline keeps 348 rows, which the floorplan
check holds inside its 50 to 54% window.

Unchecked
---------

The 344-row copy was not given a whole sign-off run.
