=======================================
Diamantina-L1D Interface Specification
=======================================

Diamantina-L1D (``l1d``) is the 64 KB L1 data cache of a server core. It is
8-way set-associative with 128 sets of 64-byte lines, store-through to the
L2, and takes 43-bit physical addresses. Four quadrants (``l1d_quad``) of two
ways each stand around a spine that holds the port registers, the slot logic,
the gather buffer and the link registers. The cache runs on the core clock
``clk`` at 900 MHz, and its register port runs on the fabric clock ``hclk``
at 500 MHz, asynchronous to ``clk``. Each ``clk`` cycle carries at most one
operation into the quadrants: a pair of loads, one store, one reload beat,
one direct array access or one row of the tag clear walk. Every load gets a
response six cycles after it is sampled, from whichever quadrant holds the
line.

Conventions
===========

Cycle n is the ``clk`` cycle that ends with rising edge n, so a signal
presented in cycle n is sampled at edge n. The slot of an operation is the
cycle in which the spine decides it and drives it to the quadrants, which
sample it at the edge that ends the slot. Operations act on the arrays in
slot order, and every operation sees the effect of every operation in an
earlier slot.

Address bits 42 to 13 are the tag, bits 12 to 6 the set, bits 5 to 3 the
8-byte bank and bits 2 to 0 the byte. Bit 5 names the half line. Quadrant q
(instance ``u_quadq``) holds global ways 2q and 2q+1 as its ways 0 and 1.
Byte i of a half line is carried in bits [8i+7:8i] of ``st_data``,
``rl_data`` and ``wt_data`` and is enabled by bit i of ``st_be`` and
``wt_be``.

Ports of l1d
============

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 66

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns in function, 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low. Asserts asynchronously and is released
       through a two-flop synchronizer on ``clk``.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2.0 ns in function, 10 ns in scan shift.
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric domain reset, active low, synchronized on ``hclk`` in the same
       way.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of every clock gate. Held at 0
       in function.
   * - ``scan_in``
     - in
     - 40
     - shift
     - Chain inputs. Bits 8q+7 to 8q belong to quadrant q, bits 38 to 32 to
       the spine's ``clk`` chains and bit 39 to its ``hclk`` chain.
   * - ``scan_out``
     - out
     - 40
     - shift
     - Chain outputs with the same numbering. Driven by the stitched chains
       of the netlist and tied to 0 in the RTL.

Both clocks must run while their reset is asserted, because every flop
behind a synchronizer takes its reset at a clock edge. Each reset must be
held low for at least two edges of its own clock.

Load ports
----------

Port p (p = 0, 1) has the following pins. Both ports are identical except
for the bank conflict rule.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 8 60

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ldp_valid``
     - in
     - 1
     - ``clk``
     - A load is presented. Loads have no ready and are sampled at every edge.
   * - ``ldp_addr``
     - in
     - 43
     - ``clk``
     - Byte address, naturally aligned to the load size.
   * - ``ldp_size``
     - in
     - 3
     - ``clk``
     - Log2 of the byte count, 0 (1 byte) to 5 (32 bytes). Values 6 and 7
       are not allowed.
   * - ``ldp_resp_valid``
     - out
     - 1
     - ``clk``
     - Response of the load sampled six edges earlier. It qualifies
       ``ldp_resp_hit``, ``ldp_resp_replay`` and ``ldp_resp_data``, which
       have no meaning while it is 0.
   * - ``ldp_resp_hit``
     - out
     - 1
     - ``clk``
     - The load hit and the data is valid.
   * - ``ldp_resp_replay``
     - out
     - 1
     - ``clk``
     - The load was not performed and must be presented again.
   * - ``ldp_resp_data``
     - out
     - 256
     - ``clk``
     - Loaded bytes from bit 0 upward, zero above the load and zero on a
       miss or replay.

Store port
----------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 66

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``st_valid``
     - in
     - 1
     - ``clk``
     - A store is presented. It is accepted at an edge at which ``st_valid``
       and ``st_ready`` are both high.
   * - ``st_addr``
     - in
     - [42:5]
     - ``clk``
     - Half-line address.
   * - ``st_data``
     - in
     - 256
     - ``clk``
     - Store bytes of the half line.
   * - ``st_be``
     - in
     - 32
     - ``clk``
     - Byte enables. Any pattern is allowed.
   * - ``st_ready``
     - out
     - 1
     - ``clk``
     - Register output, gated by the synchronized core reset.

