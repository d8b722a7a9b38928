Meltwater-SFE specification
===========================

Meltwater-SFE decodes the sparse frames of a 128 x 128-pixel counting detector
and sums them into one 16-bit saturating count per pixel. The link and readout
hub sends frames on four 32-bit valid/ready lanes as Golomb-Rice coded gaps
between hits. Each lane feeds one ``lane_partition``, which decodes up to
``DECODE_WIDTH`` codewords a cycle and increments the counts of its quarter of
the image in four SRAM banks. A summed image leaves on one 64-bit valid/ready
readout port in 4,096 beats.

The block is built in IHP SG13G2 as two levels. ``lane_partition`` is hardened
once and placed four times (``u_partition0`` to ``u_partition3``). The top
``meltwater`` holds the four instances, the lane elastic buffers, the readout
merge, the frame sequencer, an AHB-Lite register slave and an IEEE 1149.1 TAP.
The core clock runs at 117.5 MHz (8.51 ns), and at 125 MHz in a second speed
grade (section Speed grade at 125 MHz).

What is seen at the ports and registers, including the outcome wherever two
requests meet on one address or resource, is defined in the Interface. This
document gives the design behind it, its budgets and the derivation of its
sizes.


Frame format and address map
----------------------------

The bit-level frame format is defined in the Interface, section Frame format.
Three of its properties size the design:

* An ordinary codeword is at most 23 bits (q = 15, k = 7), an escape with its
  raw gap is 29 bits and the end code is 17 bits. A codeword can continue
  into the next word, so the parser works on a 64-bit window over the current
  word and the next one, with a count of the bits that are present.
* The rest of the word that holds an end code is padding, so every frame, and
  with it every run, starts at bit 0 of a word. A word never carries bits of
  two frames.
* The running address is carried in 15 bits. Within one group it is a base of
  at most 4,095 plus up to five steps of at most 4,096 (a gap of 4,095 plus
  one), which is at most 24,575 and never wraps. Once a hit falls at 4,096 or
  beyond, every later hit of the frame is dropped, so the address is not used
  again before the end code.

A pixel is numbered p = 128 x row + column. Lane q carries rows 32q to
32q + 31, so partition q owns pixels 4096q to 4096q + 4095 and uses the local
address a = p mod 4096.

.. list-table:: Address map inside a partition
   :header-rows: 1

   * - Field
     - Bits of a
     - Use
   * - bank
     - a[1:0]
     - one of the four SRAMs
   * - word
     - a[11:3]
     - 512 words a bank
   * - half
     - a[2]
     - half 0 is bits 15:0 of the word, half 1 is bits 31:16

Four consecutive pixels fall in four banks, so readout beat i of a partition
reads word i/2 of every bank and takes half i mod 2. Each count saturates at
65,535.


Units and pipeline
------------------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``lane_buffer``
     - partition
     - lane input register, a store of ``CREDIT_LIMIT`` words and the 64-bit
       window with its count of valid bits
   * - ``codeword_parser``
     - partition
     - codeword length at every offset of the window, each marked complete
       only if it ends within the valid bits, then the chain of up to
       ``DECODE_WIDTH`` boundaries from the carried start offset, which stops
       before the first incomplete codeword, and the count of end codes
       against the run's frame count
   * - ``prefix_sum``
     - partition
     - remainder and raw-gap extraction and the running address of each hit
       of a group, overrun detection
   * - ``bank_router``
     - partition
     - bank queues of 8 entries, which accept a whole group or stall the
       parser, and the transport registers toward the banks
   * - ``accumulate_bank`` (x4)
     - partition
     - read-modify-write with forwarding of the two youngest writes, around
       ``bank_ram``
   * - ``bank_ram`` (x4)
     - partition
     - wrapper of one RM_IHPSG13_2P_512x32_c2_bm_bist with the 2:1 BIST select
       in front of its functional pins
   * - ``readout_engine``
     - partition
     - readout-and-clear, clear pass, and access to the banks for
       ``mbist_controller``
   * - ``mbist_controller``
     - partition
     - March B on the four banks of the partition
   * - ``lane_elastic_buffer`` (x4)
     - top
     - south-edge lane input register and the credit count behind
       ``laneN_ready``
   * - ``readout_merge``
     - top
     - permits partitions 0 to 3 in turn, 1,024 beats each, and drives the
       registered readout port through a three-entry queue
   * - ``frame_sequencer``
     - top
     - start arbitration, commands to the partitions, operation end, frame
       count and interrupt causes
   * - ``ahb_slave``, ``register_file``
     - top
     - AHB-Lite slave and interrupt register in the fabric domain, registers
       in the core domain, joined by a request and acknowledge handshake
   * - ``jtag_tap``
     - top
     - TAP with IDCODE, BYPASS, BIST start and BIST status
   * - ``clock_mux``, ``clock_gate``, ``reset_sync``, ``bit_sync``
     - both
     - wrappers of kit cells or plain flip-flops, the only synchronizers
       and clock gates of the design

A hit moves through the registers below. The edge count starts when its lane
word is captured in the south-edge register of the top.

.. list-table:: Pipeline edges
   :header-rows: 1

   * - Edge
     - Register that captures
     - Level
   * - 0
     - south-edge lane input register (``lane_elastic_buffer``)
     - top
   * - 1
     - partition input register (``lane_buffer``)
     - partition
   * - 2
     - codeword lengths at every offset of the window
     - partition
   * - 3
     - group boundaries and start offsets, with the one-cycle boundary carry
     - partition
   * - 4
     - addresses (``prefix_sum``)
     - partition
   * - 5
     - bank queue (``bank_router``)
     - partition
   * - 6
     - transport register toward the bank
     - partition
   * - 7
     - SRAM port A samples the read address
     - partition
   * - 8
     - read register at the SRAM pins
     - partition
   * - 9
     - SRAM port B samples the incremented word
     - partition

A word never waits for the next one, since the window carries its count of
valid bits. The parser issues one group a cycle, and a group issued at edge
e is written at edge e + 6 when its bank queues are empty. The first group of
a word that finds the parser idle issues at edge 3 and lands at edge 9.

Latency budget
~~~~~~~~~~~~~~

A hit must be written within 18 core cycles of its word crossing edge 0,
without conflicts. With the figures above, a word whose own groups G and the
groups A still to be issued ahead of it satisfy A + G <= 10 lands every hit by
edge 18. A word holds at most 32 codewords (32 one-bit codewords at k = 0,
every pixel hit), so the group count of the densest word sets the allowed
decode widths.

