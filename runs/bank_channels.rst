Bank channel density
====================

The two facing pairs of banks leave a channel of 82.6 um between the pin
edges of banks 0 and 1 and of banks 2 and 3. With the 10 um halos that is
62.6 um of rows for each channel, which holds both banks' read registers, the
forwarding select, the two saturating increments, the BIST selects and, later,
the hold cells in front of the SRAM inputs.

The placed partition of the run ``clock-gates-at-registers`` (RTL of 15,525
cells, read registers fixed at the SRAM pins, before the clock tree) was
measured with ``scripts/utilization.py --channels``::

   channel_0_1_height_um 82.63
   channel_0_1_utilization_pct 61.41
   channel_2_3_height_um 82.63
   channel_2_3_utilization_pct 56.78
   utilization_pct 54.52

=====================  ==========================  ===================
Channel                Specification (estimate)    Placed
=====================  ==========================  ===================
banks 0 and 1          52 to 57%                   61.4%
banks 2 and 3          52 to 57%                   56.8%
=====================  ==========================  ===================

The channel between banks 0 and 1 is fuller because the readout engine's beat
registers and some front-end buffers spill into its west end, next to the bus
column. Global routing of the same floorplan (run ``bist-pins-west``) exceeds
the adjusted capacity on 3,884 gcell edges, all within the free tracks, and
the earlier runs put the crowding at the mouths of both channels and along
bank 0's pin edge. Detailed routing has not been run on it. The hold
cells of the SRAM inputs are not in yet; they come with the clock tree, and
the channel between banks 0 and 1 is the one to watch then.