Reload link
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 66

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rl_valid``
     - in
     - 1
     - ``clk``
     - The L2 presents a reload beat. It is accepted at an edge at which
       ``rl_valid`` and ``rl_ready`` are both high.
   * - ``rl_addr``
     - in
     - [42:5]
     - ``clk``
     - Line address and, in bit 5, the half that the beat carries.
   * - ``rl_last``
     - in
     - 1
     - ``clk``
     - 0 on the first beat of a line, 1 on the second.
   * - ``rl_data``
     - in
     - 256
     - ``clk``
     - The half line.
   * - ``rl_ready``
     - out
     - 1
     - ``clk``
     - Register output, gated by the synchronized core reset.

Write-through link
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 66

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``wt_valid``
     - out
     - 1
     - ``clk``
     - A write-through beat is offered. It is taken at an edge at which
       ``wt_valid`` and ``wt_ready`` are both high.
   * - ``wt_addr``
     - out
     - [42:5]
     - ``clk``
     - Half-line address.
   * - ``wt_data``
     - out
     - 256
     - ``clk``
     - Gathered bytes. Bytes without an enable are 0.
   * - ``wt_be``
     - out
     - 32
     - ``clk``
     - Byte enables, the union of the gathered stores' enables.
   * - ``wt_ready``
     - in
     - 1
     - ``clk``
     - The L2 takes the beat. It may be high or low in any cycle.

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 64

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address of the register.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Only NONSEQ and SEQ start a transfer. IDLE and BUSY are ignored.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Must be 2 (word).
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, valid in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The previous transfer on the bus has completed.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data, valid in the last cycle of the data phase.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Low while the slave inserts wait states.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR.

Ports of l1d_quad
=================

The quadrant is one hardened block used four times, the right pair mirrored.
All its signal pins are on the edge that faces the spine. Every input is
sampled by a port register at edge k, and every output is a register loaded
at edge k+3 with the result of the operation sampled at edge k. All pins are
on ``clk`` except the scan pins in shift. Pins named with p exist once for
each lookup port (p = 0, 1).

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a spine register one edge behind
       the spine's own synchronized reset.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock gate test enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Chain inputs and outputs. ``scan_out`` is 0 in the RTL.
   * - ``cfg_way_disable``
     - in
     - 2
     - Bit w disables way w of the quadrant. Sampled with the other inputs.
   * - ``rd0_valid``, ``rd1_valid``
     - in
     - 1
     - A load lookup on port p in this slot. Never asserted with a replayed
       load. When both ports touch one bank in different rows, port 0 reads
       that bank and port 1's data is undefined. The spine replays port 1 in
       that case.
   * - ``rdp_set``
     - in
     - 7
     - Address bits 12 to 6.
   * - ``rdp_tag``
     - in
     - 30
     - Address bits 42 to 13.
   * - ``rdp_bank_mask``
     - in
     - 8
     - Banks that the load touches, 1, 2 or 4 within one half line.
   * - ``rdp_offset``
     - in
     - 6
     - Address bits 5 to 0.
   * - ``rdp_size``
     - in
     - 3
     - Log2 of the byte count.
   * - ``wr_valid``
     - in
     - 1
     - A write-bus operation in this slot. While it is low the other
       ``wr_`` inputs are ignored, whatever they hold.
   * - ``wr_kind``
     - in
     - 3
     - Operation, encoded in the table below.
   * - ``wr_set``
     - in
     - 7
     - Row.
   * - ``wr_tag``
     - in
     - 30
     - Line tag of a store or a fill.
   * - ``wr_select``
     - in
     - 1
     - This quadrant is the target of a fill or an array access, or holds the
       way that a store must not write.
   * - ``wr_way``
     - in
     - 1
     - Way within the quadrant. For a tag array access it selects the copy.
   * - ``wr_half``
     - in
     - 1
     - Half line of a store or a fill beat (address bit 5).
   * - ``wr_bank``
     - in
     - 3
     - Bank of a data array access.
   * - ``wr_data``
     - in
     - 256
     - Half line of a store or a fill beat. An array write uses bits 63 to 0.
   * - ``wr_be``
     - in
     - 32
     - Byte enables of a store. Fills write every byte whatever its value.
   * - ``wr_poison``
     - in
     - 1
     - With a fill's last beat, the new entry is installed invalid.
   * - ``res0_hit``, ``res1_hit``
     - out
     - 2
     - Per-way hit of port p.
   * - ``res0_perr``, ``res1_perr``
     - out
     - 2
     - Per-way tag parity error seen by port p's lookup in tag copy p.
   * - ``res0_data``, ``res1_data``
     - out
     - 256
     - Aligned load bytes from bit 0, zero above, and zero unless this
       quadrant hits. An array read returns its word on ``res0_data[63:0]``
       of the target quadrant.

Write-bus operations
--------------------

