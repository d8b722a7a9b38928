Meltwater-SFE interface
=======================

``meltwater`` takes Golomb-Rice coded frames on four lanes, sums them per
pixel, and returns the summed 128 x 128 image on one readout port. Software
controls it through AHB-Lite registers, and a TAP gives BIST access. Every
core-domain port is sampled and driven on the rising edge of ``core_clk``,
every AHB-Lite port and ``irq`` on the rising edge of ``fabric_clk``, and
``tms`` and ``tdi`` on the rising edge of ``tck``. Outputs come from
registers, with no combinational path from an input.

The constants named here are those of the package ``meltwater_pkg``:
``CREDIT_LIMIT`` = 6 and ``DECODE_WIDTH`` = 4.


Ports of ``meltwater``
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
     - During its domain's reset
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 8.51 ns
     - runs
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
     -
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 32
     - ``core_clk``
     - lane word
     - ignored
   * - ``lane0_valid`` to ``lane3_valid``
     - in
     - 1
     - ``core_clk``
     - lane word present
     - ignored
   * - ``lane0_ready`` to ``lane3_ready``
     - out
     - 1
     - ``core_clk``
     - lane word accepted at this edge if valid
     - low
   * - ``readout_data``
     - out
     - 64
     - ``core_clk``
     - readout beat
     - don't care
   * - ``readout_valid``
     - out
     - 1
     - ``core_clk``
     - beat present
     - low
   * - ``readout_last``
     - out
     - 1
     - ``core_clk``
     - with beat 4,095
     - low
   * - ``readout_ready``
     - in
     - 1
     - ``core_clk``
     - beat taken at this edge if valid
     - ignored
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 15.15 ns
     - runs
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
     -
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - slave selected
     - see Resets
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - byte address of the register
     - see Resets
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - IDLE, BUSY, NONSEQ, SEQ
     - see Resets
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - write
     - see Resets
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - transfer size, 3'b010 only
     - see Resets
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - write data, in the data phase
     - ignored
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - HREADY of the bus
     - see Resets
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - HREADYOUT of this slave
     - low
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - 0 OKAY, 1 ERROR
     - low
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - read data
     - 0
   * - ``irq``
     - out
     - 1
     - ``fabric_clk``
     - interrupt, active high level
     - low
   * - ``tck``
     - in
     - 1
     -
     - TAP clock (40 ns), scan clock in ``shift``
     - runs
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck`` rising
     - TAP mode select, data in
     - ignored
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
     -
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - TAP data out, 0 outside Shift-IR and Shift-DR
     - low
   * - ``tdo_en``
     - out
     - 1
     - ``tck`` falling
     - ``tdo`` enable, 1 only in Shift-IR and Shift-DR
     - low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
     -
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - shift enable, 0 in ``func``
     -
   * - ``scan_in``
     - in
     - 18
     - ``tck``
     - chain inputs
     -
   * - ``scan_out``
     - out
     - 18
     - ``tck``
     - chain outputs, tied low in the RTL
     -

In the rest of this document N stands for a lane number, 0 to 3.


Lanes
-----

Lane N carries the frames of image rows 32N to 32N + 31, which partition N
sums. A word transfers on every ``core_clk`` edge at which ``laneN_valid`` and
``laneN_ready`` are both high. ``laneN_valid`` may fall at any edge, and
``laneN_data`` is ignored while it is low.

``laneN_ready`` follows a credit count. The top accepts at most
``CREDIT_LIMIT`` words that the partition's parser has not yet finished, and
the parser finishes a word only during a run. Outside a run each lane
therefore accepts exactly ``CREDIT_LIMIT`` words, then holds ``laneN_ready``
low until a run starts. During a run a lane sustains one word a cycle as long
as at most ``DECODE_WIDTH`` codewords start in each word, at most four of them
hits, and every four consecutive hits fall in four banks. The bank of a hit is
its local address modulo 4 (see Frame format). At the start of a burst on an
idle lane, ``laneN_ready`` can be low for up to two cycles in all, while the
parser sizes again a word whose last codeword runs into a word that arrived
after the word's lengths were computed.

A hit is written to its count within 18 ``core_clk`` cycles of the edge that
accepts its word when the lane is otherwise idle, for any word, and in the
sustained workload (eight codewords a word on every lane, every lane kept
full). Traffic that makes a word wait for earlier words in the parser or for
a full bank queue can take longer.


