===================================
Diamantina-L1D Design Specification
===================================

Diamantina-L1D is the 64 KB L1 data cache of a server core in the ASAP7
kit. It is 8-way set-associative with 128 sets of 64-byte lines, writes
through to the L2 and runs at 900 MHz (1.111 ns) at the slow corner (SS,
0.63 V, 100 C). Each cycle carries one operation into the arrays: two
independent loads of up to 32 bytes each, one 32-byte store, one 32-byte
reload beat, one direct array access or one row of the tag clear walk. Four
identical quadrants of two ways stand at the corners of the die around a
vertical spine, and the right pair is the same hardened block placed
mirrored. The spine holds the port registers, the slot logic, the gather
buffer and the link registers.

The behaviour at the ports and registers is fixed by the Diamantina-L1D
Interface Specification. This document gives the organization, the
floorplan, the clock, power, scan and timing budgets with their
derivations, and the verification plan.

Organization
============

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Item
     - Name
     - Notes
   * - Top level
     - ``l1d``
     - Spine logic and four ``l1d_quad`` instances, about 14,000 cells
   * - Partition
     - ``l1d_quad``
     - One hardened block, about 22,000 cells and 18 SRAMs
   * - Quadrant instances
     - ``u_quad0`` to ``u_quad3``
     - 0 top left (R0), 1 bottom left (R0), 2 top right (MY), 3 bottom
       right (MY). Quadrant q holds global ways 2q and 2q+1.
   * - Core clock
     - ``clk``
     - 1.111 ns in mode ``func``, 10 ns in mode ``shift``
   * - Fabric clock
     - ``hclk``
     - 2.0 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk``
   * - Resets
     - ``rst_n``, ``hresetn``
     - Active low, asynchronous at the pins, synchronized in each domain
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` at 1
   * - Sizing parameter
     - ``GATHER_ENTRIES``
     - Gather buffer depth, 1 to 4, set to 1 by trial synthesis

A quadrant compares tags, selects the way, aligns the load bytes and
forwards write data to a load of the same row. The spine decodes and
distributes addresses, detects bank conflicts, merges stores in the gather
buffer and ORs the four quadrant results, of which only the hitting
quadrant's is non-zero. Flops use a synchronous reset taken from the
reset synchronizer of their domain, because no ASAP7 scan flop has an
asynchronous reset. Each quadrant gets a registered copy of the core reset
on its own ``rst_n`` pin.

Load pipeline
=============

The load latency is 6 cycles from the edge that samples the request to the
edge that samples the response, one cycle inside the 7-cycle limit. Every
quadrant has the same stages and the spine's OR follows all four, so the
latency is the same for every quadrant.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Place
     - Work
   * - 0
     - Pin to spine
     - Input registers in the bottom strip
   * - 1
     - Spine
     - Bank conflict check, slot decision, set and bank decode, drive up
       the spine to the quadrant port registers
   * - 2
     - Quadrant
     - Port registers to the address pins of 16 data and 2 tag arrays
   * - 3
     - Quadrant
     - Array read, tag compare with parity, way and half select for each
       port in the bank channels, write forwarding
   * - 4
     - Quadrant
     - Byte alignment and zero fill into the quadrant output registers
   * - 5
     - Spine
     - OR of the four quadrants, hit and replay flags, response registers
       in the bottom strip
   * - 6
     - Pin
     - Response on the pins, 555 ps output delay

Cycle 3 is the worst stage. It holds the array access (218 ps in the
typical view, taken with 10% margin as 240 ps), the 31-bit compare with
parity, the fan-out of the hit to 256 way-select cells in each channel and
the bank select. Each bank channel selects the way and half line for each
port separately, as the dual-read POWER6 cache does with its local way
multiplexing ("A 5.6GHz 64kB Dual-Read Data Cache for the POWER6
Processor", data path section). Two paired loads can hit different ways of
one quadrant in the same bank row, and a shared select would return one
port's line to the other. Cycles 1 and 5 cross the quadrant boundary and
carry up to about 300 um of spine wire from the bottom strip to the upper
quadrants. Latency in a many-macro cache is bound by this wire rather than
by the arrays ("A 45 nm SOI Embedded DRAM Macro for the POWER Processor 32
MByte On-Chip L3 Cache", Section II), which is why those two cycles hold
only the slot decision and decode, or the OR, besides the wire.

Store and reload
================

Stores wait in a store input register and a two-place store queue for a
slot, write the hitting way with their byte enables at the end of cycle 3
and enter the gather buffer in their slot, hit or miss. Gather entries are
half lines and leave as single write-through beats through a two-place
write-through queue, in store order. A reload is two beats. The first
reads the set's tag row in every quadrant, and the second writes the row
back into both tag copies at its own cycle 2, with the new entry in the
victim way and any other copy of the line invalidated. Tag arrays are read and written
only at the end of an operation's cycle 2, and data arrays are read at the
end of cycle 2 and written at the end of cycle 3, so two writes never meet
on one array port and a load in the next slot takes written bytes by
forwarding.

A fill is installed invalid (poisoned) when a store to its line is held in
the cache at any time between the first presentation of its first beat and
the acceptance of its last beat. The L2 must include in a reload every
write-through beat it accepted before the first beat was presented. The
rules in full, with the replay rules, are in the Interface Specification
(sections Replay rules, Gather buffer, Poison and Way disable).

Three rules were settled by the protocol models and are part of the
design:

* A core reset sets the poison state, which clears when a last beat takes
  its slot. The first fill completed after a core reset is therefore
  installed invalid. Clearing the state instead loses a store that the L2
  accepted while a first beat waited across the reset.
* The mask sent to the quadrants on ``cfg_way_disable`` takes the
  synchronized value only when the walk starts. A way enabled again while
  the walk waits for an open fill would otherwise serve lines that missed
  the stores made while it was disabled.
* A store does not write the open fill's victim way only when the store's
  set equals the fill's set. Stores to other sets write that way.

Gather buffer depth
-------------------

Store throughput is one store per cycle at every depth from 1 to 4 while
the L2 accepts a beat every cycle, because the write-through queue takes the
oldest closed entry in the cycle a store needs its place. The depth was set
by trial synthesis of ``l1d`` (ASAP7 LVT, slow corner, quadrants as black
boxes) to the smallest spine.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``GATHER_ENTRIES``
     - Spine cells
   * - 1
     - 15,739
   * - 2
     - 16,495
   * - 3
     - 17,380
   * - 4
     - 17,816

Depth 1 is nearest the planned 14,000 cells and is the default. Deeper
buffers merge more stores only when stores to one half line arrive with
gaps.

Memories
========

Each quadrant holds 16 data arrays and 2 tag arrays, 72 macros in all. The
kit ships no usable behavioural model of either macro, so the project
writes both. Their timing view is typical only, and figures that rest on it
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 10 44

   * - Use
     - Macro
     - Wrapper
     - Count
     - Organization
   * - Data
     - ``fakeregfile_128x64``, 1R1W, each clock behind a clock gate of
       its own, bit write mask
     - ``l1d_data_ram``
     - 16
     - One per way and 8-byte bank, row = set. Even banks in channel c1,
       odd banks in c2.
   * - Tags
     - ``fakeram7_128x64``, single port, no mask
     - ``l1d_tag_ram``
     - 2
     - One copy per load port, row = set, both ways of the quadrant in
       one row. Both copies are always written together.

A tag field holds 30 tag bits (address bits 42 to 13), a valid bit and an
even parity bit over both. The macros have no spare columns, so a failing
way is repaired by disabling it.

Floorplan
=========

Quadrant
--------

The quadrant is sized from its macros and cells at the 54% starting
utilization.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 16 data arrays of 8.36 x 33.6 um
     - 4,494 um²
   * - 2 tag arrays of 16.72 x 21.6 um
     - 722 um²
   * - About 22,000 cells
     - about 2,300 um²
   * - Total at 54%
     - about 13,900 um²

The outline is 100.224 x 140.4 um (14,071 um², 53% utilization). The data
arrays stand in four columns of four from the outer edge inward, with
their pins on M4 facing a bank channel.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Column
     - Width
     - Content
   * - A
     - 8.36 um
     - Way 0 of the even banks, MY
   * - c1
     - 11.016 um
     - Way and half select and write fan-out of the even banks
   * - B
     - 8.36 um
     - Way 1 of the even banks, R0
   * - C
     - 8.36 um
     - Way 0 of the odd banks, MY
   * - c2
     - 11.016 um
     - Way and half select and write fan-out of the odd banks
   * - D
     - 8.36 um
     - Way 1 of the odd banks, R0
   * - Logic region
     - 42.6 um
     - Tag arrays, compare, alignment, port registers, up to the spine edge

The height is four arrays and three 0.96 um gaps (137.28 um) within a
1.08 um margin, rounded up to 520 rows (140.4 um). The two columns and one
channel of a bank side take 27.7 um, so the four columns, two channels and
the margin leave 42.6 um for the logic region. The two tag arrays stand MY
against column D at mid height with their pins toward the logic region.
A channel of 11 um holds the select and write logic of its four banks and
stays inside the 12 um limit for plain channels.

Only the selected bits leave a channel, 128 for each port, and they cross
column D to the logic region on M6 together with the write bus going the
other way. That is 512 result wires and about 320 write wires against 2,193
M6 tracks over the 140.4 um height, about 38% use.

Every signal pin sits on the spine edge on M4 and M6, so that the mirrored
copies present the same pin order along the spine. The edge carries 987
pins.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Group
     - Pins
     - Direction
   * - Lookups ``rd0_``, ``rd1_`` (55 each)
     - 110
     - in
   * - Write bus ``wr_``
     - 336
     - in
   * - Results ``res0_``, ``res1_`` (260 each)
     - 520
     - out
   * - ``cfg_way_disable``, ``clk``, ``rst_n``, ``scan_en``
     - 5
     - in
   * - ``scan_in``, ``scan_out``
     - 16
     - in and out

M4 and M6 give 5,118 tracks along the 140.4 um edge, so the pins use 19%
of them, or 39% when every pin keeps a free track beside it.

Top level
---------

The quadrants take the four corners. The die is two quadrant widths and
the spine wide, and two quadrant heights, the channel and two edge strips
tall. The width is rounded to the 1.728 um period of the M5 and M7 tracks
and the height to whole rows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Dimension
     - Derivation
   * - Width 255.744 um
     - 2 x 100.224 + 55 um spine = 255.45 um, rounded to 148 periods
   * - Height 321.03 um
     - 2 x (140.4 + 16 um strip) + 8 um channel = 320.8 um, rounded to
       1,189 rows
   * - Horizontal channel 8 um
     - Between the upper and lower quadrants, within the 12 um limit

The spine width follows from its vertical wires at mid height. A wire over
a quadrant can turn only in the channel or in the edge strips, so the long
buses stay in the spine.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Vertical wires at mid height
     - Wires
   * - Load lookups to the upper quadrants
     - 110
   * - Write bus to the upper quadrants
     - 337
   * - Store address, data and enables to the gather buffer
     - 326
   * - Results of the upper quadrants (two ports, 256 data and 4 flags each)
     - 520
   * - Resets, way disable and array access return
     - about 40
   * - Total
     - about 1,330

M5 and M7 give 20.8 and 15.6 tracks per um, 36.5 in all. The spine's M5
straps take about 43 tracks and its M7 straps about 51 in 55 um, and the
clock trunk at double width and spacing about 3. At 70% use of the rest, a
width W gives 0.7 x (36.5 W - 97) tracks, which reaches 1,330 at W = 55 um.

Spine repeaters. A net from a bottom port to all four quadrants runs about
300 um: into the spine, along it past the channel and across to the far row.
At the slow corner the slew on such a wire grows with the square of its
length, and a scan input over 219 um reached 349 ps against the 320 ps
limit, which scales to about 223 ps over 175 um. Every signal net of up to
32 loads whose route to its far loads (those in the other quadrant row, or
else those more than 87.5 um, half of 175 um, from the driver) is longer
than 175 um therefore gets repeaters (BUFx6f) at equal steps along that
route, before the clock tree is built, each driving the next and the last
driving the far loads. A repeater may slide along its route, by up to a
quarter of its step and never past 175 um, to a point with fewer than six
other repeaters within 5 um, so that a whole bus does not stack at one point
of the spine, where it left a register pin without access in routing. Clock
nets and nets driven by a quadrant are left to design repair, which then
sizes the rest.

The bottom edge carries 940 pins (two load ports of 306 and the store port
of 328) and the top edge 715 (reload link 297, write-through link 328,
AHB-Lite 86, clocks and resets 4). The bottom pins are packed into 110 um
centred on the spine in the load-store unit's order, on M5 tracks at least
two tracks apart, which uses 82% of the 1,146 places. The top pins follow
at the same density over about 84 um. A quarter of the bottom pins lie
outside the spine on either side, so about 235 wires cross each side of
the spine in the bottom strip, and about 125 in the top strip. A 16 um
strip offers 583 tracks on M4 and M6, 408 at 70% use. The strip under the
spine (880 um²) also holds the bottom port registers, about 530 um², at
60% density.

Clocking
========

The ``clk`` pin sits at the top-right corner, where the core's clock spine
drops in. A buffered trunk at double width and spacing runs left along the
top strip and down the spine to the horizontal channel, and splits there
into two tap levels beside each quadrant row: one that feeds only the
row's two quadrant clock pins and one that feeds the spine's taps of that
row, so that both quadrant rows see the same load behind the split. Each
quadrant clock pin (the middle of its spine edge), the spine's ungated
registers, the narrow clock gates and each wide clock gate hang on taps of
their own, and the tree
builder grows the leaves below the taps only. The spine's taps are delayed
by chains of buffers so that the spine's registers arrive as late as the
quadrant's registers behind their own tree, whose latency is read from the
quadrant's timing model.

The tree builder leaves some leaf nets reaching out to a few outlying
registers. A register more than 40 um from its leaf buffer gets a buffer
of its own beside it. Fed from the leaf's feed, such registers arrived 15
to 30 ps after the rest of their leaf, and in release 1.5's first run they
were the top's latest sinks: 543.8 to 548.3 ps at SS in the top's own
report, against 529.0 ps for every other register. Each such buffer is
therefore tried on the leaf's feed and on the net one level up, beside its
registers, halfway to the leaf buffer and beside it, and as BUFx8 or BUFx12.
It keeps the choice whose registers' mean arrival comes closest to that of
the rest of the leaf at the slow corner, with at most 45 ps of slew at its
registers there. A leaf that still gives a register clock pin more than
60 ps at SS after route, and whose registers partly stand more than 20 um
from its buffer, gets a BUFx12 at the centre of those registers in the top's
ECO stage, since no stronger leaf buffer brings such a wire under the limit.
The routed trunk's last net can reach one row's quadrant trunk buffer
later than the other's, by 4 ps in one build. The top's ECO stage
therefore times both rows' quadrant clock pins on the routed wires and,
where they differ by more than 1 ps, swaps a row's quadrant trunk buffer
or tap for another buffer (run record Top closure: the quadrant rows
balanced after route).

Inside the quadrant the register tree is grown from the clock pin. The 34
SRAM clock pins (two on each data array, one on each tag array), 25 fF
each, get a tree of their own: a root, a driver for each channel and for
the tag arrays, a leaf buffer beside each tag array and, beside each data
array clock pin, that pin's clock gate. The root's master (BUFx12 down to
BUFx4f) and its feed, a net of the register tree, are chosen together to
bring the mean SRAM arrival closest to 33 ps ahead of the mean flop arrival
at the slow corner, at the clock stage's estimate. Release 1.4's tree gave
27 ps there and put the arrays at 495.8 ps on average in flat timing at SS;
release 1.5's first tree reached only 20.7 ps, and its arrays came to
502.7 ps. The paths from the arrays count on that lead. The 24 ungated flops of
the bank channels (``written`` and ``row_match``) record every write of
their channel and must never sit behind an array's gate. They hang on
free-running leaves of the channel's driver, one for each cluster of them,
which keeps the register tree in the logic region. Buffers go in front of those leaves as long as they bring
the channel's flops closer to the mean flop arrival at the slow corner.

The tree builder's sink clustering leaves a few leaves whose registers lie
far apart along the spine edge. A leaf whose registers span more than 40 um
(half the perimeter of their bounding box) is cut into parts of at most
that span, and each part gets a leaf buffer of its own from the same net.
The data arrays' two channel drivers take the buffer master (BUFx16f
down to BUFx8) that gives the data arrays the earliest mean arrival at the
slow corner. The tag arrays stand beside the root of the SRAM tree and
would arrive about 60 ps ahead of the data arrays, so buffers go in front
of their branch as long as they stay ahead of the earliest data array, and
their two leaf buffers then take the master (BUFx12 down to BUFx6f) that
brings them closest to it. All SRAMs then arrive within about 12 ps of
each other at the clock stage's estimate, from the tag arrays, which start
the worst paths, and the root's choice above moves them together. Release
1.5's first tree did it the other way round: the tags were brought to the
data arrays' mean, and the channel drivers then took the weakest master
that brought the earliest data array to the tags (BUFx8); after route its
SRAMs arrived from 201.2 ps and at 208.9 ps on average at SS inside the
quadrant (release 1.4: 202.1 and 206.4 ps), with the end banks of each
channel up to 17 ps after the middle ones. A delay buffer in front of the near gates alone was tried at the clock
stage and rejected by it, since any buffer of the kit put them 20 ps behind
the ends. The quadrant's own skew over every flop and SRAM clock pin is budgeted at
93 ps at SS, the figure that flat timing measured in each copy of release
1.4's quadrant (84.9 ps in the quadrant's own final report). An earlier
budget of 75 ps left out the two ends that the design sets on purpose: the
SRAMs are clocked about 50 ps ahead of the mean register for the paths that
start at them, and the registers behind the wide clock gates, with the late
captures of the tight inputs, arrive up to 45 ps after it. That leaves
7 ps of the 100 ps across both levels for the offset between the quadrant
rows and the top's taps (5.5 ps in release 1.4). In release 1.6 flat timing measures
79.6 to 79.7 ps in each copy at SS, and 92.9 ps across both levels. In the
second release run of release 1.5, with the SRAMs 16.5 ps earlier, it
measured 94.5 to 94.6 ps in each copy, 1.6 ps over this budget, and 97.4 ps
across both levels; the latest sink there is each quadrant's
``rd_valid_q[0]``, a late capture 29.6 ps after its latest other register.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Budget at the slow corner
     - Figure
     - Holds for
   * - Insertion delay, pin to every flop and macro
     - 600 ps
     - Both levels together
   * - Top trunk, corner pin to a quadrant clock pin
     - 300 ps
     - About 360 um of trunk to the farthest tap
   * - Quadrant tree, clock pin to every flop and macro
     - 300 ps
     - Up to about 170 um of Manhattan distance from the pin
   * - Skew inside a quadrant
     - 93 ps
     - SRAMs early for their paths, gated registers late
   * - Offset of the quadrant rows and the top's taps
     - 7 ps
     - Both rows and the spine's registers
   * - Skew across both levels
     - 100 ps
     - Every flop and macro of ``clk``

Balanced so, the spine's port registers and the quadrant's port registers
see the same arrival, and hold between them is closed with the minimum port
delays below. ``hclk`` gets a plain tree from its pin
beside the AHB-Lite pins. Wide data registers are clock gated with the kit's
ICG cell behind ``l1d_clock_gate``, whose test enable is ``scan_en``.

Each data array clock pin has a gate of its own behind
``l1d_sram_clock_gate``, 32 in each quadrant, with ``scan_en`` as test
enable. The kit's charge for an array clock edge does not depend on the
array's enables, and in release 1.4 the 136 array clock pins on the free
clock were about 338 mW of the cache's 372.4 mW. The gates use ICGx5,
whose output slew into one 25 fF pin is about 43 ps at the typical corner,
where the smallest ICG gives about 190 ps. Every enable is a register
output or a few gates behind one, so the gates' enables have most of the
period.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Gate enabled by
   * - Data array ``rclk``
     - The array's read enable (``ren_in``): a load port's bank, or a direct
       data read, from the quadrant's input registers.
   * - Data array ``wclk``
     - The registered write decode of the array's bank: both enabled ways of
       the bank for a store, the way and bank for a reload beat or a direct
       data write. A store's way is known only from the tag compare late in
       the cycle of the write, so its hit stays on the array's ``wen_in``.
   * - Tag array ``clk``
     - Not gated. The tag arrays start the quadrant's worst path, and the
       load stream reads them on most cycles.

A gate is open on every edge at which its array's enable is set, and the
arrays keep ``ren_in`` and ``wen_in``, so an array sees the same accesses
as on a free clock. A read and a write of one row at one edge still return
the old word, and the forwarding in the channel replaces the written bytes.

Timing budgets
==============

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Ports
     - Input delay
     - Output delay
     - Left inside, after 35 ps setup uncertainty
   * - Load and store inputs, ``st_ready``
     - 445 ps
     - 555 ps
     - 631 ps in, 521 ps out
   * - Load responses
     -
     - 555 ps
     - 521 ps
   * - Reload and write-through links
     - 610 ps
     - 610 ps
     - 466 ps in and out
   * - AHB-Lite on ``hclk``
     - 1.0 ns
     - 1.0 ns
     - 965 ps of the 2.0 ns period
   * - Scan ports, and every port in ``shift``
     - 30%
     - 30%
     - 70% of the period

Quadrant port budgets
---------------------

Every quadrant port is registered inside the quadrant, but many spine
registers launch into a quadrant input through the spine's logic, so the
arrivals differ widely from port to port. Each input
therefore has its own budget, taken from the spine's paths in the assembled
top. The earliest arrival at FF is the spine register's clock-to-output
plus the channel wire, plus the offset of that register's clock from the
quadrant's mean, which the top's tree sets. The latest arrival at SS adds
the spine's logic. Both are counted from the mean clock arrival of the
quadrant's flops in the same placement, and the worst of the four
placements is taken, so one set of constraints holds mirrored or not.

The minimum input delay is the earliest arrival less 10 ps, rounded down
to 5 ps, and never below 20 ps (``scan_in``, which reaches the quadrant at
12.6 ps, gets 5 ps). The maximum is the latest arrival plus 10 ps, rounded
up to 10 ps, and never below 70% of the period (778 ps). In ``shift`` every
maximum is 70% of its period.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Inputs
     - Earliest at FF (ps)
     - Latest at SS (ps)
     - Minimum delay (ps)
     - Maximum delay (ps)
   * - ``cfg_way_disable``
     - 39.6
     - 469.4
     - 25
     - 778
   * - ``rd0_bank_mask``
     - 47.9
     - 377.9
     - 35
     - 778
   * - ``rd0_offset``
     - 35.4
     - 363.1
     - 25
     - 778
   * - ``rd0_set``
     - 26.8
     - 404.0
     - 20
     - 778
   * - ``rd0_size``
     - 48.4
     - 296.3
     - 35
     - 778
   * - ``rd0_tag``
     - 46.0
     - 400.7
     - 35
     - 778
   * - ``rd0_valid``
     - 130.7
     - 966.5
     - 120
     - 980
   * - ``rd1_bank_mask``
     - 40.5
     - 400.8
     - 30
     - 778
   * - ``rd1_offset``
     - 57.9
     - 435.8
     - 45
     - 778
   * - ``rd1_set``
     - 25.5
     - 390.4
     - 20
     - 778
   * - ``rd1_size``
     - 79.6
     - 295.1
     - 65
     - 778
   * - ``rd1_tag``
     - 61.4
     - 400.3
     - 50
     - 778
   * - ``rd1_valid``
     - 105.9
     - 970.8
     - 95
     - 990
   * - ``rst_n``
     - 29.5
     - 347.7
     - 20
     - 778
   * - ``scan_in``
     - 12.6
     - 649.3
     - 5
     - 778
   * - ``wr_bank``
     - 30.0
     - 335.2
     - 20
     - 778
   * - ``wr_be``
     - 57.1
     - 835.1
     - 45
     - 850
   * - ``wr_data``
     - 37.1
     - 901.5
     - 25
     - 920
   * - ``wr_half``
     - 73.5
     - 641.3
     - 60
     - 778
   * - ``wr_kind``
     - 46.3
     - 665.8
     - 35
     - 778
   * - ``wr_poison``
     - 55.6
     - 935.5
     - 45
     - 950
   * - ``wr_select``
     - 37.4
     - 900.0
     - 25
     - 920
   * - ``wr_set``
     - 59.3
     - 764.1
     - 45
     - 780
   * - ``wr_tag``
     - 48.8
     - 756.6
     - 35
     - 778
   * - ``wr_valid``
     - 46.4
     - 850.5
     - 35
     - 840
   * - ``wr_way``
     - 48.6
     - 936.4
     - 35
     - 950

``wr_valid`` is the enable of the port clock gate, whose clock pin sits
near the root of the quadrant's tree, so its maximum binds the gate's
setup. The quadrant applies every budget from the clock arrival of a
reference register, which its derates put 16.9 ps after the mean at SS
for a maximum. The maximum of ``wr_valid`` is therefore measured in that
frame, in flat timing of the second top build with the quadrant of commit
2dc03e2 (latest arrival 827.3 ps after the reference register's late
arrival, over the four placements), with the same 10 ps of margin and
rounding.

Three inputs leave the quadrant little more than its port buffer and one
gate: ``rd0_valid`` and ``rd1_valid`` (980 and 990 ps, into the read valid
registers through one AND gate) and ``wr_valid`` (840 ps, into the port
clock gate's enable). The ungated registers are balanced against the mean
at FF, for the inputs' hold, and came out 20 to 45 ps ahead of the reference
register at SS, and the port clock gate hangs near the root of the tree; no
repair of a path of one gate can make that up. The quadrant's clock stage
therefore gives each register or clock gate that captures one of these
inputs a clock buffer of its own in front of its clock pin while its setup
slack at SS, estimated after placement, is under 30 ps, about 20 ps of which
routing took on these paths. A clock gate's buffer moves its whole gated
tree (288 registers for the port gate). A buffer that would put a register,
or the latest register below a gate, more than 45 ps after the mean clock
arrival of the quadrant's registers at SS is taken out again, which leaves
10 ps of the 55.5 ps that a port register may stand from that mean for
routing, and bounds the growth of the quadrant's skew within the 100 ps
across both levels.

The clock stage adds these buffers whole and on estimates from placement,
so after route the captures can stand apart from the rest of the tree. In
release 1.3 the read valid registers were clocked 6.7 and 4.3 ps after the
latest other register at SS (291.3 and 289.0 ps against 284.6 ps), and so
set the quadrant's part of the skew across both levels, which flat timing
missed by 0.2 ps. The quadrant's ECO stage therefore trims each capture
that comes later than the latest register outside the captures, less 1 ps
for the change of wiring: one of its buffers, or two if one is not enough,
takes the buffer master that brings it under that bound with the most setup
slack. Where the setup slack then falls under the ECO's 10 ps margin, each
cell of the capture's worst setup path takes its SLVT twin while that gains
slack and hold keeps its margin. On release 1.3's repaired quadrant,
``rd_valid_q[0]`` went to 283.3 ps (one BUFx12 to BUFx6f, setup 30.1 to
22.7 ps at the ECO's estimate) and ``rd_valid_q[1]`` to 283.0 ps (one
BUFx12 to BUFx3, then its port buffer and AND gate to SLVT, setup 15.2 to
17.7 ps). The quadrant's spread at SS went from 92.1 to 84.9 ps, its latest
register is now ``align_data[382]_reg`` (284.6 ps), and its port registers
stand at most 54.6 ps from their mean (55.1 ps before). These figures are
from the quadrant's own final report in the build of release 1.4, on the
typical-only SRAM views, and are estimates.

Since the gated quadrant, a trim must also leave the block's worst setup
slack no lower than before or than the 10 ps margin: trimming the port
clock gate's buffer once took 6 ps from an input register below the gate,
whose own data pin the trim had not timed. Before the trims, the ECO stage
tries each clock buffer on the path to the latest register outside the
captures with each stronger master, and keeps the swap that narrows the
spread most, under the same guard for setup and hold. Its delay cells are
stepped down on every setup path under the 10 ps margin, not only on
failing ones, since its estimate reads no wire on a net that it has just
made: an HB4xp67 that it put on input ``wr_data[33]`` passed that estimate
and missed setup by 13.9 ps after route with 47.2 ps of hold slack. A
driver on a setup path under the margin whose output slew at SS is over
100 ps and whose net has at most two loads gets a BUFx6f beside it, which
takes the long wire (run record Quadrant with gated array clocks).

``scan_en`` is held by case analysis in both modes and keeps 20 and
778 ps. The figures come from flat timing of the top's second build with
the quadrant it was built on, both with extracted parasitics, and rest on
the typical-only SRAM views, so they are estimates. On average the
spine's flops are clocked about 13 ps ahead of the quadrant's at FF and
16 ps ahead at SS.

The outputs keep a maximum of 70% of the period and a minimum of 0 ps. In
the same flat timing the spine needed at most about 320 ps after a data
output (``res0_data``, ``res1_data``) and about 570 ps after ``scan_out``,
and its shortest path after an output, counted the same way, was 30 ps.

Power grid and IR drop
======================

The kit's SRAM views charge a fixed energy for every clock edge, whatever
the enables say. In release 1.4, with every array clock free-running, the
72 SRAMs drew 339 mW of the cache's 372.4 mW at the typical corner on the
workload run, a quadrant about 91 mW. With the data arrays' clocks gated, a
quadrant draws 33.8 mW of its own on the same run (macros 27.8 mW, clock
tree 1.2 mW, the rest 4.8 mW), and the whole cache 143.6 mW against the
target of 200 mW, of which the top's own logic is 8.5 mW (clock tree
1.9 mW), in release 1.6's sign-off of both levels (run record Release run).
These figures rest on the typical-only SRAM views and are estimates.

For the static drop, sign-off adds 3 mW to each SRAM's own power, since a
gated array draws less than the requirement's 3 mW per SRAM on the
workload. Counted so, a quadrant draws 87.8 mW. A quadrant's data columns
with their channels (55.5 x 137.3 um holding 16 arrays) drew 79.5 mW in
release 1.4, 14.9 uA/um² in each rail, and the grid below is sized for
that density.

The static drop is held to 3% per rail, 21 mV at 0.7 V. The quadrant's
grid hangs below the top's, so their drops add, and the limit is shared as
1% (7 mV) inside the quadrant and 2% (14 mV) at the top.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - Quadrant
     - M1 and M2 rails, M5 strap pairs every 2.7 um kept clear of the macro
       edges and tapping the SRAMs' M4 supply stripes, M6 strap pairs every
       5.4 um across the whole block. The M6 straps are the supply pins.
   * - Top
     - Rails with M5 and M6 strap pairs every 10.8 um in the spine, channel
       and strips, M7 straps every 21.6 um, M7 stubs every 5.4 um over the
       quadrants down to their M6 pins, an M8 mesh and M9 straps.

The top is fed, as by the core's bumps, at points on the M9 straps of each
rail, 35 um apart in both directions, 63 bumps for VDD and 64 for VSS. A
bump's 16 um pad lies along its strap, so between two bumps of one strap
11.5 um of strap on either side carry the current of their share of the
bump cell. Over the quadrants the current runs across the rows in M8, in
parallel with the quadrant's M6 pins, and along the columns in M9, in
parallel with the M7 stubs. The M7 stubs are at the widest width that the
kit's M7 width table allows (0.544 um) and at the pitch of the quadrant's
M6 straps, so that each stub crosses every strap of its rail. M8 and M9
are at the deck's maximum width of 2 um, so the M8 pitch is what sets the
drop across the rows.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Layer, direction
     - Straps of one rail
     - Sheet of one rail (ohm/sq)
     - Span (um)
     - Drop at 14.9 uA/um² (mV)
   * - M9, along the columns
     - 2.0 um every 35 um (was 1.6)
     - 7.0 (was 8.8)
     -
     -
   * - M7 stubs, along the columns
     - 0.544 um every 5.4 um
     - 4.0
     -
     -
   * - M9 and M7 together
     -
     - 2.5 (was 2.7)
     - 11.5
     - 2.5 (was 2.7)
   * - M8, across the rows
     - 2.0 um every 8.75 um (was 1.6 every 17.5)
     - 1.75 (was 4.4)
     -
     -
   * - Quadrant M6 pins, across the rows
     - 0.288 um every 5.4 um
     - 7.1
     -
     -
   * - M8 and M6 together
     -
     - 1.4 (was 2.7)
     - 17.5
     - 3.2 (was 6.2)
   * - V6, stub to quadrant strap
     - 6 cuts a crossing, one crossing per 29 um²
     - 1.4 ohm a crossing
     -
     - 0.6

The sheet of one rail is the layer's 0.4 ohm/sq times the pitch over the
width, and the drop along a span L is J L² R / 2. The via arrays between M7,
M8 and M9 fill each crossing at the kit's cut pitch and add less than 0.2
mV. The hand figures leave out the crowding of current near the pads, so
the IR runs at both levels, not these figures, measure the drops against
their shares. Sign-off spreads a quadrant's power evenly over its supply
pins, which reads the quadrant's mean density (9.2 uA/um²) rather than the
data columns'.

With each quadrant at an estimated 90.9 mW, sign-off's drop on the second
top build was 2.12% on VDD (14.9 mV, at ``u_quad1``) and 1.87% on VSS
(13.1 mV, at ``u_quad1``). On the routed third build, whose floorplan has
this grid, it was 1.27% on VDD (8.9 mV at a clock tap beside the upper
quadrants) and 1.25% on VSS (8.8 mV at a response register by the bottom
edge). The quadrants' own pins are then at 8.7 and 7.7 mV, and the worst
point lies in the spine.

The gated quadrant, with 3 mW added to each SRAM, dropped 0.37% on VDD
and 0.36% on VSS in its own sign-off (second ECO attempt), against 0.43%
and 0.44% in release 1.4. The top's drop on it has not been run.

Scan
====

Scan replaces every flop except the synchronizer stages. Every chain
reaches the top-level pins.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Chains
     - Pins
     - Clock
   * - 8 in each quadrant
     - ``scan_in[8q+7:8q]``, ``scan_out[8q+7:8q]``
     - ``clk``
   * - 7 of the top
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - ``clk``
   * - 1 of the top
     - ``scan_in[39]``, ``scan_out[39]``
     - ``hclk``

That is 40 chains and 40 pins in each direction, on the left and right
edges beside the channel, plus ``scan_en``. Shift runs at 100 MHz with
``scan_en`` held at 1.

Threshold voltage
=================

Cells are LVT. Timing repair may swap cells to SLVT up to 32% of the cells
at each level, and no level is synthesized in SLVT.

Cell budget
===========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Level
     - Cells
   * - Quadrant
     - about 22,000, 88,000 for four
   * - Top (spine)
     - about 14,000
   * - Total
     - about 102,000 and 72 SRAMs

Protocol models
===============

Two Murphi models in ``model/protocol`` check the reload, write-through and
store protocol. ``make model`` generates their verifiers with rumur,
compiles them with ``gcc -O2 -mcx16``, runs each configuration with a
300 s limit and fails on any error, time-out or missing tool. It runs
outside CI.

The message model (``links.m``) has one set with two ways and two lines, a
store queue of three places that stands for the store input register and
the two-place store queue, the gather buffer and the two-place
write-through queue, and an L2 that takes write-through beats and presents
reloads of either line in either order of halves. Each rule is one
message or step, and a message that its receiver does not expect is an
error. Core resets and way-disable changes can happen at any point.

The pipeline model (``pipeline.m``) advances one clock edge per rule with
the cycle numbering of the Interface Specification (section Cycle timing).
A request sampled at edge E0 has its slot in cycle 1, tags are read and
written at E2, data is read at E2 and written at E3, and a load reading at
the same edge as a write takes the written bytes.
It holds tag and data arrays of two ways in one or two sets, the store
input register and store queue, the slot priority, the fill window with
its held tag row, poison, the walk, way disable and the ready registers,
with only the stalls and bypasses of the Interface Specification.

Both models check the same properties.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Data
     - A load that hits returns the newest value that the load-store unit
       stored to that byte before the load, or is replayed. A fill installed
       valid holds the newest data.
   * - Order
     - Every write-through beat holds the oldest stores still in the cache,
       and a merge joins the store right after the entry's youngest one.
       With no store to a byte held in the cache, the L2 holds the newest
       value of that byte.
   * - Uniqueness
     - No line is valid in two ways of a set.
   * - Protocol
     - No first beat while a fill is open, no lone last beat except after a
       core reset or a dropped first beat, no last beat of another line, no
       store accepted beyond the store queue.
   * - Progress
     - The message model must be able to drain from every state (liveness).
       In the pipeline model a cycle without new requests must change the
       state of a cache that is not drained.

Decisions made in the models
----------------------------

* Data is tracked for one byte (byte 0 of half 0 of line 0). Lines are
  symmetric, so one byte stands for every byte, and two values are enough
  to tell a stale byte from the newest.
* The L2 builds a reload's data when the first beat is first presented,
  which is the oldest data the L2 side of the poison rule allows.
* A core reset loses the stores held in the cache, so the newest value of
  a byte restarts from the L2.
* In the pipeline model a load of the observed byte is presented in every
  cycle, since loads change no state, and the gather buffer and
  write-through queue are one FIFO of one place, so that a store can wait
  for a place while a load meets it.
* The round-robin pointer chooses the victim, and a walk clears one row
  per slot.

What the models leave out
-------------------------

The models leave out the second load port and bank conflicts (replay rule
4), byte alignment and load sizes, the second tag copy and parity, array
accesses and the AHB-Lite port, the quadrant structure (all ways are one
array), and throughput. The walk is one row per set of the model rather
than 128 or 129 rows. To stay within five minutes the pipeline model runs
in two configurations: one set with two stores in flight and core resets,
and two sets with one store in flight, core resets and way-disable changes.
The message model holds at most three stores in the cache.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Run
     - Configuration
     - States
     - Time
   * - ``links_gather1``
     - Message model, gather depth 1
     - 1,286,372
     - 17 s
   * - ``links_gather2``
     - Message model, gather depth 2
     - 1,573,028
     - 25 s
   * - ``pipeline_two_sets``
     - Two sets, one store, resets and way disable
     - 2,973,750
     - 132 s
   * - ``pipeline_one_set``
     - One set, two stores, resets
     - 2,388,545
     - 92 s

Each run passes. ``make model`` also runs three drafts of the rules that
the models rejected and requires each to fail: the poison state cleared by
a core reset (message model, a stale fill installed valid), the mask
applied before its walk, and the fill's victim way guarded for stores of
every set (pipeline model, a load returns a stale byte). The times are from
two threads on the project's build machine.

Verification plan
=================

The Interface Specification and the reference model (``model/``) come
before the RTL. The self-checking testbench ``tb/l1d_tb.sv`` drives both
load ports, the store port, an L2 model on both links with random
backpressure and an AHB-Lite master, and checks every response against the
reference model. Each run ends in ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained mixed traffic. Prints ``FIGURE load_bytes_per_cycle``
       (goal 64), ``FIGURE stores_per_cycle`` (goal 1.0) and the load
       latency of each quadrant (6 cycles), and gives the activity for
       power.
   * - ``+test=loads``
     - Paired loads of every size, bank conflicts, paired loads 8 KB apart
       hitting both ways of every quadrant
   * - ``+test=stores``
     - Forwarding, loads behind waiting stores, store streams with idle
       cycles and write-through backpressure
   * - ``+test=fills``
     - Back-to-back reloads to one set, loads after each beat, duplicate
       lines, lone last beats
   * - ``+test=poison``
     - Every holding place of a store against a reload
   * - ``+test=repair``
     - Way-disable changes in traffic and between beats, planted entries in
       disabled ways
   * - ``+test=parity``
     - Parity errors planted in one tag copy, counts and clear
   * - ``+test=array``
     - Array reads and writes in traffic, tag writes during a fill
   * - ``+test=core_reset``
     - Core reset alone in traffic, between beats, as a beat is offered,
       and an access in the first cycle after release
   * - ``+test=fabric_reset``
     - Fabric reset alone with a way disabled, an AHB-Lite access right
       after release, then both resets together
   * - ``+test=random +seed=1``
     - Constrained random traffic on every port
   * - ``+test=random +seed=2``
     - The same with another seed and heavier backpressure

Cases from the models
---------------------

Each counterexample of the models and each collision that they exercise is
a testbench case in the run named.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Case
   * - ``+test=core_reset``
     - Hold ``rl_ready`` low with a way-disable change waiting for its walk,
       present the first beat of line X while a store to X waits in the
       write-through queue, let the L2 take the store, assert ``rst_n``,
       then complete the reload with data built before the store. A load
       of X must miss, because the first fill after a core reset is
       installed invalid.
   * - ``+test=core_reset``
     - Core reset between the two beats of a reload. The lone last beat is
       accepted and dropped after the walk. The next reload is installed
       invalid, as the first fill after every core reset is, and a second
       fill of its line installs it valid with its own data.
   * - ``+test=repair``
     - Line Y valid in global way w, a fill of another set open with its
       last beat held back, a store to Y with a new value, way w disabled
       and enabled again while the fill is still open. A load of Y must
       not return the old bytes before or after the walk.
   * - ``+test=repair``
     - Way-disable change between two beats. The fill completes in the
       victim chosen under the old mask and the walk then clears it.
   * - ``+test=repair``
     - All ways disabled. Both beats are accepted and nothing is written.
   * - ``+test=stores``
     - A store to set s hitting way w while a fill of another set with
       victim way w is open. The store's bytes are written, and a later
       load returns them.
   * - ``+test=stores``
     - Store and load of one set and half line presented in the same cycle
       while the gather buffer and write-through queue are full and
       ``wt_ready`` is low. The load is replayed until the store has had
       its slot, then returns the store's bytes.
   * - ``+test=stores``
     - Store followed by a load of the same byte in the next slot. The load
       returns the store's bytes by forwarding.
   * - ``+test=stores``
     - Stores A (line L, half 0), B (L, half 1) and C (L, half 0), with an
       idle cycle before C and the write-through link stalled. The L2
       receives A, B and C in that order with C's bytes.
   * - ``+test=fills``
     - A store to the old line of the victim way while a fill of its set
       is open. The store does not write the victim, the old line is
       evicted, and the L2 gets the store.
   * - ``+test=fills``
     - A reload of a line already valid in another way. The last beat
       invalidates the other copy.
   * - ``+test=fills``
     - Back-to-back reloads to one set and a load in the slot after each
       last beat, which returns the new line by forwarding.
   * - ``+test=poison``
     - First beat presented while the walk holds ``rl_ready`` low, with a
       store to its line that leaves for the L2 before the beat is
       accepted. The fill is poisoned.
   * - ``+test=poison``
     - Write-through beat of line X taken by the L2 in the first cycle in
       which a reload of X is presented. The fill is poisoned.
   * - ``+test=poison``
     - Store to X in the store input register when the first beat of X is
       accepted. The fill is poisoned.

Sign-off checks
---------------

``signoff`` with ``signoff/l1d_quad.toml`` and ``signoff/l1d.toml`` checks
the testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, setup and hold in both modes at the slow and fast
corners with extracted parasitics and 5% OCV, port budgets and skew,
slew, capacitance and fanout, placement, routing, antennas, the power
grid and static IR drop, DRC and LVS. The project's own scripts add a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing of the assembled top
with the quadrant netlists and parasitics, the sum of both levels' IR
drops per rail against 3%, and a check of the placed design against the
floorplan and scan targets in CI.

Two own checks cover the data arrays' clock gates. The SRAM clock bench
(``tests/sram_clock_tb.sv``, ``make sram-clock``) drives the quadrant's RTL
and counts every array clock edge against the operations of the Interface
Specification: no edge on idle cycles, one ``rclk`` edge at each array of
a bank that a load reads, one ``wclk`` edge at each array that a store,
reload beat or direct write may write, and every clock in scan shift. It
catches a write gate whose enable is held at 1, which changes no array
access and so survives the testbench's mutants. ``make sram-gates`` reads
the routed quadrant's netlist and fails unless each data array clock pin
has its own gate and the gates clock nothing else.