For an operation sampled at edge k, the tag arrays are read or written at
edge k+1, the data arrays are read at edge k+1 and written at edge k+2, and
the results leave at edge k+3. A read at edge k+2 of a row written at that
edge returns the written bytes by forwarding, so a load in the next slot
sees every data write.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Code
     - Operation
     - Effect
   * - 0
     - Store
     - Every quadrant reads row ``wr_set`` of both tag copies and compares
       ``wr_tag``. An enabled way whose entry matches with good parity in
       either copy has the four banks of half ``wr_half`` written with
       ``wr_data`` under ``wr_be``. When ``wr_select`` is 1, way ``wr_way``
       is not written. Parity errors are reported on ``res0_perr`` for copy 0
       and ``res1_perr`` for copy 1, with no hit and zero data.
   * - 1
     - Fill first beat
     - The target quadrant writes half ``wr_half`` of way ``wr_way``. Every
       quadrant reads row ``wr_set`` of tag copy 0 and holds it for the last
       beat. No parity error is reported.
   * - 2
     - Fill last beat
     - The target quadrant writes its data half as for the first beat. Every
       quadrant that holds a row from a first beat writes that row back into
       both copies. In the target quadrant way ``wr_way`` gets the new entry
       (valid unless ``wr_poison``), and in every quadrant any other way whose
       held entry is valid with tag ``wr_tag`` is invalidated. A quadrant
       with no held row writes nothing.
   * - 3
     - Data array read
     - The target quadrant reads way ``wr_way``, bank ``wr_bank``, row
       ``wr_set`` and returns it on ``res0_data[63:0]``.
   * - 4
     - Data array write
     - The target quadrant writes ``wr_data[63:0]`` to that word.
   * - 5
     - Tag array read
     - The target quadrant reads row ``wr_set`` of copy ``wr_way`` and
       returns the raw 64-bit row on ``res0_data[63:0]``.
   * - 6
     - Tag array write
     - The target quadrant writes ``wr_data[63:0]`` to row ``wr_set`` of copy
       ``wr_way`` only.
   * - 7
     - Clear row
     - Every quadrant writes zeros to row ``wr_set`` of both copies.

Array accesses (codes 3 to 6) reach a disabled way in the same way as an
enabled one.

Tag row
-------

A tag row holds both ways of the quadrant. Each way's 32-bit entry holds the
tag, a valid bit and an even parity bit over the tag and the valid bit, so
the 32 bits of a good entry always have an even number of ones. An all-zero
row holds two invalid entries with good parity.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [29:0]
     - Way 0 tag (address bits 42 to 13)
   * - [30]
     - Way 0 valid
   * - [31]
     - Way 0 parity, the XOR of bits 30 to 0
   * - [61:32]
     - Way 1 tag
   * - [62]
     - Way 1 valid
   * - [63]
     - Way 1 parity, the XOR of bits 62 to 32

A way hits when it is enabled and its entry equals the valid entry for the
looked-up tag, which requires good parity. An entry with odd parity in an
enabled way misses and reports a parity error, whether its valid bit is set
or not. An
invalidated duplicate keeps its tag with the valid bit cleared and its parity
bit recomputed, and a poisoned fill writes its tag with the valid bit
cleared.

Loads
=====

Cycle timing
------------

A load sampled at edge n takes slot n+1 and is answered in cycle n+6, the
same for every quadrant.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register or array
     - Work in the cycle before the edge
   * - n
     - Load input registers
     - Request on the pins
   * - n+1
     - Quadrant port registers
     - Slot decision, replay, set and bank decode, bank conflict check
   * - n+2
     - Tag and data arrays
     - Array addresses
   * - n+3
     - Quadrant lookup registers
     - Tag compare with parity, way and half select per port, forwarding
   * - n+4
     - Quadrant output registers
     - Byte alignment and zero fill
   * - n+5
     - Response registers
     - OR of the four quadrants, hit and replay flags
   * - n+6
     - Load-store unit
     - Response on the pins

Response
--------

Every load sampled while the core domain is out of reset gets a response in
cycle n+6 unless ``rst_n`` is asserted before edge n+6. The response carries
exactly one outcome.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Outcome
     - ``hit``
     - ``replay``
     - ``data``
   * - Hit
     - 1
     - 0
     - The 2\ :sup:`size` addressed bytes from bit 0, zero above.
   * - Replay
     - 0
     - 1
     - Zero. The load had no effect and must be presented again.
   * - Miss
     - 0
     - 0
     - Zero. The load-store unit asks the L2 for the line outside this block.

A replayed load returns zero data even when its slot carried an array read.

Replay rules
------------

A load is replayed when any of the following holds in its slot. Port 0 is
replayed only by rules 1, 2, 3 and 5.

1. The slot goes to a reload beat, an array access or a store.
2. The tag clear walk owns the slot.
3. The load's set equals the set of an open fill. A fill is open from the
   cycle after its first beat's slot through its last beat's slot.