.. list-table:: Landing edge of the last hit of a word
   :header-rows: 1

   * - Case
     - Groups
     - Last hit lands at edge
     - Status
   * - word of at most ``DECODE_WIDTH`` codewords, idle lane
     - 1
     - 9
     - within 18
   * - dense word, ``DECODE_WIDTH`` = 5
     - 7
     - 15
     - within 18
   * - dense word, ``DECODE_WIDTH`` = 4
     - 8
     - 16
     - within 18
   * - dense word, ``DECODE_WIDTH`` = 3
     - 11
     - 19
     - misses 18, so width 3 is not allowed
   * - sustained workload (8 codewords a word), width 4
     - 2
     - about 15 (estimate, from the credit loop below)
     - within 18

``DECODE_WIDTH`` is a constant of the package ``meltwater_pkg`` and is never
overridden at an instance. It may be 4 or 5, and is 4. The choice follows the
first synthesis of each width, recorded with its cell count and throughput in
a run record, and is written here at RTL freeze. A width of 5 raises neither
the peak rate (four banks retire at most four hits a cycle) nor the throughput
goal.

Back-to-back words of more than eight codewords wait for the parser, which is
a conflict in the sense of the 18-cycle rule, and no credit count can foresee
it. The testbench reports the worst landing latency of such traffic as a
figure, ``FIGURE dense_back_to_back_landing_cycles`` of the ``test=latency``
run (to be measured).

The testbench checks the bound for every hit of the ``test=latency``,
``test=workload`` and ``test=random`` runs. It decodes each lane's words as
they cross edge 0 and ties every hit to the write of its address at port B of
its bank's SRAM, since a bank writes its hits in order and once each. The
writes come from a log that the SRAM's simulation model keeps while the
testbench enables it, and each model takes its partition and bank from its own
instance path. The testbench thus refers to no signal inside the design. A hit
is timed from the crossing of the word that holds the last bit of its codeword
to the edge at which port B samples its write. A hit is conflicted when any of
the following holds, and conflict-free otherwise:

* its word crossed before the run was started and so waited for the run (a
  readout never overlaps a run, so a word that arrives during a readout is
  such a word),
* its word's groups and the groups still to be issued ahead of it at its
  crossing together exceed 10,
* the partition stalled on a full bank queue between that crossing and the
  hit's entry into its bank queue,
* the hit waited behind another hit in its bank queue.

The groups, stalls and queue waits are taken from a model of the pipeline
above, which gives every landing of the three runs exactly. Every
conflict-free hit must land within 18 edges. The worst such landing is
reported as ``FIGURE landing_every_hit_worst_cycles``, and the worst landing
of a conflicted hit whose word crossed during its run as ``FIGURE
landing_every_hit_conflicted_worst_cycles``.

.. list-table:: Landing of every hit (sign-off bench runs)
   :header-rows: 1

   * - Run
     - Hits
     - Conflict-free
     - Worst conflict-free landing
     - Worst conflicted landing
   * - ``test=latency``
     - 522
     - 234
     - 16
     - 51
   * - ``test=workload``
     - 26,226
     - 26,034
     - 16
     - 17
   * - ``test=random``
     - 109,096
     - 8,876
     - 16
     - 79

In the sustained workload nearly every word meets the budget with no group to
spare (A + G = 10), and its hits land at edges 14 to 16, so the estimate of
about 15 in the table above is one edge short. The six words taken back to
back at the start of the run exceed the budget by one group and land by edge
17.


Flow control and credits
------------------------

Each ``lane_elastic_buffer`` keeps a count of the words that it has passed to
its partition and that have not yet left the parser. A word leaves the parser
when the parser issues the last group that uses its bits, and the word that
holds an end code leaves with the end code. The partition then pulses
``lane_credit`` once. The top raises ``laneN_ready`` only while the count is
below ``CREDIT_LIMIT``, so the partition must hold ``CREDIT_LIMIT`` words
between its input register and the parser, and never drops one. The top has
no FIFO behind its input register, because a word in that register always
holds a credit and leaves on the next edge.

``CREDIT_LIMIT`` is 6. It is sized from the round trip of one credit at full
rate, one word of at most ``DECODE_WIDTH`` codewords a cycle:

.. list-table:: Credit round trip
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - word accepted into the top's input register
   * - 1
     - partition input register
   * - 2
     - lengths of the word known
   * - 3
     - last group of the word issued, word leaves the parser
   * - 4
     - ``lane_credit`` register
   * - 5
     - top's count and ``laneN_ready`` register updated
   * - 6
     - next word accepted on the returned credit

Six credits in a loop of six edges carry one word a cycle. In the sustained
workload each word takes two groups, so a credit comes back every two cycles
and goes round in 12. Three of those cycles are the return path after the
word's last group, so the last group issues by about edge 9 and lands by about
edge 15 (estimate, asserted by the ``test=workload`` run, which reports
``FIGURE landing_workload_cycles``).

Words that arrive while no run is active, or after the last end code of a
run, stay at the parser's input and return no credit. Each lane therefore
takes exactly ``CREDIT_LIMIT`` words and then holds ``laneN_ready`` low until
a run starts. Those words are decoded in the next run with that run's k,
since their codeword lengths are computed only when the parser reaches them.
The partition stops at the run's own frame count (``cfg_frames``, sampled
with ``OP_RUN``), so a partition never adds the next run's first hits to the
current sum, however the hub times its frames.


Throughput and bank aliasing
----------------------------

Four banks retire at most four hits a cycle in a partition, so the block sums
at most 16 hits a cycle, 16,000 per 1,000 cycles. The throughput goal is at
least 15,500 hits per 1,000 cycles at the top (``FIGURE hits_per_kcycle``,
read as ``bench_hits_per_kcycle``), for a width of 4 or 5, in the sustained
workload. That workload uses evenly spread frames with every fifth pixel hit
and k = 2, so each codeword is 4 bits, each lane word holds eight codewords,
and the parser's two groups a word give four hits a cycle in each partition.
The goal allows about 3% for frame ends, padding and run starts. The measured
figure is to be taken from the ``test=workload`` run.

Frames are evenly spread when every four consecutive hits fall in four banks.
The bank of a hit is a[1:0], so hits at a regular pitch d use the banks that
multiples of d reach modulo 4:

.. list-table:: Bank use at a regular pitch
   :header-rows: 1

   * - Pitch d
     - Banks used
     - Upper bound at the top, hits per 1,000 cycles
     - Measured
   * - odd (3, 5, 7, 129)
     - 4
     - 16,000, less the parser's limit for the word's codewords
     - ``FIGURE hits_per_kcycle``, ``test=workload`` (pitch 5)
   * - 2 mod 4 (2, 6, 130)
     - 2
     - 8,000
     - ``FIGURE pitch2_hits_per_kcycle``, ``test=random``
   * - 0 mod 4 (4, 8, a vertical line at 128)
     - 1
     - 4,000
     - ``FIGURE pitch4_hits_per_kcycle``, ``test=random``
   * - random frames
     - all, unevenly
     - depends on density
     - ``FIGURE random_hits_per_kcycle`` and
       ``FIGURE conflict_free_hits_per_kcycle``, ``test=random``

