BIST results at the west end of the south edge
==============================================

Cause
-----

With the flow repairing to the plain reading, the global-route probe of the
placed partition still had one hot spot::

   GRT-9012 6% of the die asks for more than detailed routing can fill, up to 134% near (878.4, 432.0) um

The congestion report names the nets there: 132 of the entries at the east
end of the channel between banks 0 and 1 are ``status_bist_address``. The BIST
controller's fail registers follow the bank read data they compare, so they
sat in that channel (``u_readout_engine.u_mbist.fail_address[10]`` at
(580.8, 487.6) um), while their pins were at the east end of the south edge
(``status_bist_address[13]`` at x = 793 um). Nothing crosses bank 0 upright, so
each of those wires ran west along the channel, down the bus column and east
again under the bank.

Fix
---

The 40 BIST result pins moved to the west end of the south edge, next to the
bus column. The readout pins stay in the east half.

==========================  ==================  ==================
Figure (RTL 15,525 cells)   BIST pins east      BIST pins west
==========================  ==================  ==================
WNS at placement, ns        0.18                0.32
WNS at global route, ns     -0.11               0.10
global route                6% over, peak 134%  adjusted capacity only
cell area placed, um2       281,989             281,579
==========================  ==================  ==================

.. image:: bist_status_pins.png
   :width: 300

Unchecked
---------

The adjusted capacity is still exceeded on 3,884 gcell edges (by 6,996
tracks, all within the free tracks). Detailed routing has not been run on
this floorplan.