4. On port 1 only, both ports present a load in the same cycle, the two
   loads touch a common bank, and their sets differ. This holds even when
   port 0 is replayed by another rule.
5. A store accepted at the load's edge or earlier has not yet had its slot,
   and its address bits 12 to 5 equal the load's. Such a store is either in
   the store input register or in the store queue. The tag is not compared.

Together, rules 1 and 5 ensure that a load does not return bytes older than
a store accepted at the same edge or earlier.

Pairing
-------

Loads on both ports in one cycle share one slot. The banks that a load
touches follow from its size and address.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Size
     - Banks touched
   * - 0 to 3
     - Bank ``addr[5:3]``
   * - 4
     - Banks 2 ``addr[5:4]`` and 2 ``addr[5:4]`` + 1
   * - 5
     - The four banks of half ``addr[5]``

Two loads with no common bank pair whatever their sets. Two loads with a
common bank and the same set pair, and each port returns its own line, also
when the two lines are in the two ways of one quadrant. Port 1 is replayed
by rule 4 otherwise. The two ports sustain 64 bytes per cycle as long as the
loads pair and no other operation needs the slot.

Stores
======

Acceptance and store queue
--------------------------

An accepted store goes into the store input register and then, unless it takes the slot in the next cycle, into a two-place store
queue. The oldest waiting store bids for the slot and takes it when no
reload beat, array access or walk row has it and the gather buffer has a
place for it. Stores take their slots in acceptance order.

``st_ready`` is low while the core domain is in reset and in every cycle of
the tag clear walk. Otherwise it is high in a cycle when the stores that the
queue held after the previous edge, plus one if a store was accepted at that
edge, number at most one. A store in the input register and a store accepted
in that cycle therefore always find a place. With ``wt_ready`` high, one
store is accepted every cycle at every gather buffer depth.

Lookup and write
----------------

In its slot a store is sent to every quadrant, reads both tag copies of its
set and writes the four banks of its half line under ``st_be`` in every way
that matches with good parity in either copy. A store does not write a disabled
way. When the store's set equals the set of an open fill, it does not write
the fill's victim way, which holds the old line's tag and part of the new
line's data. Stores in other sets write that way normally. A store that
misses writes nothing, because stores do not allocate. Hit or miss, the store
enters the gather buffer in its slot.

Gather buffer
-------------

The gather buffer has ``GATHER_ENTRIES`` entries, with a range of 1 to 4.
Each entry holds a half-line address, 32 data bytes and 32 enables, and
leaves as one write-through beat. The default depth is 1, chosen by trial
synthesis of ``l1d`` with the quadrants as black boxes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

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

Entries are allocated and drained in order, and the youngest entry is the
last one allocated. The rules are as follows.

* A store merges into the youngest entry when its half-line address matches
  and that entry does not drain at the same edge. Merging ORs the enables,
  and the new store's enabled bytes replace the old ones.
* Otherwise the store allocates a new entry, which starts with the store's
  enables and with zero in every byte that is not enabled.
* The youngest entry is open in the cycle after a store went into it. It
  is closed from the cycle after a cycle in which no store went into it, and
  it closes at once when a store to another half line takes the slot. Every
  older entry is closed.
* The oldest entry drains into the write-through queue at an edge at which it
  is closed and the queue held at most one beat after the previous edge.
  A store to another half line can therefore close the youngest entry and
  let it drain at the same edge, and take the freed entry.
* A closed youngest entry that is still waiting for the queue takes a
  matching store by merging and is open again.

A store gets the slot only when it can merge or when an entry is free or
drains at the same edge. The cache holds at most ``GATHER_ENTRIES`` + 4
stores, which are two in the store input register and queue together, one
in each gather entry and two in the write-through queue.

Write-through queue
-------------------

Gather entries drain into a two-place write-through queue, whose head drives
the link. ``wt_valid`` is high while the head holds a beat and the core domain
is out of reset. ``wt_addr``, ``wt_data`` and ``wt_be`` stay stable from the
cycle in which ``wt_valid`` rises until the edge at which ``wt_ready`` is
sampled high, and ``wt_valid`` does not fall before that edge except in a
core reset. One beat can leave at every edge. ``wt_ready`` reaches only the
read side of the queue, and the gather buffer sees the queue's registered
occupancy. Beats leave in the order in which the stores took their slots,
which is the order in which they were accepted. The link keeps draining
during the tag clear walk.

Reloads
=======

Beats
-----

A reload is two beats of one line, a first beat with ``rl_last`` at 0 and a
second with ``rl_last`` at 1, carrying the two halves in either order. The
beats need not be in consecutive cycles. The line address is taken from the
first beat, and the second beat's ``rl_addr[5]`` names the half it writes, so
the L2 must send the other half of the same line. A kept beat takes the slot
in the cycle after it is accepted, ahead of every other operation.