Every map from address bits to four banks aliases some regular pitch, and a
fold of upper address bits into the bank trades the even pitches it restores
for others that it aliases. The plain map stays, because it rotates every odd
pitch, the goal workload's among them, through all four banks. The rates of
even pitches and random frames are reported as figures and are not held to
the goal.


Memories
--------

All 16 banks are RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um,
150,650 um2), behind ``bank_ram``. Port A only reads and port B only writes.
A_DLY and B_DLY are tied to 1, the byte masks to all ones, and the macro's own
BIST inputs are tied inactive (A_BIST_EN = B_BIST_EN = 0). ``mbist_controller``
reaches the array through a 2:1 select in front of the functional pins. Every
signal pin is on Metal2 along the bottom edge, bit-sliced: data bit 0 at
x = 9 to 19 um, bit 31 at x = 666 to 676 um, address and control near x = 312
to 373 um. The supplies VDD!, VDDARRAY! (both on VDD) and VSS! are upright
Metal4 stripes, and the macro blocks Metal1 to Metal4. MEN, WEN and REN are
active high, and read data is registered inside the macro at the edge that
samples the address.

.. list-table:: Macro figures from the kit's Liberty
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Typical
     - Fast
   * - clock to read data, clock slew up to 0.19 ns
     - 6.56 to 6.70 ns
     - 3.90 ns
     - 2.39 ns
   * - hold on address and data, clock slew up to 0.19 ns
     - up to 1.09 ns
     - up to 0.65 ns
     - up to 0.43 ns
   * - setup on MEN, WEN, REN, clock slew up to 0.19 ns
     - up to 0.97 ns
     - up to 0.69 ns
     - up to 0.51 ns
   * - energy of a write, of a read
     -
     - 42.3 pJ, 36.0 pJ
     -

The hold requirement grows to 1.38 ns at a clock slew of 0.6 ns, so the clock
slew at every macro clock pin is held under 0.2 ns.

A read and a write of one address on the same edge give undefined read data,
since the macro has no conflict handling. ``accumulate_bank`` therefore
forwards the two youngest writes: the one written on the edge of the read
register's load and the one written on the edge before, which the read met on
its own edge. The address compares are made a cycle early from the queue, so
the loop that cannot be pipelined holds only the read register, one select
and two 16-bit saturating increments into port B, laid out bit-sliced along
the macro's pin edge. The readout engine never reads a word on the edge that
clears it, and ``mbist_controller`` issues one operation a cycle, so neither
meets the conflict.

The core reset does not clear the SRAMs. Counts are undefined after power-up,
after a core reset during a run, a readout or a clear, and after BIST, until
a clear pass or a readout has run.


Operations
----------

One operation runs at a time. The frame sequencer starts it on a write of
CONTROL or on a BIST start from the TAP, sends the command to all four
partitions through one register at each partition, and ends it when every
partition has pulsed ``status_done`` (and, for a readout, when the last beat
has left the readout port). Starts that meet a running operation, or each
other, are resolved as the Interface, section Collisions, gives.

Run
  Each partition clears its overrun flag, samples k and the frame count, and
  decodes lane words until it has parsed ``cfg_frames`` end codes. It then
  drains its pipeline and queues and pulses ``status_done``. A frame count of
  0 ends the run at once. A run whose frames never all arrive does not end,
  and only a core reset stops it.

Readout
  Each partition reads its 4,096 counts as 1,024 beats and clears each SRAM
  word once it has passed on both beats that carry it. A partition sends a
  beat two cycles after each cycle in which its ready is high, and only once
  its first words have been read. ``readout_merge`` permits the partitions in
  order, 1,024 beats each, and takes each arriving beat from the partition
  that it permitted two cycles before into a three-entry queue ahead of the
  port register. It counts a partition's beats received and permits in
  flight, and moves on to the next partition once they reach 1,024, so the
  next partition's first beat follows the last beat of the one before. A
  permit is given only while the queue has room for every beat in flight. A
  permit that finds no beat, before partition 0's first words are read, is
  given back to that partition. Each later partition has read its first words
  long before its turn, so every permit that it gets is answered. With
  ``readout_ready`` held high the 4,096 beats leave on consecutive cycles, and
  beat 0 leaves at the fourth or fifth ``core_clk`` edge after the fabric edge
  that ends the CONTROL write's data phase, so the readout takes 4,100 or
  4,101 cycles (``FIGURE readout_start_latency_cycles`` and
  ``FIGURE readout_cycles`` of the ``resets`` and ``workload`` runs).

Clear
  Each partition writes 0 to every word of its four banks, one word of every
  bank a cycle, in 512 cycles plus the pipeline.

BIST
  Every ``mbist_controller`` runs March B on its four banks at once, with
  one operation a cycle. March B has 17 operations a word, so a pass takes
  8,704 cycles of operations. The counts are destroyed.

March B is run with a solid background, "0" being all-zero data and "1"
all-ones::

  { any(w0); up(r0,w1,r1,w0,r0,w1); up(r1,w0,w1); down(r1,w0,w1,w0); down(r0,w1,w0) }

A bank fails when any read differs from the expected word. The first failing
word is the address of the first failing read in the order of the test.


Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock (port and SDC name)
     - Period
     - Setup and hold uncertainty
     - Clocks
   * - ``core_clk``
     - 8.51 ns (117.5 MHz)
     - 0.25 ns, 0.05 ns
     - partitions, sequencer, register file, elastic buffers, merge
   * - ``fabric_clk``
     - 15.15 ns (66 MHz)
     - 0.45 ns, 0.05 ns
     - AHB-Lite slave, interrupt register
   * - ``tck``
     - 40.0 ns (25 MHz)
     - 0.45 ns, 0.05 ns
     - TAP, and every scan flop in ``shift``

The three clocks are asynchronous to each other. The core and fabric domains
each have a reset (``core_rst_n``, ``fabric_rst_n``), asserted asynchronously
and released through a ``reset_sync`` of two flops in the domain. The top and
each partition have their own ``reset_sync`` on ``core_rst_n``, so a partition
is released within one cycle of the top, and the first lane word reaches it
at least two cycles after that. With ``scan_mode`` = 1 each ``reset_sync``
passes its port straight through, so that shifting never resets the chains.
``trst_n`` resets the TAP asynchronously and is released without a
synchronizer, as IEEE 1149.1 expects, so the first ``tck`` edge after it rises
already moves the TAP.

