Read registers at the bank pins
===============================

Cause
-----

With the front-end region in place, the worst plain slack was the banks' read
path, from the macro's clock to its read register::

   u_bank1.read_data[30] <- u_bank1.u_ram.u_macro (A_CLK)   slack 0.624   distance 676 um

The macro gives its data 6.6 to 6.7 ns after the clock at the slow corner,
which leaves under 2 ns for wire and setup. The placer had pulled the
registers of the high data bits 600 um west, toward the readout engine in the
bus column that reads them.

Fix
---

After the scan swap, each register whose D pin is on an ``A_DOUT`` net is
placed in the first row past the halo, under its pin, and fixed for the
placers (``bank_registers.tcl``), 128 in all. The increment logic then
gathers around them bit by bit, as the plan's channel layout wants.

=============================================  =========  =========
Figure (RTL of 15,525 cells)                   Free       At pins
=============================================  =========  =========
read path slack, plain, ns                     0.62       1.03
WNS at placement, plain, ns                    0.62       0.43
WNS at placement, aimed, ns                    -0.91      -1.97
global route                                   adjusted   5% over, peak 135%
=============================================  =========  =========

.. image:: bank_read_registers_channel.png
   :width: 400

The picture shows the east part of the channel between banks 0 and 1, with
the fixed read registers in the rows next to each pin edge and the bank's
other logic between them.

The read path gained 0.4 ns. The worst path is now the BIST select, from
``u_readout_engine.mode[1]`` to the port B data pins of all four banks
(plain 0.43 ns, and -1.97 ns in the aimed reading, behind 35 buffers and
5.7 mm of wire). That one register drives the 2:1 select in front of every
bank's functional pins, so the RTL owners were asked for a registered copy of
the select in each bank.

Unchecked
---------

The global-route probe (no repair after placement) also showed the reset
tree failing recovery behind two ``sg13g2_buf_1`` repeaters on long wires
(-1.87 ns). The clock tree and repair steps that follow placement are meant
to mend such trees and have not been run in the flow yet.