``rl_ready`` is low while the core domain is in reset and in every cycle of
the tag clear walk. It is also low while a way-disable change waits to start
its walk, except while an open fill waits for its last beat.

The following beats are accepted and dropped. They take no slot and have no
effect.

* A last beat when no fill waits for one, as after a core reset between two
  beats.
* A first beat while a fill waits for its last beat. A conforming L2 never
  sends one.

Victim selection
----------------

Each set has a 3-bit round-robin pointer. The victim is the first enabled way
at or after the pointer, wrapping from way 7 to way 0. When the last beat
takes its slot the pointer moves to the victim plus one, modulo 8, whether
the fill is poisoned or not. The walk that follows a core reset sets every
pointer to 0, and a walk started by a way-disable change leaves the pointers
as they are.

When all eight ways are disabled, both beats are accepted, the first beat
takes its slot and opens the fill window as usual, and the last beat takes
its slot, but nothing is written and no pointer moves.

Fill writes and duplicates
--------------------------

The first beat writes its half line into the victim way and every quadrant
reads the set's tag row from copy 0. The last beat writes the other half
and, in every quadrant, writes back the row read at the first beat into both
tag copies.
The victim way gets the new entry, valid unless the fill is poisoned. Any
other way of the set in any quadrant that holds a valid entry with the same
tag is invalidated in the same write, so no line is present twice.

Fill window
-----------

A fill is open from the cycle after its first beat's slot through its last
beat's slot. The spine holds the fill's set, victim and line address for that
time. While a fill is open, loads to its set are replayed, stores to its set
do not write the victim way, tag array writes wait and a way-disable change
waits.

Poison
------

A fill is installed invalid (poisoned) when a store to its line, compared on
address bits 42 to 6, is held in the cache in any cycle from the first cycle
in which its first beat is presented (``rl_valid`` at 1 and ``rl_last`` at 0,
accepted or not) through the cycle in which its last beat is accepted. A
store is held when it is in the store input register, the store queue, the
gather buffer or the write-through queue. A store accepted at the
same edge as the last beat is outside the window, and its slot comes after
the fill is installed.

The cache keeps a match found for a first beat that the L2 withdraws before it
is accepted until the next last beat takes its slot, so the next fill is then
poisoned as well. A needless poison costs only a later miss.

A core reset sets the poison state, so the first fill completed after every
core reset is installed invalid. The L2 may have presented that fill's first
beat before the reset and taken a write-through beat after it, and the store
behind that beat is no longer held once the reset has emptied the cache.

The L2 must build each reload so that its data includes every write-through
beat that the L2 took at an edge before the first cycle in which the reload's
first beat is presented. A first beat that is presented again after a
withdrawal starts a new reload, whose data must include every write-through
beat that the L2 took before that presentation. Together the two rules
ensure that a valid line holds every store that the cache accepted.

Tag clear walk
==============

The walk clears every tag row, one row per slot from row 0 to row 127, in
both copies of every quadrant. It takes 128 slots, and the walk that follows
a core reset takes 129 because its first slot, while the quadrants are still
in reset, carries no clear. The walk owns the slot in every cycle it runs, so
loads are replayed, stores wait in the store queue and array accesses wait.
``st_ready`` and ``rl_ready`` are low in every cycle of the walk. After it
every line is invalid.

A walk starts after every core reset and whenever the synchronized
way-disable mask differs from the applied mask. A change during a walk
restarts it from row 0. The walk after a core reset also zeroes every
round-robin pointer, including when a mask change restarts it.

Way disable
===========

The 8-bit way-disable mask is held in ``WAY_DISABLE`` in the fabric domain.
Each bit is synchronized into the ``clk`` domain on its own and registered,
and reaches the synchronized mask at the third or fourth ``clk`` edge after
the ``hclk`` edge that ends the write's data phase. Bits of one write can
arrive on different edges, and each step is a change.

When the synchronized mask differs from the applied mask, ``rl_ready`` goes
low unless a fill waits for its last beat. It is first low in the cycle that
ends with the second ``clk`` edge after the edge at which the synchronized
mask changes, that is the fifth or sixth ``clk`` edge after the ``hclk`` edge
that ends the write's data phase. The walk starts at the first edge at which
``rl_ready`` is low, no fill is open, and no accepted beat waits for its
slot, and the applied mask takes the new value at that edge. The new mask
therefore applies to every fill whose first beat comes after the change, and
an open fill completes with the victim it already has. The applied mask is
sent to the quadrants on ``cfg_way_disable``.

A disabled way does not hit, reports no parity error, is not chosen as a
fill victim and is not written by a store. Array accesses still read and
write it.

