=============================
Diamantina-L1D Design Review
=============================

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Findings O1 to O5 concern ordinary
operation, E1 to E5 limits, errors and mode changes, and B1 to B3 budgets.
A second review of the revised plan found the six cases R1 to R6, and the
review of the SRAM clock gating G1 to G5. Every fix
is part of the Design Specification and the Interface Specification.
Testbench runs are those of the Design Specification (section Verification
plan), and the Murphi runs are those of ``make model``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Line X (set 5, bank 0) in way 0 and line X + 8 KB in way 1 of one
       quadrant. Loads of both pair, since their sets match, but one way
       select per bank lets only one row leave the channel, so one port
       returns the other line's bytes with hit.
     - High
     - Each bank channel selects the way and half line for each port
       separately. Even banks are in channel c1 and odd banks in c2, so a
       channel returns at most 128 bits per port.
     - ``+test=loads``: paired 8-byte and 32-byte loads 8 KB apart hitting
       both ways of every quadrant.
   * - O2
     - Stores A (line L, half 0), B (L, half 1), then C (L, half 0) one
       cycle after A's entry started to send. C merges into a half already
       sent and never reaches the L2. With line-sized entries A, B and C
       leave as two beats, and C becomes visible before B.
     - High
     - Gather entries are half lines that leave as one beat. A store merges
       only into the youngest entry, when its half-line address matches
       and the entry has not started to drain.
     - Message model (``links_gather1``, ``links_gather2``) order and data
       properties. ``+test=stores``: same-line store streams with idle
       cycles and write-through backpressure.
   * - O3
     - Store S to X accepted in cycle 10 and the first beat of X in cycle
       11. S is not yet in the gather buffer, so the fill is not poisoned.
       S misses in the tags and X is installed valid without S.
     - High
     - A fill is poisoned when a store to its line is held anywhere in the
       cache (input register, store queue, gather buffer, write-through
       queue) from the first presentation of its first beat to the
       acceptance of its last beat.
     - Pipeline model (``pipeline_one_set``, ``pipeline_two_sets``) with
       the store input register as a place. ``+test=poison``: a store in
       the input register when the first beat is accepted.
   * - O4
     - Stores to a new half line every cycle with ``wt_ready`` high at a
       gather depth of 1. The single entry is not free in the cycle the
       next store needs it, giving 0.5 to 0.67 stores per cycle.
     - High
     - The write-through queue takes the oldest closed entry in the cycle
       a store needs its place, and the store queue ahead of the slot lets
       a registered ``st_ready`` cover the stores in flight.
     - ``+test=workload``: ``FIGURE stores_per_cycle`` at least 1.0 at
       every depth from 1 to 4.
   * - O5
     - Reloads R1 (slots 20 and 21) and R2 (slots 22 and 23) to set 9. R1's
       tag write came after its own tag edge, so R2's first beat read a row
       without R1's line and wrote the evicted tag back over R1's data. A
       load of the old line then returned R1's bytes.
     - High
     - Tag arrays are read and written only at the end of an operation's
       cycle 2, and the last beat writes back the row read by the first
       beat. Every data write is at the end of cycle 3, and a load in the
       next slot takes the bytes by forwarding.
     - Pipeline model (both runs). ``+test=fills``: back-to-back reloads
       to one set and a load in the slot after each beat.
   * - E1
     - Store S to X waits in the gather buffer while the walk holds
       ``rl_ready`` low. The L2 presents the first beat of X, built before
       S arrived, then accepts S's write-through beat. When the beat is
       accepted S has left the cache, so no rule poisons the fill, and X is
       installed stale.
     - High
     - The poison window starts at the first presentation of the first
       beat, accepted or not, and the L2 side of the rule is stated
       against presentation.
     - Message model with a waiting first beat. ``+test=poison``: a reload
       presented during a walk with a store to its line.
   * - E2
     - First beat of X accepted, then a core reset. After the walk the
       second beat of X opens a new fill and the first beat of the next
       reload Z completes it, so X's tag is installed over Z's data. A beat
       offered in the cycle the reset asserts was also accepted and lost.
     - High
     - ``rl_last`` marks the second beat, and a last beat with no open fill
       is accepted and dropped. ``st_ready`` and ``rl_ready`` fall with
       the asynchronously asserted output of the reset synchronizer.
     - Both models (lone last beat after a core reset). ``+test=core_reset``:
       a reset between the beats and in the cycle a beat is offered.
   * - E3
     - The first beat picks way 1 of quadrant 0 and reads row 17. The mask
       then disables way 1 and the walk clears every tag. The last beat
       writes back the row read before the walk, installing X into the
       disabled way and making the cleared line Y valid again.
     - High
     - A mask change starts its walk only after an open fill's last beat,
       and ``rl_ready`` stays high for that beat only. Fills after the
       change use the new mask.
     - Pipeline model (``pipeline_two_sets``). ``+test=repair``: a mask
       change between two beats.
   * - E4
     - Way 2 is disabled for a stuck bit. A fabric reset alone cleared the
       mask, the walk ran, and round-robin fills used way 2 again,
       returning the bad bit with hit.
     - High
     - The mask is cleared only by a reset of both domains. A fabric reset
       alone keeps it and starts no walk.
     - ``+test=fabric_reset``: a fabric reset alone in traffic with a way
       disabled, then both resets together.
   * - E5
     - The faults of O2 and O4 at a gather depth of 1, found on their own.
     - Medium
     - As O2 and O4.
     - As O2 and O4. The message model runs at depths 1 and 2.
   * - B1
     - About 1,350 vertical wires at mid height against 1,093 M5 and M7
       tracks in a 30 um spine at full use, before straps and the clock
       trunk. Routes over the quadrants on M7 cannot turn toward the spine
       except in the channel or the strips.
     - High
     - The spine is 55 um wide, derived from a track budget per layer less
       straps and trunk at 70% use.
     - Track budget in the Design Specification (section Top level). The
       top's global route report, overflow by layer and by spine band
       (``make top-route-trial``). The routed top of release 1.4 (Release
       run): global route with no overflow, detailed route with no marker.
   * - B2
     - 940 bottom pins spread along 230 um send about 410 wires across each
       side of the spine, against 291 M4 and M6 tracks in an 8 um strip.
       The bottom registers (about 530 um²) did not fit in the spine's
       240 um² of strip.
     - High
     - Pins are packed into about 110 um centred on the spine in the
       load-store unit's order, and the strips are 16 um high. The die is
       about 255 x 321 um.
     - Pin placement and target check in CI. The top's global route report
       (``make top-route-trial``). The routed top of release 1.4 (Release
       run): global route with no overflow, detailed route with no marker.
   * - B3
     - The SRAMs alone draw 216 mW, 2.6 W/mm² over the die and 6 W/mm²
       over the data columns. With feed points 50 um apart the top's 2%
       share of the drop cannot be met.
     - High
     - The top is fed at points on the M9 straps of each rail 35 um apart,
       and the grid is derived from the power density.
     - ``signoff`` IR check at both levels and the script that adds the two
       levels' drops per rail against 3% (``make ir-sum``). The first
       routed build dropped 3.38% on VDD at the top, with each SRAM counted
       at 7.7 mW. With the M8 and M9 straps sized from the current density
       (Top level closure) and each SRAM at its kit view's own figure on
       the workload (about 4.7 mW, still above the 3 mW of the budget's
       basis), release 1.4 drops 0.43% and 0.44% in the quadrant and 1.34%
       and 1.20% at the top, 1.78% and 1.64% summed, all within their
       limits (Release run).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store waits in the store queue for a gather place while a load of
       the same set and half line, presented in the same cycle, takes an
       earlier slot. The load hits and returns the bytes older than the
       store.
     - High
     - A load is replayed while a store accepted at its edge or earlier
       and matching its set and half line has not had its slot (replay
       rule 5).
     - Pipeline model (``pipeline_one_set``, where a store can wait for a
       place). ``+test=stores``: a load behind a store waiting in the
       queue.
   * - R2
     - Line X valid in quadrant 0 and reloaded into a victim in quadrant 2.
       Only the victim quadrant reads and writes its row, so X is valid
       twice. A store writes one copy, and a load hits both and ORs them.
     - High
     - The first beat reads the set's tag row in every quadrant, and the
       last beat invalidates any other valid way with the same tag in
       every quadrant.
     - Uniqueness invariant of both models. ``+test=fills``: a duplicate
       line across quadrants.
   * - R3
     - A parity error planted in tag copy 0 only. A store reads copy 0,
       misses and writes nothing, while port 1 reads the good copy 1,
       hits and returns the line without the store.
     - High
     - Stores read both tag copies and write the way that matches with
       good parity in either copy.
     - ``+test=parity``: errors planted in copy 0 only.
   * - R4
     - A tag array write lands between a fill's first beat, which reads the
       row, and its last beat, which writes the row back and undoes the
       array write.
     - High
     - Tag array writes wait while a fill is open and during the walk.
     - ``+test=array``: a tag array write while a fill is open.
   * - R5
     - A valid entry planted by a tag array write in a disabled way hits,
       returns the bytes of the faulty way and counts parity errors.
     - High
     - The quadrant takes ``cfg_way_disable``, which suppresses the hit,
       the data select, store writes and parity errors of a disabled way.
     - ``+test=repair``: an entry planted in a disabled way.
       ``+test=parity``.
   * - R6
     - ``wt_ready``, arriving at 610 ps, reached the gather buffer's drain,
       the store's slot and the write bus to the quadrants in the same
       cycle, one path from the pin through the spine to the quadrant
       inputs within the 466 ps left after the input delay.
     - High
     - A two-place write-through queue drives the link, and the gather
       buffer and the slot see only its registered occupancy, so
       ``wt_ready`` reaches only the queue's read side.
     - Message model (two-place queue). ``+test=stores`` with write-through
       backpressure, ``+test=workload`` at 1.0 stores per cycle, and the
       placed top (``make top-place``), where every path from ``wt_ready``
       ends in the write-through queue with at least 288 ps of slack at the
       slow corner (an estimate with ideal clocks). The routed top of
       release 1.4 meets setup at the slow corner in its own sign-off
       (+23.8 ps) and in flat timing (+20.3 ps) (Release run).