A reset of one domain alone returns that domain's side of every crossing to
idle, never produces a transfer on the other side, and holds the domain's
ports idle while it lasts. Once the fabric side has raised a request, only the
core's answer decides the response: the core answers on separate performed
and refused lines, refuses every request that it first sees during its reset
or in the seven cycles after it, and keeps its refusal logic out of reset so
that a long core reset ends in ERROR and never stalls the bus. A new request
waits until the core has seen the last one drop. The outcome at every port is
tabulated in the Interface, section Resets.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - register access (index, write, data) and its request
     - fabric, core
     - level request through ``bit_sync``, payload held while the request is
       up
   * - performed and refused answers, read data
     - core, fabric
     - one ``bit_sync`` on each answer line, read data held while the answer
       is up
   * - request seen low
     - core, fabric
     - ``bit_sync``, so that a new request waits for the core to see the last
       one drop
   * - core out of reset
     - core, fabric
     - the core's synchronized reset through ``bit_sync``
   * - interrupt causes (six bits)
     - core, fabric
     - request and acknowledge, cause vector held while the request is up
   * - BIST start from the TAP
     - ``tck``, core
     - request and acknowledge
   * - BIST busy, done and fail bits
     - core, ``tck``
     - ``bit_sync`` on each bit, with the fail bits read only while busy is
       low

There are two modes. ``func`` is the functional mode, BIST included, with
``scan_mode`` = 0 and ``scan_en`` = 0. ``shift`` is scan shift, with
``scan_mode`` = 1: a ``clock_mux`` at the top puts ``tck`` on the core and
fabric trees, so every scan flop shifts on ``tck``. Scan capture also runs on
``tck`` and is timed inside ``shift`` (see Test). In both levels' ``shift``
constraints the clock is named ``tck``, and the partition's single clock port
is ``core_clk``.


Floorplan
---------

The outline is a 2.5:1 rectangle. The four partitions sit in a row in R0,
``u_partition0`` at the west, with their ports on their south edges. The top's
logic is a strip along the south edge under all four. The south edge carries,
from west to east, lane 0 under partition 0, lane 1 under partition 1, the
readout port at the middle, lane 2 and lane 3. The west edge carries AHB-Lite,
the clocks and resets, the TAP and scan. The west end of the strip holds the
AHB slave, register file, sequencer, TAP, clock muxes and reset synchronizers,
each lane's elastic buffer sits above its pins, and the readout merge sits at
the middle, so no partition's readout bus runs further than about one and a
half partition widths. The top routes Metal1 to Metal5 only in the strip, the
channels and the margins, because the partitions block those layers.

Partition
~~~~~~~~~

The four SRAMs form one column against the east edge, in two pairs that face
each other pin edge to pin edge across an 80 um channel: bank 0 in MX under
bank 1 in R0, and bank 2 in MX under bank 3 in R0. Each channel holds both
banks' read registers, forwarding, increments, BIST selects, tie cells and
hold buffers, bit-sliced under the matching pins. The lane buffer, parser,
prefix sum, router and readout engine fill the region below bank 0 and the
lower part of a bus column along the west side. The column also carries each
bank's request bus up and its read data down, because nothing crosses an SRAM:
Metal4 and below are blocked, and Metal5 runs east to west.

.. list-table:: Partition outline, fixed at RTL freeze
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - standard-cell area
     - the synthesized netlist with its scan flops, measured at the
       floorplan by the project's utilization script
     - 260,836 um2
   * - SRAMs with 10 um halos
     - 4 x 705.49 x 239.77 um, as the rows are cut
     - 667,443 um2
   * - placeable area at 52%
     - 260,836 / 0.52
     - 501,608 um2
   * - core at 52%
     - 501,608 + 667,443 over 1,875 sites of 0.48 um (900 um, an SRAM column
       705.5 um wide and a west bus column of about 195 um)
     - 344 rows of 3.78 um, 900.0 x 1,300.3 um, 51.9%
   * - outline
     - the core with margins of 4.8 um and 7.56 um on the track grids
     - 909.6 x 1,315.44 um, 1,196,524 um2

Utilization always means standard-cell area over the placeable area (the core
less the SRAMs with their halos), as measured by the project's own floorplan
check, which holds it between 50% and 54%. The first outline kept the 348
rows of the first synthesis (50.5%). The partition is now built at the 344
rows that 52% asks for, and its worst path, the parser's table gate enable in
the region below bank 0, which is 15 um shorter, signs off with +0.217 ns of
setup slack (run ``partition-344-2``, runs/outline_trial.rst).

Each bank channel is 80 um, or 60 um and 15 rows of 3.78 um once the halos are
taken off, which is 38,870 um2 for two banks. The logic of one bank is
estimated at 10,100 to 11,000 um2, so a channel starts at 52 to 57%, before
the clock tree. A 40 um channel would leave five rows and start above 78%.

Top
~~~

.. list-table:: Top outline, fixed at RTL freeze
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - width
     - 4 x 909.6 + 3 x 39.84 um channels + 2 x 20.16 um margins, on the
       site grid
     - 3,798.24 um
   * - height
     - 3,798.24 / 2.5
     - 1,519.30 um
   * - strip below the partitions
     - 1,519.30 - 1,315.44 - 20.16 um north margin
     - 183.7 um, 667,004 um2 of rows after the core inset and the 4 um
       partition halo, in segments of at most 474.7 um
   * - top's own cells
     - the synthesized top with its scan flops and boundary-scan register,
       at the floorplan
     - 99,952 um2, 15.0% of the strip
   * - die
     - 3,798.24 x 1,519.30 um
     - 5.77 mm2

The top's own logic came out at 5,293 cells against the 12,000 estimated
(3,499 before the boundary-scan register), so the strip is sparse. Its height
is what the 2.5:1 outline leaves under the partitions, and nothing was added
to fill it. The top has rows only in the strip, cut into segments of at most
474.7 um with gaps of four sites, because the kit's latch-up rules, which run
flat at this level, take time with more than the square of a row's length
(runs/top_latchup.rst).

The channels between partitions are 40 um, under the 50 um limit, and carry
the top's TopMetal1 straps and little signal, since every partition port is on
the south edge.


Clock tree
----------

Each partition's ``core_clk`` pin is at the middle of its south edge. The
top's core tree runs as a trunk along the strip from the west-edge clock mux
and is balanced to the partitions' pins, counting their internal latency from
the timing views. The fabric tree stays in the west end of the strip, and the
``tck`` tree serves the TAP there and, through the clock muxes, both other
trees in ``shift``.