Parity errors
=============

Every load lookup checks the parity of both ways' entries in its own tag
copy, and every store checks both copies. A fill's tag read, a tag array read
and the walk check nothing. An entry with odd parity in an enabled way makes
that way miss. The quadrant reports it, and the quadrant's 16-bit count rises
by one in each cycle in which it reports any error, whatever the number of
ways, copies or ports involved. A load's error is counted at edge n+6, the
edge at which its response is sampled, and a store's error at the fifth edge
after the edge that ends its slot. Counts saturate at 65535, are
zeroed by a core reset and are cleared through ``PARITY_CLEAR``.

Register map
============

The AHB-Lite slave decodes a 64-byte window at offset 0. Fabric registers are
in the ``hclk`` domain. Core registers and commands are in the ``clk``
domain and are reached through a four-phase request and acknowledge
handshake with held data.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 12 10 45

   * - Offset
     - Name
     - Access
     - Reset value
     - Domain
     - Fields
   * - 0x000
     - WAY_DISABLE
     - RW
     - 0x0 (both resets)
     - fabric
     - [7:0] bit w disables global way w
   * - 0x004
     - STATUS
     - RO
     -
     - fabric
     - [0] the core domain is out of reset, as seen through a synchronizer
   * - 0x010
     - ARRAY_SELECT
     - RW
     - 0x0
     - fabric
     - [6:0] row, [10:8] bank, [14:12] way, [16] array (0 data, 1 tag)
   * - 0x014
     - ARRAY_DATA_LO
     - RW
     - 0x0
     - fabric
     - [31:0] bits 31 to 0 of the array word
   * - 0x018
     - ARRAY_DATA_HI
     - RW
     - 0x0
     - fabric
     - [31:0] bits 63 to 32 of the array word
   * - 0x01C
     - ARRAY_COMMAND
     - WO
     -
     - core
     - [31:0] 1 reads the selected word into ARRAY_DATA, 2 writes ARRAY_DATA
       to it
   * - 0x020 to 0x02C
     - PARITY_COUNT0 to PARITY_COUNT3
     - RO
     - 0x0 (``rst_n``)
     - core
     - [15:0] parity error count of quadrant q at offset 0x020 + 4q
   * - 0x030
     - PARITY_CLEAR
     - WO
     -
     - core
     - [3:0] bit q clears the count of quadrant q

Bits outside the fields read as 0 and are ignored on a write. ARRAY_SELECT,
ARRAY_DATA_LO and ARRAY_DATA_HI are reset by ``hresetn``. WAY_DISABLE is
reset only by ``rst_n`` and ``hresetn`` together, as described under Resets.

STATUS[0] falls within four ``hclk`` cycles after ``rst_n`` is asserted, and
rises at the second or third ``hclk`` edge after the fifth ``clk`` edge that
follows the rise of ``rst_n``.

Transfers
---------

The slave samples an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Only word accesses are served.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Transfer
     - Response
   * - Read or write of a fabric register
     - OKAY with no wait state
   * - Write of STATUS or PARITY_COUNTq, read of ARRAY_COMMAND or PARITY_CLEAR
     - OKAY with no wait state and no effect, and a read returns 0, also
       while the core domain is in reset
   * - Write of a value other than 1 or 2 to ARRAY_COMMAND
     - OKAY after one wait state, no effect, also while the core domain is
       in reset
   * - ARRAY_COMMAND 1 or 2, read of PARITY_COUNTq, write of PARITY_CLEAR
     - OKAY after wait states that last until the core domain acknowledges
   * - The same from the assertion of ``rst_n`` until STATUS[0] rises after
       the core reset, or when ``rst_n`` is asserted while the access waits
     - One or more wait states, then ERROR
   * - ``ahb_hsize`` other than 2, ``ahb_haddr[1:0]`` not 0,
       ``ahb_haddr[11:6]`` not 0, or offset 0x008, 0x00C, 0x034, 0x038 or
       0x03C
     - ERROR with no wait state before it
   * - Any transfer sampled while the fabric domain is in reset
     - Ignored, ``ahb_hreadyout`` high and OKAY

An ERROR response takes two cycles. In the first, ``ahb_hreadyout`` is low
and ``ahb_hresp`` is high, and in the second both are high. The next address
phase can be sampled at the edge that ends the second cycle.

A register write takes effect at the edge that ends its data phase, so a read
in the next transfer returns the new value. A core-domain access has no fixed
number of wait states, since it crosses two asynchronous clocks. A count read
or a PARITY_CLEAR takes about five ``hclk`` cycles. An array command adds its
wait for a slot and five ``clk`` cycles from its slot to its result, and a
core-domain access that closely follows another adds about two cycles while
the previous handshake returns to zero.