Frame format
------------

A frame is a sequence of codewords. Bits are taken from bit 0 of a word
upward and continue at bit 0 of the next word accepted on the same lane, so a
codeword can span two words.

.. list-table:: Codewords
   :header-rows: 1

   * - Codeword
     - Bits in stream order
     - Length
     - Gap g
   * - ordinary
     - q ones (q = 0 to 15), a 0, then the k bits of r, most significant
       first
     - q + 1 + k
     - q x 2^k + r
   * - escape
     - 16 ones, a 0, then the 12 bits of g, most significant first
     - 29
     - 0 to 4,095
   * - end code
     - 16 ones, a 1
     - 17
     - none, ends the frame

Sixteen ones always start an escape or an end code, so a gap with q of 16 or
more must be sent as an escape, and any gap may be. k (0 to 7) is CONFIG
rice_k, sampled when a run starts, and holds for every frame of the run.

The gap is the number of pixels without a hit before the next hit. The first
hit of a frame is at local address a = g, and each later hit at the previous
address plus g + 1, so addresses within a frame only grow. The local address
a of partition N is the pixel number less 4096N, where a pixel is numbered
128 x row + column. A hit at a >= 4096 is dropped and sets the partition's
overrun flag (STATUS bit 8 + N), and every later hit of the same frame is
dropped too. Decoding continues to the end code, and the next frame is
decoded normally.

The bits after an end code, up to the end of its word, are padding and are
ignored. The next frame starts at bit 0 of the next word. A frame may hold no
hits (an end code alone).

Examples with k = 2:

* Gap 6 is q = 1, r = 2 and is sent as the bits 1, 0, 1, 0, which occupy
  bits 0 to 3 of a word as the value 4'h5.
* A frame with hits at local pixels 4, 9 and 14 has three gaps of 4, each sent
  as 1, 0, 0, 0, followed by the end code. In one word that is 32'h1FFF_F111:
  the codewords in bits 0 to 11, the end code in bits 12 to 28, and padding
  (here 0) in bits 29 to 31.


Runs
----

A run sums CONFIG frames frames from every lane. Each partition counts its
own end codes and stops after the last one of the run, whatever arrives
after it. Words that follow the word holding the run's last end code, and
words that arrive while no run is active, are held (up to ``CREDIT_LIMIT`` a
lane) and decoded in the next run with that run's k. No hit of one run is
ever added to another run's sum.

After a run each count equals its value before the run plus the hits of the
run at that pixel, saturated at 65,535. A run with a frame count of 0 ends at
once and takes no word. A run whose frames never all arrive does not end, and
only a core reset stops it.


Readout
-------

A readout sends the 4,096 beats of the image in order and clears every count
to 0 behind it.

.. list-table:: Readout beat j (0 to 4,095)
   :header-rows: 1

   * - Bits of ``readout_data``
     - Count of pixel
   * - 15:0
     - 4j
   * - 31:16
     - 4j + 1
   * - 47:32
     - 4j + 2
   * - 63:48
     - 4j + 3

Beats 1024N to 1024N + 1023 come from partition N. ``readout_last`` is high
with beat 4,095 only. A beat transfers at every ``core_clk`` edge at which
``readout_valid`` and ``readout_ready`` are both high. Once ``readout_valid``
is high, it, ``readout_data`` and ``readout_last`` hold until the beat
transfers. ``readout_valid`` may be low between beats, and is low outside a
readout. Each SRAM word is cleared once its partition has passed on both
beats that carry it (beats 2m and 2m + 1 of the partition), so a readout with
no run after it reads zeros.


Registers
---------

The registers are 32-bit words at byte offsets of ``ahb_haddr``. IRQ_STATUS
and IRQ_ENABLE are in the fabric domain. Every other register is in the core
domain and is reached through a request and acknowledge handshake.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset value
   * - 0x000
     - ID
     - RO
     - core
     - 0x4D57_0100
   * - 0x004
     - CONTROL
     - WO, reads 0
     - core
     - 0
   * - 0x008
     - CONFIG
     - RW
     - core
     - 0
   * - 0x00C
     - STATUS
     - RO
     - core
     - 0
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - fabric
     - 0
   * - 0x014
     - IRQ_ENABLE
     - RW
     - fabric
     - 0
   * - 0x018
     - BIST_RESULT
     - RO
     - core
     - 0
   * - 0x040 + 4 x (4q + b)
     - BIST_ADDRESS(q, b), 0x040 to 0x07C
     - RO
     - core
     - 0