In ``shift`` all three trees run on ``tck``, so their registers must be
clocked together there, although they are asynchronous in ``func``. The
clock muxes take ``tck`` straight from its port. After the trees are built,
the flow measures the mean arrival of the top's core registers and brings the
other sinks to it with chains of buffers: each partition's clock pin, whose
registers lie a further 1.41 ns inside at the slow corner (the partition's
final stage writes this figure), and the roots of the fabric and TAP trees.
The boundary-scan update stages, ``tdo`` and ``tdo_en`` turn on the falling
edge of ``tck`` through one inverter, whose output gets a tree of its own, and
the balance takes each register's arrival on its own edge. At the top's
clock-tree stage the core, fabric and TAP registers and the partitions'
registers all arrive within 0.1 ns of 2.8 ns at the slow corner.

Each SRAM clock pin is clocked early, on its own shallower branch, ahead of
the flops around it. The offset is derived at the slow corner from the
macro's figures, a scan flop's clock-to-output of 0.27 to 0.44 ns and setup of
about 0.32 ns, and the 5% derate:

.. list-table:: SRAM early clock
   :header-rows: 1

   * - Limit
     - Derivation
     - Offset
   * - lower
     - below 0.3 ns each of the 54 driven macro inputs (of about 150, the
       rest tied) needs more than 1.09 - 0.3 - 0.27 = 0.52 ns of hold delay,
       which is more than one delay cell
     - 0.3 ns
   * - target
     - hold delay 1.09 - 0.5 - 0.27 = 0.32 ns, one small delay cell a pin,
       and 8.51 - 0.25 - 7.04 - 0.32 + 0.5 = 1.4 ns on the read path for
       wire and clock variation (0.9 ns without the early clock)
     - 0.5 ns
   * - upper
     - from 1.09 - 0.27 = 0.82 ns the offset cancels the whole hold
       requirement, and more only takes time from the paths into the macro
       (MEN, WEN and REN set up in up to 0.97 ns) and adds variation on the
       branch difference
     - 0.8 ns

The offset is held between 0.3 and 0.8 ns at the slow corner, with 0.5 ns as
the target, and must stay positive at the typical and fast corners. The flow
takes both clock pins of a bank off the register tree before it is built, and
afterwards feeds them from one buffer in the bank's channel, tapped from the
tree net whose arrival brings the pins nearest 0.5 ns ahead of the mean of
the bank's registers. ``make sram-clock-lead`` measures the offset of every
bank on the final netlist and parasitics, one corner a session.

Power grid and IR drop
----------------------

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - Metal1
     - cell rails
     - cell rails in the strip
   * - Metal5
     - horizontal straps over each SRAM only, across its Metal4 stripes
     - straps in the strip
   * - TopMetal1
     - upright straps, which are the partition's supply pins
     - upright straps in the strip, channels and margins
   * - TopMetal2
     - none
     - horizontal straps over the whole die, joined to the partitions'
       TopMetal1 pins

The partition's grid differs from the plan, which also put Metal5 straps over
its standard cells. Metal5 runs parallel to the cell rails, so such straps
would only tie the upright TopMetal1 straps together, which the top's
TopMetal2 straps already do, and they take signal tracks. When they were
tried, pdngen could not drop the rails' via stacks through them and left rows
unjoined (PDN-0179). Every cell rail therefore joins each TopMetal1 strap
(4 um wide, 52.48 um pitch) through a via stack from Metal1, and Metal5 is
built only where the SRAMs need it. The grid as built meets both targets by a
wide margin: the partition's static drop is 0.034% at 1.0 times peak against
its 0.64% share, and its worst current density is 21.9% of the DC limit at
1.25 times peak, in a cell's Metal1 supply pin (sign-off run of the partition
and ``make current-density``, both of the layout at RTL freeze).

Supply comes from the chip grid at six TopMetal2 taps per rail (VDD, VSS): two
on the north edge and two on each side edge, none on the south edge. The
south strip is farthest from them, so the side taps sit in the southern half
of each side edge. The positions are given in the Integration notes.

Peak power is the heavier of two workloads: full-rate accumulation in every
partition (both ports of all 16 banks busy every cycle) and BIST on all 16
banks at once. Each is measured over a steady window of its run: the
``test=workload`` and ``test=bist`` runs print their windows as
``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``. Sign-off's own power check
over each window gives:

.. list-table:: Power over each window (run ``power-window``, typical corner)
   :header-rows: 1

   * - Window
     - ``lane_partition``
     - ``meltwater``
   * - full-rate accumulation
     - 50.5 mW
     - 208.0 mW
   * - March B on all banks
     - 19.3 mW
     - 82.9 mW

Full-rate accumulation is the peak, so the power workload of both levels'
sign-off configurations is ``test=workload`` over its window. At 1.25 times
peak the block draws 260 mW, 217 mA a rail at 1.2 V. A whole workload run
with its readout averages 0.18 of the peak window, so a whole-run average
would understate the drop about fivefold.

The 2% static drop allowed at 1.25 times peak is shared between the levels,
since their drops add:

.. list-table:: IR-drop budget
   :header-rows: 1

   * - Level
     - Share at 1.25 x peak
     - Limit at 1.0 x peak (locked)
     - Path
   * - ``meltwater``
     - 1.2%
     - 0.96%
     - taps to partition pins and the top's own cells
   * - ``lane_partition``
     - 0.8%
     - 0.64%
     - partition pins to its cells

Sign-off computes the drop at 1.0 times the window's power, and static drop
is linear in current, so each share is divided by 1.25.

Strap and via current is held under 70% of the technology LEF's DC limits at
1.25 times peak, by a project script over the sign-off current files. The
limits are 0.4 mA a cut on Via1 to Via4, 1.4 mA on TopVia1 and 10 mA on
TopVia2, and 1 mA per um of width on Metal1, 2 mA on Metal2 to Metal5, 15 mA
on TopMetal1 and 16 mA on TopMetal2. Two sizes follow:

* A tap carries about 43 mA at an even share of 260 mA, and the side taps near
  the strip carry more. Sized for 63 mA, a tap needs at least 6 um of
  TopMetal2 (11.2 mA per um allowed) and 9 TopVia2 cuts (7 mA a cut allowed).
* An SRAM at full rate draws about 9.6 mA a rail at 1.25 times its typical
  power, which needs at least 35 Via4 cuts a rail (0.28 mA a cut allowed), so
  every crossing of a Metal5 strap with an SRAM stripe gets a full cut array.