Array access
------------

ARRAY_SELECT names one 64-bit word, and ARRAY_COMMAND reads it into
ARRAY_DATA_HI and ARRAY_DATA_LO or writes it from them. The new ARRAY_DATA is
readable once the ARRAY_COMMAND write has completed.

.. list-table::
   :header-rows: 1
   :widths: 15 42 43

   * - Field
     - Data array ([16] = 0)
     - Tag array ([16] = 1)
   * - [6:0]
     - Row (set)
     - Row (set)
   * - [10:8]
     - Bank
     - Ignored
   * - [14:12]
     - Global way
     - [14:13] quadrant, [12] copy
   * - Word
     - Bytes 8b to 8b+7 of the line in bank b, byte j in bits [8j+7:8j]
     - The tag row as laid out in the Tag row section

A tag array write changes the selected copy only, which is how a parity error
is planted in one copy. A tag array read returns the raw row and counts no
parity error. Array accesses reach disabled ways, do not go to the L2 and
take no part in fill poison. An array access takes the slot after reload
beats, ahead of stores and loads, and waits during the tag clear walk. A tag
array write also waits while a fill is open. Its slot orders it against
every other operation.

Parity counts
-------------

A read of PARITY_COUNTq returns the count of quadrant q. A write of
PARITY_CLEAR crosses to the core domain whatever its value and clears the
count of every quadrant whose bit is 1. When that quadrant counts an error in
the cycle of the clear, the count becomes 1.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Several operations ready in one cycle
     - The slot goes to the first of reload beat, array access, store and
       loads. The others wait, and the loads of that slot are replayed.
   * - Paired loads on one bank, same set
     - Both are performed and each port returns its own line, also from two
       ways of one quadrant.
   * - Paired loads on one bank, different sets
     - Port 0 is performed, port 1 is replayed.
   * - Store, then a load of the same row in a later slot
     - When the line is in the cache, the load returns the store's bytes,
       from the arrays or, in the very next slot, by forwarding.
   * - Store accepted, then a load before the store's slot
     - The load is replayed, by rule 1 in the store's slot and by rule 5
       while the store waits and matches set and half line. A load to
       another half line proceeds and is unaffected by the store.
   * - Load and store presented in the same cycle
     - When the store is accepted, the load is handled as in the previous
       case. When ``st_ready`` is low, the store is not accepted and the
       load proceeds.
   * - Store to the line of an open or presented fill
     - The fill is poisoned and installed invalid, and the store reaches the
       L2. A later load misses, and a new reload of the line includes the
       store.
   * - Store in the set of an open fill
     - The store does not write the victim way. It writes any other way that
       hits, and the L2 gets it.
   * - Reload of a line with a store in the gather buffer or write-through
       queue
     - The fill is poisoned.
   * - Write-through beat of a line taken by the L2 in the first cycle in
       which a reload of that line is presented
     - The reload's data need not include the beat, and the fill is
       poisoned because the store was held in that cycle.
   * - Reload presented while the walk holds ``rl_ready`` low, with a store
       to its line
     - The window starts at the first presentation, so the fill is poisoned
       even when the store leaves the cache before the beat is accepted.
   * - Two reloads to one set in consecutive slots
     - The first beat of the second reload reads the row that the last beat
       of the first one wrote, and each fill installs its own line.
   * - Load in the slot after a fill's last beat
     - The load sees the new line, its data by forwarding.
   * - Tag array write during a fill window or the walk
     - The write waits until the fill's last beat has had its slot or the
       walk has ended, while stores and loads keep using the slots.
   * - Array write and a store or load to the same word
     - Ordered by slot. The later slot's bytes win, and a load in a later
       slot sees the array write.
   * - Way-disable change in traffic
     - An open fill completes with its victim, ``rl_ready`` goes low, and the
       walk starts once no fill is open. Loads are replayed and stores wait
       during the walk, the write-through link keeps draining, and every
       line is invalid afterwards.
   * - Way-disable change between two beats
     - ``rl_ready`` stays high for the last beat, the fill is installed in
       the victim chosen under the old mask, and the walk starts after the
       last beat's slot and clears it.
   * - Core reset between two beats
     - The open fill is discarded. The lone last beat is accepted and dropped
       after the walk, and the line is not installed.
   * - Parity error and PARITY_CLEAR of one quadrant in one cycle
     - The count becomes 1.
   * - Store to the youngest entry's half line at the edge where it drains
     - The store allocates a new entry. Both beats reach the L2 in order.

Resets
======

Each domain has its own reset synchronizer, which asserts asynchronously and
releases at the second edge of its clock after the reset pin rises. Every
other flop is reset synchronously from it. ``st_ready``, ``rl_ready``,
``wt_valid`` and both ``ldp_resp_valid`` are gated by the synchronized core
reset, so they fall as soon as ``rst_n`` is asserted. No port accepts a
transfer while its domain is in reset.