Review of the SRAM clock gating
===============================

The plan's clock gating of the data arrays (Design Specification, section
Clocking) was reviewed against the requirements, the plan and the
release 1.4 sources, constraints and run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The channel flops ``written`` and ``row_match`` were clocked from the
       nearest SRAM leaf buffer. With a gate in place of that leaf, a store
       to way 0 of set 9 is not recorded when the flop sits on way 1's
       ``wclk`` gate, and the next load of that row returns the bytes from
       before the store. On way 0's own gate the flop rises but never
       falls, and a later load returns another way's bytes.
     - High
     - The channel flops hang on free-running leaves of their channel's
       driver.
     - The bench's forwarding cases (``+test=stores``, ``+test=random``)
       on the final netlist in sign-off, and ``make sram-gates``: every data
       array clock pin has its own gate and no other pin is clocked through
       one, on the routed quadrant, and the check fails on that netlist
       with a channel flop moved behind a gate.
   * - G2
     - The smallest ICG, which repair may not resize, gives about 210 ps of
       slew into a 25 fF pin at TT and 157 ps of delay at SS, against the
       60 ps clock pin slew and about 105 ps more than the leaf buffer it
       replaces.
     - High
     - The array gates use ICGx5 (about 43 ps into 25 fF at TT), placed
       beside their pins.
     - Sign-off's clock pin slew and electrical checks at the quadrant.
   * - G3
     - A store's way is the hit of the tag compare, so a gate enabled by the
       final write enable sits behind the worst path with a few tens of ps
       of setup to the gate, and a gate that misses it loses the write.
     - High
     - A store opens the gates of both enabled ways of its banks from the
       registered decode, and the hit stays on ``wen_in``.
     - Sign-off's clock gating checks at SS and FF, and the store cases of
       the bench on the final netlist.
   * - G4
     - A fallback cut to a latency of 7 cycles would fail every bench run,
       which checks 6.
     - High
     - No fallback cut. The tag arrays, which start the worst path, stay on
       the free-running tree.
     - The bench's latency checks, and quadrant setup at SS in sign-off.
   * - G5
     - At the power target a gated data array draws about 2 mW on the
       workload, so the static drop would be judged below the requirement's
       3 mW per SRAM.
     - Medium
     - Sign-off adds 3 mW to each SRAM's own power for the drop, and the
       power target is counted without it.
     - Sign-off's IR check at both levels and ``make ir-sum``.

The same review worked through paired loads, direct array access, both
reload beats, the clear walk, way disable, parity and poison, the skew
between one array's ``rclk`` and ``wclk`` gates, scan shift (the test
enable opens every gate) and hold on the gate enables, and found no fault
there. A mutant that holds a write gate's enable at 1 changes no array
access, so it survives the testbench. The SRAM clock bench
(``make sram-clock``) checks every array clock edge and fails on it.