``make current-density`` holds every strap, rail and via array of both rails
under 70% of these limits at 1.25 times the sign-off currents over the peak
window. The worst share is 21.9% in a partition (a cell's Metal1 supply pin)
and 28.8% at the top (a Metal1 rail), and the busiest tap carries 44.6 mA at
1.0 times peak, 23% of its TopMetal2 limit at 1.25 times.


Timing budgets
--------------

All budgets are at the slow corner with 5% derate, scan flops and the
uncertainties above.

.. list-table:: Budgets
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read data to read register
     - 8.51 - 0.25 - 7.04 (6.70 derated) + 0.5 early clock leaves 1.72 ns for
       setup (0.32 ns), wire and clock variation, so the register sits at
       the pins
   * - hold into SRAM inputs
     - 1.09 ns less the 0.5 ns early clock, against a clock-to-output of
       0.27 ns, which one delay cell a pin covers
   * - boundary carry (parser)
     - ``DECODE_WIDTH`` chained selects from the carried offset, each gated by
       its completeness flag, in about 7.5 ns. Positions are one-hot and each
       step is one AND-OR select, because a chain of binary 32:1 selects and
       adders does not fit
   * - running address (prefix sum)
     - gap extraction, then the base plus the sum of up to five gaps as one
       carry-save sum and one 15-bit add, in one stage
   * - read-modify-write
     - one select and two 16-bit saturating increments along 685 um of pins,
       into port B with its 0.5 ns early clock
   * - lane input, readout output
     - 8.51 - 3.4 and 8.51 - 3.8 ns, so the first and last registers sit at
       the pins
   * - AHB-Lite
     - 15.15 - 6.8 ns each way, with HREADYOUT and HRDATA from registers
   * - partition boundary
     - registered on both sides. The top takes 4.0 ns for its register and a
       wire of up to 1.5 mm, the partition 4.51 ns from its pin to its
       register
   * - scan shift
     - 16 ns of the 40 ns ``tck`` period on each side of a partition's scan
       ports

The first placed run must show worst setup slack at the slow corner within 5%
of the period (-0.43 ns), with scan flops, clock gates, OCV and uncertainty
in, before the RTL is frozen. No multicycle or false path is planned inside
one clock.


Test
----

Every flop is a scan flop (sg13g2_sdfrbpq_1) except the TAP's, which stay off
the chains so that the TAP keeps its state while the chains shift. The RTL
carries the scan ports with their outputs tied low. Scan flops are swapped in
after the floorplan and stitched by location after global placement, and no
chain crosses a level.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Ports
     - Holds
   * - 4q to 4q + 3
     - ``scan_in[4q+3:4q]``, ``scan_out[4q+3:4q]``
     - the four chains of ``u_partitionq``
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - the top's core-domain flops
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - the top's fabric-domain flops

A partition holds 2,156 scan flops, so its four chains hold 539 each. The
top's core chain holds 723 and its fabric chain 111. A chain never ends on a
synchronizer's first stage. No chain mixes clock trees, so no lockup latch
(sg13g2_dllrq_1) is needed. Clock gates are sg13g2_slgcp_1 with SCE on
``scan_en``, in the banks, the parser and the readout engine.

In ``shift`` both trees run on ``tck``, so capture paths between the core and
fabric trees, and from the ``tck``-driven TAP into them, are real paths at
capture. The ``shift`` constraints of both levels therefore leave ``scan_en``
unconstrained, so that capture paths on ``tck`` are timed as well as shift
paths, and the top's flow repairs hold in ``shift`` after the clock tree and
again after routing.

``make scan-shift`` traces every chain in a netlist and shifts a
pseudo-random pattern through all of them at once, and every chain must give
it back after exactly its traced length. ``make reset-x`` starts every
register of a netlist at X, resets each domain with the clocks running and
checks that no control output is X or Z from the third cycle of reset on.
At the top it runs twice, once with the AHB-Lite inputs idle and
``ahb_hready`` high, and once with the master idling on the slave
(``ahb_hsel`` high, ``ahb_htrans`` IDLE) and ``ahb_hready`` following
``ahb_hreadyout``. Both run on the final netlists of either level (the top
flat with its partitions).

March B runs on all 16 banks at once, started from CONTROL or from the TAP,
and reports pass or fail and the first failing word for each bank. The TAP's
IDCODE, BYPASS, BIST start and BIST status, and March B on every bank, are
tested in simulation of the final netlist.


RTL freeze
----------

The RTL is frozen at commit ``ab5091e``, with ``DECODE_WIDTH`` = 4, and both
outlines are fixed at that point: ``lane_partition`` at 909.6 x 1,315.44 um
(344 rows, re-derived from the first outline of 348 rows when the locked
limits bounded the die area) and ``meltwater`` at 3,798.24 x 1,519.30 um. A later change to the RTL needs a
reason from a report, a review or a failing test, and is listed with it in
Meltwater-SFE releases, section RTL freeze.

One change followed the freeze: the TAP gained the boundary-scan register,
the EXTEST and SAMPLE/PRELOAD instructions and ``tdo_en`` (Interface, section
TAP), because without them it was not an IEEE 1149.1 TAP and could not be
chained with the chip's other TAPs or test the interconnect to the hub
(Design review, row F3). Only the top's RTL changed; the partition's is as
frozen.


Speed grade at 125 MHz
----------------------

A second speed grade of the block runs ``core_clk`` at 8.0 ns (125 MHz).
Everything else is as in release 1.1: the function, ``DECODE_WIDTH`` = 4 and
the hit rate per cycle, both outlines, the pin order, the macro places and
orientations, ``fabric_clk`` and ``tck``, the uncertainties, the top's port
budgets, the IR-drop shares, the routing layers, the cell ceilings and the
kit's cell Liberty 0.1.4. The grade is a new implementation from synthesis on
release 1.1's floorplan, built in ``build/grade_125mhz/`` and signed off with
``signoff/lane_partition_125mhz.toml`` and ``signoff/meltwater_125mhz.toml``.
The 117.5 MHz design is built and signed off unchanged beside it, so every
difference is set for the grade alone: constraints in
``constraints/grade_125mhz/``, an RTL change as a patch in
``grade_125mhz/rtl/`` that make applies to a copy of ``rtl/``, flow scripts in
``grade_125mhz/flow/`` where a stage differs (the top's scan shift and routed
repair stages, proved on the grade, serve both since release 1.4), and 8.0 ns
in every bench run
through the benches' ``+period_ns`` plusarg, so that the power workload toggles
at 125 MHz. Scan shift and the four-state reset time nothing and take no
period.

.. list-table:: Budgets at 8.0 ns, slow corner
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read data to read register
     - 8.0 - 0.25 - 7.04 + 0.55 effective lead (derived below) leaves
       1.26 ns for setup (0.32 ns), wire and clock variation, 0.51 ns less
       than the same lead leaves at 8.51 ns
   * - hold into SRAM inputs
     - 1.09 ns, the 0.05 ns hold uncertainty and the 0.09 ns hold goal,
       less the 0.55 ns effective lead and a clock-to-output of 0.27 ns, so
       each of the 54 driven inputs of a macro needs 0.41 ns of hold delay
   * - boundary carry (parser)
     - about 25 cells into the enables of the table gates, which capture them
       about 0.3 ns before the launching registers (see below)
   * - read-modify-write
     - unchanged logic with 0.51 ns less time. The early clock of port B
       costs the loop the lead and a tenth of the SRAM branch, and the hold
       delay in front of port B adds to it, about 0.82 + 0.1 (R + S) or
       1.06 ns together, nearly the same anywhere in the lead's window
   * - lane input, readout output
     - 8.0 - 3.4 = 4.6 ns and 8.0 - 3.8 = 4.2 ns, less the 0.25 ns
       uncertainty, registers at the pins. Each input also reaches its
       boundary-scan capture register on ``tck`` under the crossing bound of
       one core period, counted from the registers' mean clock arrival, so
       after the external delay and about 3.3 ns of core latency at the top,
       about 0.9 ns is left for the input buffer and the cell at
       ``readout_ready``
   * - AHB-Lite
     - 15.15 - 6.8 ns each way on ``fabric_clk``, unchanged
   * - partition boundary
     - registered on both sides. The top takes 4.0 ns and the partition
       4.0 ns, about half the period each, in the partition's port budgets
   * - scan shift
     - unchanged, 16 ns of the 40 ns ``tck`` period on each side

In release 1.1's sign-off the worst paths were the table gate's enable
(+0.352 ns), then ends in the lane buffer, parser and prefix sum from
+0.416 ns, and at the top the input ports into their boundary-scan cells, from
+0.282 ns at ``readout_ready``. Each loses 0.51 ns at 8.0 ns and would miss the
grade's +0.10 ns goal. No logic is changed for them. The grade is synthesized
and placed at 8.0 ns, and the routed repair of both levels aims at the goals
with sign-off's view of the wires, which reads the slow corner with 1.12 times
the extracted capacitance, so the repair puts 12% on the wires near its target.

The SRAM clock lead is derived once with 5% OCV on both clock branches. Below
the point where the SRAM branch (S) leaves the register tree, the register
branch (R) is timed early and S late, and reconvergence takes out the common
part. ``make sram-clock-lead`` measures the lead between late arrivals,
L = 1.05 (R - S), so the read path and the hold into the macro see
0.95 R - 1.05 S = L - 0.1 R, and paths into the macro lose L + 0.1 S. R is at
most the latency of a bank's registers from the partition's clock port, 1.39 to
1.53 ns at the slow corner in release 1.1 (1.46 ns before derate), so OCV takes
up to 0.15 ns of the lead. The macro's figures are those of section Memories,
and the scan flop's those of section Clock tree.

.. list-table:: SRAM clock lead at 8.0 ns, slow corner
   :header-rows: 1

   * - Limit
     - Derivation
     - Lead
   * - lower
     - below it the effective lead can fall under 0.60 - 0.15 = 0.45 ns, and
       each driven input then needs more than
       1.09 + 0.05 + 0.09 - 0.45 - 0.27 = 0.51 ns of hold delay, with the hold
       uncertainty and the grade's hold goal in, more than one delay cell
     - 0.6 ns
   * - target
     - effective lead 0.70 - 0.15 = 0.55 ns, hold delay 0.41 ns a driven
       input, and 8.0 - 0.25 - 7.04 - 0.32 + 0.55 = 0.94 ns on the read path
       for wire and clock variation
     - 0.7 ns
   * - upper
     - the lead cancels the hold requirement at an effective
       1.09 - 0.27 = 0.82 ns (0.82 + 0.1 R, up to 0.97 ns, as measured), and
       beyond it only costs the paths into the macro, which have 0.51 ns less
       than at 8.51 ns
     - 0.8 ns

The period sets neither limit, since the hold check does not depend on it and
the read path keeps at least 0.39 + 0.45 = 0.84 ns at the lower limit. The
lower limit rises from 0.3 to 0.6 ns because section Clock tree took the lead
without OCV, the hold uncertainty and a hold goal, and the upper limit stays at
0.8 ns. The grade's clock-tree stage aims at 0.7 ns, in the middle of the
window, because the tap that it picks from the tree lands within about 0.1 ns
of its aim. The lead must stay positive at the typical and fast corners. ``make
sram-clock-lead`` of the grade checks every bank against this window on its
final netlist and parasitics, one corner a session.

The boundary carry runs about 25 cells from the parser's length table
(``u_parser.table_length`` and its flags) through the chain of selects into the
enable of the table's clock gate, ``u_parser.u_table_gate``. In release 1.1 the
gate's clock pin sits two buffers below the partition's clock port and the gate
drives a four-level tree to its 316 registers, so it captures the enable 1.0 to
1.07 ns before they launch it, and that lead counts against the one-cycle loop.
The loop held +0.352 ns at 8.51 ns only after the library update's ECO, so at
8.0 ns it lacks 0.16 ns, and 0.26 ns against the goal. The ECO does not carry
over, so the grade's synthesis and repair must reach at least its sizing.
Moving the launching registers gains nothing, because in a balanced tree every
register is clocked at the leaf latency, behind the gate by its tree.

The grade's RTL patch therefore splits the table gate into one gate for each
group of at most eight table registers: one for each of the 32 parser offsets
(its five length bits and its complete, end-code and escape flags) and one for
each eight bits of the 60-bit window copy, 40 gates in all. Each is placed at
the middle of its registers, so it sits at the leaves of the tree, and the lead
shrinks to the gate and the one leaf buffer that the tree builder puts behind
it, about 0.4 ns. Below the point where the enable's launching and capturing
branches part, OCV adds a tenth of the tree's latency, so the lead that counts
is about 0.45 ns (an estimate, 0.35 to 0.55 ns as built). The enable's net
gains one buffer level for its fanout of 40, so the loop gains about 0.5 ns of
lead and loses about 0.2 ns to that buffer. Clock gating and the one-cycle
loop stay.

Before clock trees, synthesis and placement time a table gate's clock pin with
its registers and would see the loop better than it is by the gate's lead. The
grade's partition constraints therefore give every table gate's clock pin a
clock latency of -0.45 ns, and its gated clock none (-1.0 ns for the single
gate of release 1.1's RTL). The grade's clock-tree stage takes both off before
it builds the tree, the constraints skip them once the tree is built, and
sign-off never reads them.

Balanced by the tree builder like any other sink, each gate with its leaf
buffer was a sink 0.45 ns deep that the rest of the tree waited for, and the
tree grew a level. The gates therefore come off the tree before it is built,
as the banks do. Afterwards each gated clock gets one leaf buffer, and the
gates hang in groups of eight on buffers at each group's middle, under one
branch buffer tapped from the tree where it brings them about 0.42 ns ahead
of the registers' mean arrival. Their registers then land on the mean, and
each gate captures its enable about 0.4 ns ahead of them.

The SRAM branches are tapped the same way. The partition's tree has its root
and then its leaves, with no level between them, and the early leaf that
serves banks 0 and 1 has no room for more loads. Banks 2 and 3 are therefore
fed from a tap of their own beside the root, which loads the root with one
buffer's input and not with the 1,000 um branch, through a stage beside
bank 2's branch buffer that both banks share. Each stage and branch buffer is
a sg13g2_buf_4 or stronger, chosen for the least squared error of the four
banks' leads against 0.7 ns with every branch in place. The estimate at the
tree stage then priced the branch pins within 0.002 ns of the routed check,
and the leads of banks 2 and 3 came out 0.05 ns short of it, because their
registers arrive earlier once routed (runs/grade_125mhz_sram_lead.rst).

At the top, each repair stage on the routed database runs once per corner, in
a session that loads that corner alone, reads the wires and then the
constraints, so that every port budget counts from the register that
sign-off picks at that corner. The paths from each functional input to its
boundary-scan capture flop, and from the TAP to each output that it drives in
EXTEST, are kept out of the hold repairs, and the core loads that share their
nets get a buffer of their own before routing, so that their hold delay goes
on their own branch (runs/grade_125mhz_top.rst).

The grade's floorplan keeps the bank router in a strip along the west edge of
the bus column, beside all four banks, where release 1.1's placer put it
unaided. The grade's netlist was placed with the router in the channel between
banks 0 and 1 instead, and global routing then failed at that channel's mouth.

At the same activity per cycle, power rises with the clock. Scaled by 8.51/8.0
from release 1.1's sign-off over the peak window (208.76 mW at the top,
50.48 mW in a partition), the grade draws about 222.1 mW and 53.7 mW, and
277.6 mW at 1.25 times peak. These estimates scale leakage too
and stand until the grade's power window is measured at 8.0 ns. Static drop and
current are linear in the load, so the top's VDD drop would rise from 0.913% to
about 0.97%, past its 0.96% share, and the worst current density at 1.25 times
peak from 33.4% to about 35.5% of the DC limit. The top grid of the grade is
therefore redesigned at the cause that a trace of the drop by layer, strap and
via array finds, with the taps where section Power grid and IR drop puts them.

The grade's top grid is release 1.1's with one addition: a TopMetal1 bridge
beside the VDD strap of each of the three channels (4 um wide) and of each
side margin (2 um wide), from the strip's top VDD TopMetal2 strap at
y = 168.78 um to the first VDD strap above the partitions' bottom edge at
y = 208.78 um, with a six-row TopVia2 array at each end. Sign-off's solver
joins the strip's part of every long TopMetal1 strap to the part above only at
the strap's midpoint, 568 um up, and only VSS has a TopMetal2 strap across the
partitions' bottom edge, so without the bridges the strip's VDD was fed over
those midpoints and dropped 1.002% at 225.6 mW. The taps and every other strap
are as in release 1.1. The trace, the change and the figures before and after
are recorded in runs/grade_125mhz_grid.rst.
The grid must hold VDD and VSS each within the top's 0.96% share over the
grade's peak window at 8.0 ns, which is the top's 1.2% of the 2% limit at
1.25 times peak, as in section Power grid and IR drop, and every strap, rail
and via array under 70% of its DC limit at 1.25 times that peak. The
partition's own drop, 0.059% of its 0.64% share at release 1.1, rises by the
same 6% and is checked by the grade's partition sign-off.

The grade's goals are a worst setup slack of at least +0.10 ns and a worst hold
slack of at least +0.09 ns at every corner of both levels, flat timing with at
least +0.10 ns of setup and positive hold in both modes, and, unchanged per
cycle, at least 15,500 hits per 1,000 cycles with every conflict-free hit
landing within 18 cycles.

``make grade`` builds both levels of the grade to GDS and hand-off views.
``make grade-signoff`` rebuilds it and runs both whole sign-offs and every
project check on it: the SRAM clock lead against the window above, flat timing,
current density, the power window, the IR and current maps, scan shift and
four-state reset with their bad inputs, and ``make grade-handoff``. Its records
are runs/grade_125mhz_carry_loop.rst, runs/grade_125mhz_sram_lead.rst,
runs/grade_125mhz_top.rst and runs/grade_125mhz_grid.rst.


Estimates and their measurements
--------------------------------

.. list-table:: Planning estimates against the measured figures
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - partition outline
     - 909.6 x 1,315.4 um at 16,000 cells of 16 um2
     - 909.6 x 1,315.44 um, 51.9% (section Floorplan)
     - ``partition-344-2``, ``make check-floorplan``
   * - top strip utilization
     - about 30%
     - 15.0%
     - the top's floorplan step
   * - peak power and rail current
     - 250 mW, 260 mA at 1.25 x peak
     - 208 mW, 217 mA at 1.25 x peak
     - ``power-window``
   * - SRAM power
     - 9.2 mW a bank at full rate
     - 9.1 mW a bank (36.6 mW for four)
     - ``power-window``
   * - SRAM early clock
     - 0.5 ns, range 0.3 to 0.8 ns
     - 0.49 to 0.59 ns at the slow corner, 0.18 to 0.22 ns at the fast one
     - ``make sram-clock-lead``
   * - read path slack
     - about 1.4 ns before wire and clock variation
     - the partition's worst setup path is elsewhere (0.30 ns at the parser's
       table gate)
     - sign-off of ``lane_partition``
   * - sustained-workload landing edge
     - about 15
     - 15
     - ``FIGURE landing_workload_cycles``
   * - throughput
     - goal 15,500 hits per 1,000 cycles
     - 15,917
     - ``FIGURE hits_per_kcycle``
   * - BIST duration
     - about 8,704 cycles
     - 74,371 ns (8,739 cycles), from the first of the bench's IRQ_STATUS,
       IRQ_ENABLE and CONTROL writes that start the BIST to the rise of
       ``irq``
     - ``FIGURE bist_ns``
   * - chain length
     - about 900 flops
     - 539 in a partition, 723 and 111 at the top (release 1.5)
     - ``make scan-shift``

The SRAM figures come from the kit's Liberty at three corners, and the power
figures from its typical corner, so they carry the accuracy of those models.