Fields not listed read 0 and are ignored on write.

.. list-table:: Fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - CONTROL
     - 0
     - RUN
     - write 1 to start a run
   * - CONTROL
     - 1
     - READOUT
     - write 1 to start a readout
   * - CONTROL
     - 2
     - CLEAR
     - write 1 to start a clear pass
   * - CONTROL
     - 3
     - BIST
     - write 1 to start BIST
   * - CONFIG
     - 2:0
     - rice_k
     - k of the next run
   * - CONFIG
     - 31:16
     - frames
     - frames of the next run
   * - STATUS
     - 0
     - busy
     - an operation is in progress
   * - STATUS
     - 3:1
     - operation
     - the operation in progress: 1 run, 2 readout, 3 clear, 4 BIST, 0 none
   * - STATUS
     - 4
     - refused
     - reads IRQ_STATUS bit 5
   * - STATUS
     - 11:8
     - overrun
     - bit 8 + N: partition N dropped a hit in the current or last run
   * - STATUS
     - 31:16
     - frames
     - frames of the current or last run whose end code every partition has
       parsed, 0 from the start of a run
   * - IRQ_STATUS, IRQ_ENABLE
     - 0
     - run done
     - a run ended
   * - IRQ_STATUS, IRQ_ENABLE
     - 1
     - readout done
     - a readout ended
   * - IRQ_STATUS, IRQ_ENABLE
     - 2
     - clear done
     - a clear pass ended
   * - IRQ_STATUS, IRQ_ENABLE
     - 3
     - BIST done
     - a BIST ended
   * - IRQ_STATUS, IRQ_ENABLE
     - 4
     - overrun
     - an overrun flag of a partition rose
   * - IRQ_STATUS, IRQ_ENABLE
     - 5
     - refused
     - a start was refused
   * - BIST_RESULT
     - 15:0
     - fail
     - bank b of partition q failed the last BIST (bit 4q + b)
   * - BIST_RESULT
     - 16
     - done
     - a BIST has ended since the core reset
   * - BIST_ADDRESS(q, b)
     - 8:0
     - word
     - first failing word of bank b of partition q, 0 if the bank passed

``irq`` is the registered OR of the six bits of IRQ_STATUS AND IRQ_ENABLE,
and follows them one ``fabric_clk`` cycle later. A cause reaches IRQ_STATUS at
most 12 ``fabric_clk`` cycles plus 8 ``core_clk`` cycles after its event in
the core, and several causes can arrive together. When an operation's done
bit is set, STATUS already shows the operation ended. The BIST_RESULT fail
bits and the BIST_ADDRESS words are cleared when a BIST starts and are final
when it ends.


AHB-Lite transfers
------------------

A transfer starts with an address phase: ``ahb_hsel`` high, ``ahb_htrans``
NONSEQ or SEQ, and ``ahb_hready`` high at a ``fabric_clk`` edge. IDLE and BUSY
get OKAY with no wait state. Every transfer has at least one wait state. A
transfer to IRQ_STATUS or IRQ_ENABLE has exactly one. A transfer to a core
register waits for the handshake, at most 24 wait states, and the count is
not fixed. ``ahb_hrdata`` is valid in the cycle in which ``ahb_hreadyout`` is
high and ``ahb_hresp`` is low. ``ahb_hwdata`` is taken in the first cycle of
the data phase.

An ERROR response takes two cycles, as AHB-Lite defines it: ``ahb_hreadyout``
low with ``ahb_hresp`` high, then both high. A transfer that gets ERROR has no
effect, except where Resets says otherwise. A transfer held through a fabric
reset that overlaps a core reset can also end with OKAY and no effect, as
Resets states. ERROR is given for:

* ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` other than 0,
* an offset not in the register map,
* a write to a read-only register,
* an access to a core register while the core is in reset, or while the
  fabric domain does not yet see it out of reset,
* a transfer held through a fabric reset (see Resets).


TAP
---

The TAP follows the IEEE 1149.1 state machine and instruction rules. The
instruction register is 4 bits, Capture-IR loads 4'b0001, and Test-Logic-Reset
selects IDCODE. Data registers shift from ``tdi`` toward bit 0, and ``tdo``
gives bit 0 of the selected register, changing on the falling edge of
``tck``. ``tdo_en`` changes on the same falling edge: it is 1 from the
falling edge in Shift-IR or Shift-DR until the falling edge in the next
state, and 0 in every other state, so that the chip can join ``tdo`` to a
shared line. ``tdo`` is 0 whenever ``tdo_en`` is 0.

.. list-table:: Instructions
   :header-rows: 1

   * - IR
     - Register
     - Length
     - Capture-DR loads
     - Update-DR
   * - 4'b0000
     - EXTEST (boundary scan)
     - 290
     - every cell's parallel input (see Boundary scan)
     - output cells' update stages; pins driven from them
   * - 4'b0001
     - IDCODE
     - 32
     - 32'h0000_1001
     - none
   * - 4'b0010
     - SAMPLE/PRELOAD (boundary scan)
     - 290
     - every cell's parallel input
     - output cells' update stages; pins stay functional
   * - 4'b1000
     - BIST_START
     - 1
     - 0
     - bit 0 = 1 requests a BIST start, as CONTROL BIST does
   * - 4'b1001
     - BIST_STATUS
     - 18
     - bit 17 done, bit 16 busy, bits 15:0 fail
     - none
   * - 4'b1111 and every other code
     - BYPASS
     - 1
     - 0
     - none

IDCODE has version 0, part number 1 and manufacturer 0, which the chip
integrator replaces. BIST_STATUS done is BIST_RESULT done, busy is STATUS
busy (any operation), and fail is BIST_RESULT fail. They pass through two
``tck`` synchronizer flops, so a capture shows them as they were up to three
``tck`` cycles earlier. The fail bits are final only in a capture with
done = 1 and busy = 0 that follows the BIST's end.

A BIST start from the TAP is a request and acknowledge across to the core.
Further Update-DRs with bit 0 = 1 before it is acknowledged (about four
``tck`` cycles) are merged into it.


Boundary scan
~~~~~~~~~~~~~

The boundary-scan register has one cell for each functional pin: the lanes,
the readout port, AHB-Lite and ``irq``. Clocks, resets, the TAP's own pins and
the scan pins have none. Cell 0 is next to ``tdo`` and is shifted out first,
and ``tdi`` enters at cell 289. The register follows the pins: north to south
along the west edge, then west to east along the south edge.

.. list-table:: Boundary-scan register
   :header-rows: 1

   * - Cells
     - Pins, in cell order
     - Kind
   * - 0
     - ``irq``
     - output
   * - 1 to 32
     - ``ahb_hrdata[31]`` down to ``ahb_hrdata[0]``
     - output
   * - 33
     - ``ahb_hresp``
     - output
   * - 34
     - ``ahb_hreadyout``
     - output
   * - 35
     - ``ahb_hready``
     - input
   * - 36 to 67
     - ``ahb_hwdata[31]`` down to ``ahb_hwdata[0]``
     - input
   * - 68 to 70
     - ``ahb_hsize[2]`` down to ``ahb_hsize[0]``
     - input
   * - 71
     - ``ahb_hwrite``
     - input
   * - 72, 73
     - ``ahb_htrans[1]``, ``ahb_htrans[0]``
     - input
   * - 74 to 85
     - ``ahb_haddr[11]`` down to ``ahb_haddr[0]``
     - input
   * - 86
     - ``ahb_hsel``
     - input
   * - 87 + 34q (q = 0, 1 for lanes 0 and 1)
     - ``laneq_valid``
     - input
   * - 88 + 34q
     - ``laneq_ready``
     - output
   * - 89 + 34q to 120 + 34q
     - ``laneq_data[0]`` to ``laneq_data[31]``
     - input
   * - 155
     - ``readout_valid``
     - output
   * - 156
     - ``readout_last``
     - output
   * - 157
     - ``readout_ready``
     - input
   * - 158 to 221
     - ``readout_data[0]`` to ``readout_data[63]``
     - output
   * - 222 + 34(q - 2) (q = 2, 3 for lanes 2 and 3)
     - ``laneq_valid``
     - input
   * - 223 + 34(q - 2)
     - ``laneq_ready``
     - output
   * - 224 + 34(q - 2) to 255 + 34(q - 2)
     - ``laneq_data[0]`` to ``laneq_data[31]``
     - input

An input cell is observe-only: in Capture-DR it loads the pin, and the core
always sees the pin. An output cell sits between the output register and the
pin. In Capture-DR it loads the value that the core drives toward the pin, and
it has an update stage that loads the cell's shift stage on the falling edge
of ``tck`` in Update-DR under EXTEST or SAMPLE/PRELOAD. While EXTEST is the
current instruction the pin is driven from the update stage; under every
other instruction the pin is the core's, so SAMPLE/PRELOAD, BYPASS, IDCODE and
the BIST instructions never disturb traffic. ``trst_n`` and Test-Logic-Reset
clear the update stages, and Test-Logic-Reset selects IDCODE, which gives the
pins back to the core. The boundary-scan cells are test logic of the TAP and
are not on the scan chains.

EXTEST drives the block's outputs only. The core keeps running from its own
clocks, so a test of the interconnect to the hub is made with the core in
reset or idle.


Operations
----------

An operation starts when a CONTROL write with one start bit set, or a BIST
start from the TAP, reaches the core while no operation is in progress. STATUS
busy and operation are set at once, and both fall when the operation ends,
which also sets the operation's done bit in IRQ_STATUS.

.. list-table:: Operation ends
   :header-rows: 1

   * - Operation
     - Ends when
     - Duration
   * - run
     - every partition has parsed the run's last end code and written every
       hit of the run
     - set by the lanes, and at most 22 cycles after the last partition has
       parsed the run's last end code
   * - readout
     - every count has been cleared and beat 4,095 has transferred
     - with ``readout_ready`` high, beat 0 at the fourth or fifth
       ``core_clk`` edge after the fabric edge that ends the CONTROL write's
       data phase, and the other beats on the 4,095 edges that follow, so
       4,101 cycles at most
   * - clear
     - every count is 0
     - STATUS busy for 520 cycles
   * - BIST
     - March B has run on all 16 banks
     - STATUS busy for 8,713 cycles

A BIST leaves the counts undefined, and so does a core reset during a run, a
readout or a clear, and power-up. A clear pass or a readout must follow
before the next run.


Collisions
----------

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - two hits of one group to one SRAM word (local addresses a and a + 4,
       the two halves of one word)
     - both counted, each +1
   * - hits to the two halves of one word in consecutive cycles
     - both counted
   * - hits to one pixel in consecutive groups (the last hit of a frame and
       the first of the next)
     - both counted
   * - read and write of one SRAM word on one edge
     - not visible, because the write is forwarded and every count is exact
   * - a hit to a count of 65,535
     - the count stays 65,535
   * - readout against accumulate
     - never meet, because a readout is refused while a run is in progress, and lane
       words that arrive during a readout are held for the next run
   * - clear against accumulate or readout
     - never meet, for the same reason
   * - BIST against a run, readout or clear
     - never meet, because a BIST start is refused while any operation is in
       progress, and any start is refused while a BIST is in progress. During
       a BIST lane words are held, ``readout_valid`` is low, and registers
       and the TAP work
   * - BIST against a core reset
     - the BIST stops, BIST_RESULT and BIST_ADDRESS read 0, the counts are
       undefined
   * - a start (CONTROL or TAP) while an operation is in progress
     - refused, so nothing starts, the operation in progress continues, and
       IRQ_STATUS refused is set
   * - a CONTROL write with more than one start bit set
     - refused, and nothing starts
   * - a CONTROL write of 0
     - no effect
   * - a CONTROL BIST write and a TAP BIST start in the same core cycle
     - one BIST starts, nothing is refused
   * - a CONTROL RUN, READOUT or CLEAR write and a TAP BIST start in the same
       core cycle
     - both refused, and nothing starts
   * - a TAP BIST start while the core is in reset
     - ignored, so nothing starts and nothing is refused
   * - a CONFIG write during a run
     - takes effect at the next run
   * - an IRQ_STATUS write of 1 to a bit in the cycle in which its cause
       arrives
     - the bit stays set
   * - an AHB access during a core reset
     - core registers get ERROR, IRQ_STATUS and IRQ_ENABLE work
   * - an AHB access during a fabric reset
     - see Resets
   * - lane words with no run active
     - ``CREDIT_LIMIT`` words a lane are accepted and held, then
       ``laneN_ready`` stays low. The words are decoded in the next run
       with its k
   * - lane words after the run's last end code
     - held as above, and decoded in the next run with its k
   * - ``laneN_valid`` while ``laneN_ready`` is low
     - no transfer, and the hub keeps the word
   * - ``readout_ready`` low
     - the beat is held, and no beat is lost or repeated
   * - a read of BIST_RESULT or BIST_ADDRESS during a BIST
     - fail bits and words are 0 or in progress, and done keeps its value
   * - a read of STATUS during a run
     - the frames summed so far


Resets
------

Each domain has its own reset: ``core_rst_n``, ``fabric_rst_n`` and
``trst_n``. Each is asserted asynchronously. All three must be asserted at
power-up. The core and fabric resets are released inside the block two edges
of their clock after the port rises, and the TAP is released at once.
``core_clk`` and ``fabric_clk`` must run for at least three cycles while their
domain's reset is asserted, and ``core_rst_n`` must also stay low for at least
one ``fabric_clk`` cycle. A reset of one domain alone never causes a transfer
in another domain.

.. list-table:: Core reset alone (``core_rst_n`` low)
   :header-rows: 1

   * - Item
     - Outcome
   * - lanes
     - ``laneN_ready`` is low. Words accepted before the reset and not yet
       decoded are lost, and the hub must start again at a frame of a new
       run
   * - readout port
     - ``readout_valid`` and ``readout_last`` are low, and a readout in
       progress ends without ``readout_last``
   * - operations and core registers
     - stopped, with no done cause. CONFIG, BIST_RESULT and BIST_ADDRESS
       read 0 afterwards, and so does STATUS except bit 4 (refused). The
       counts are kept, except that a reset during a run, a readout, a clear
       or a BIST leaves them undefined
   * - AHB-Lite
     - an access to a core register gets ERROR while the core is in reset
       and for seven ``core_clk`` cycles after it is released. So does an
       access to a core register in progress when the reset is asserted,
       unless the core had performed it and its answer reached the fabric
       side first, in which case it ends OKAY. A write answered ERROR has
       not been performed since the reset. IRQ_STATUS, IRQ_ENABLE and
       ``irq`` are unaffected
   * - interrupt causes
     - the reset sets none, and a cause raised in the last few cycles
       before it may be lost
   * - TAP
     - works. BIST_STATUS captures 0 once the reset has passed its
       synchronizers, and a BIST start is ignored
   * - first cycle after
     - a lane word offered at any of the first three ``core_clk`` edges
       after ``core_rst_n`` rises is not accepted, since ``laneN_ready`` is
       low at those edges. An AHB address phase at the first
       ``fabric_clk`` edge after ``core_rst_n`` rises, to a core register,
       gets ERROR, and one from the eighth edge on is served normally

.. list-table:: Fabric reset alone (``fabric_rst_n`` low)
   :header-rows: 1

   * - Item
     - Outcome
   * - AHB-Lite
     - ``ahb_hreadyout`` low, ``ahb_hresp`` low and ``ahb_hrdata`` 0, so
       the slave gives wait states and takes no transfer
   * - held transfer
     - a transfer whose address phase is sampled while the slave is in
       reset, or whose data phase is in progress when the reset is
       asserted, is held until the reset ends and then gets the two-cycle
       ERROR. A write to a core register among them has taken effect once
       if the core had taken its request, and otherwise none
   * - end of the reset
     - the slave gives the two-cycle ERROR only to a held transfer, a
       NONSEQ or SEQ transfer to this slave whose data phase is still waiting.
       The data phase of an IDLE or BUSY, or of a transfer to another slave,
       gets OKAY once the wait states of the reset end. If ``ahb_hready`` is
       high at an edge while ``ahb_hreadyout`` is low, an address phase at
       that edge is served normally
   * - ``irq``, IRQ_STATUS, IRQ_ENABLE
     - low, 0 and 0. Causes that the core raises during the reset, or
       shortly before it, may be set when it ends
   * - core
     - unaffected, so operations, lanes, readout and core registers go on
   * - TAP
     - unaffected
   * - first cycle after
     - an address phase at the first or second ``fabric_clk`` edge after
       ``fabric_rst_n`` rises is held and gets ERROR, one at the third edge
       may get either, and one from the fourth edge on is served normally

A fabric reset that overlaps a core reset, as at power-up, gives each domain
the outcome of its table, with one difference at the AHB-Lite port. Take the
``fabric_clk`` edges from power-up, or from the second edge before
``fabric_rst_n`` falls, to the last edge before it rises. If ``core_rst_n`` is
low at one of them, a transfer whose address phase was sampled at an earlier
edge, and no later than the second-last edge before ``fabric_rst_n`` rises, is
forgotten: the slave does not hold it, and its data phase gets OKAY when the
reset ends, with no effect, as an IDLE's does (a read returns 0). Every other
transfer held through the reset gets the two-cycle ERROR. The fabric side
takes ``core_rst_n`` through two synchronizer flops, so an edge next to a
change of ``core_rst_n`` may count either way. The data phase of an IDLE or
BUSY therefore gets OKAY at the end of the power-up reset, whatever
``ahb_hready`` does during it, and a fabric reset is alone when ``core_rst_n``
is high at every one of those edges.

.. list-table:: TAP reset alone (``trst_n`` low)
   :header-rows: 1

   * - Item
     - Outcome
   * - TAP
     - Test-Logic-Reset, IDCODE selected, ``tdo`` low
   * - BIST start
     - a start not yet taken by the core is dropped, and a BIST already started
       runs to its end
   * - core and fabric
     - unaffected
   * - first cycle after
     - the first ``tck`` edge after ``trst_n`` rises moves the TAP by ``tms``,
       so an IDCODE read can start on it. A BIST_STATUS capture is always at
       least four edges later and shows synchronized values


Ports of ``lane_partition``
---------------------------

Every port is on the south edge and, except the clock, the reset and the
scan controls, is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock in ``func``, ``tck`` in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, asserted asynchronously, released by the partition's own
       ``reset_sync`` (bypassed in ``shift``)
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - test mode and shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in the RTL
   * - ``lane_data``
     - in
     - 32
     - lane word
   * - ``lane_valid``
     - in
     - 1
     - lane word present
   * - ``lane_credit``
     - out
     - 1
     - one-cycle pulse for each word that leaves the parser
   * - ``readout_data``
     - out
     - 64
     - readout beat
   * - ``readout_valid``
     - out
     - 1
     - beat present, always taken
   * - ``readout_last``
     - out
     - 1
     - with beat 1,023
   * - ``readout_ready``
     - in
     - 1
     - permission for one beat two cycles later
   * - ``cmd_valid``
     - in
     - 1
     - one-cycle command strobe
   * - ``cmd_op``
     - in
     - 3
     - ``OP_RUN`` = 1, ``OP_READOUT`` = 2, ``OP_CLEAR`` = 3, ``OP_BIST`` = 4
   * - ``cfg_rice_k``
     - in
     - 3
     - k of the run, sampled with ``OP_RUN``
   * - ``cfg_frames``
     - in
     - 16
     - frames of the run, sampled with ``OP_RUN`` (0 ends the run at once)
   * - ``status_busy``
     - out
     - 1
     - an operation is in progress
   * - ``status_done``
     - out
     - 1
     - one-cycle pulse when the operation ends
   * - ``status_frame``
     - out
     - 1
     - one-cycle pulse for each end code parsed during a run
   * - ``status_overrun``
     - out
     - 1
     - sticky overrun flag, cleared by ``OP_RUN``
   * - ``status_bist_fail``
     - out
     - 4
     - bank b failed (bit b)
   * - ``status_bist_address``
     - out
     - 36
     - first failing word of bank b in bits 9b + 8 to 9b, 0 if it passed

The partition takes a command only while ``status_busy`` is low and ignores
any other, as well as any ``cmd_op`` not listed. It accepts a word on every
cycle with ``lane_valid`` high and holds up to ``CREDIT_LIMIT`` words that
the parser has not finished. It sends ``lane_credit`` when the parser issues
the last group that uses a word's bits, and for the word that holds an end
code when it parses the end code.

Beat i of the partition's readout carries the counts of local pixels 4i to
4i + 3 in the layout of the top's beat. Because both sides of the boundary are
registered, ``readout_ready`` is a permission with a fixed latency rather than
a handshake: ``readout_valid`` is high in cycle c + 2 only if ``readout_ready``
was high in cycle c, and every beat shown with ``readout_valid`` high is
taken. A permission that finds no beat ready is lost. The reader must
therefore hold room for every beat that it has permitted and not yet
received, which is three beats counting its own ready register.

``status_bist_fail`` and ``status_bist_address`` are cleared by ``OP_BIST``
and are final at its ``status_done``.