Core reset alone
----------------

* The load pipelines, the store input register and queue, the gather buffer,
  the write-through queue and the open fill are emptied. The poison state is
  set, so the first fill completed after the reset is installed invalid.
  Loads in flight and loads presented during the reset get no response.
  Stores held in the cache are lost and do not reach the L2, and a
  write-through beat on the link is withdrawn without being taken.
* The parity counts are zeroed.
* The fabric keeps its registers, including WAY_DISABLE, and STATUS[0]
  reads 0.
* A pending core-domain access ends with ERROR. The core may have carried it
  out before the reset, but does not carry it out after the reset.
* After the release, the walk of 129 slots clears every tag row and zeroes
  every round-robin pointer. The applied mask is 0 during the reset and
  takes the synchronized mask at the first edge after the release without
  lengthening the walk. The data arrays keep their contents, but every line is
  invalid.

Fabric reset alone
------------------

* A pending transfer, including a fabric register write in its data phase,
  is aborted with no response, and ``ahb_hreadyout`` is high from the first
  ``hclk`` edge of the reset.
* ARRAY_SELECT, ARRAY_DATA_LO and ARRAY_DATA_HI are reset. WAY_DISABLE keeps
  its value, and no walk starts. This holds however close the fabric reset
  comes to the end of a core reset (see Both resets).
* A core-domain access that the core had already taken is still carried out
  in the core (an array write lands and a clear takes effect), but it is not
  answered and its read data is discarded. An access that the core had not
  taken is not carried out.
* Core traffic goes on, and no core port sees the reset.

Both resets
-----------

The register block brings ``rst_n`` into the ``hclk`` domain through a
reset synchronizer of its own, which behaves like the other two.
WAY_DISABLE is cleared at the fourth consecutive ``hclk`` edge at which this
synchronizer and the fabric domain's synchronizer are both in reset.
Holding ``rst_n`` and ``hresetn`` low together for at least three ``hclk``
cycles (6 ns) always clears it. A shorter overlap may leave it unchanged.

A fabric reset alone never clears WAY_DISABLE, even when ``hresetn`` falls
in the same instant as ``rst_n`` rises. The synchronized core reset reads
low at no more than three ``hclk`` edges after ``rst_n`` rises, one short
of the four that a clear needs.

When the clear comes at least two ``clk`` cycles before ``rst_n`` rises,
the walk after the core reset leaves every way enabled. Otherwise the
cleared mask can reach the core domain during that walk, which then
restarts.

First transfer after a reset
----------------------------

Edges are counted from the rising edge of the reset pin, assuming that it
meets the synchronizer's setup time. Otherwise every figure moves one edge
later.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - First transfer
   * - ``ld0``, ``ld1``
     - A load sampled at the third ``clk`` edge after ``rst_n`` rises is
       answered. Loads sampled at the first and second edges get no
       response. Loads are replayed until the walk ends.
   * - ``st``, ``rl``
     - ``st_ready`` and ``rl_ready`` rise in the cycle after the walk's last
       slot, so the first store or beat is accepted at the 132nd ``clk``
       edge after ``rst_n`` rises when the mask does not change.
   * - ``wt``
     - No beat is offered before a store accepted after the reset has
       drained.
   * - AHB-Lite
     - An address phase sampled at the third ``hclk`` edge after ``hresetn``
       rises is served normally. Address phases sampled at the first and
       second edges are ignored.

Reset tests
-----------

Each case runs in the testbench ``l1d_tb`` of the top, with the checks of
the reference model on every port throughout.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Bench run
   * - Core reset alone in mixed traffic, between the beats of a fill, in
       the cycle a first beat is offered, with stores held in the cache and
       with a core register access pending
     - ``test=core_reset``
   * - Every port in the first ``clk`` cycle after a core reset, and loads at
       the first to fourth edges after the release
     - ``test=core_reset``
   * - Fabric reset alone in mixed traffic with a core register access
       pending, and during an array read held by a walk
     - ``test=fabric_reset``
   * - AHB-Lite address phases at the first and second ``hclk`` edges after
       a fabric reset (ignored), and a transfer at the first address phase
       served
     - ``test=fabric_reset``
   * - Fabric reset asserted 0 to 5 ``hclk`` cycles after ``rst_n`` rises,
       with way 5 disabled, which must keep the mask and leave the walk at
       the length of a core reset alone
     - ``test=fabric_reset``
   * - Both resets seen together at three ``hclk`` edges (mask kept) and at
       four edges (mask cleared), and held low together for four ``hclk``
       cycles (mask cleared)
     - ``test=fabric_reset``
