Quadrant clock tree and first route
===================================

The placed quadrant (``build/l1d_quad/3_place.odb``, 14,808 cells, setup
+57.5 ps with ideal clocks) was taken through the clock tree, global route,
detailed route, fill and the final database with ``flow/lib/cts.tcl``,
``global_route.tcl``, ``route.tcl`` and ``final.tcl``, streamed to GDS with
``stream.sh`` and given to sign-off. Every figure is at 1.111 ns, and every
slack rests on the typical-only SRAM views, so all of them are estimates.
Slacks before the final stage use placement or global route parasitics. Two
passes were made. The first showed what the tree and the router do to the
spine edge, and the second carries the fixes.

Clock tree
----------

The register tree is built by ``clock_tree_synthesis`` from the pin at the
middle of the spine edge, with BUFx8 and BUFx12 LVT cells and clock wires
estimated on M5. With both corners loaded, the builder stopped on its dummy
loads, with SLVT and then, with SLVT barred, with LVT:

::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_SL.
   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_L.

The tree is therefore built without dummy loads.

The 34 SRAM clock pins take 25 fF each. Left on the clock net, they got a
macro tree of their own whose buffers stood in the channel regions and could
not be legalized (DPL-0036). Four other ways of clocking them were measured
before repair:

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - flops, slow (ps)
     - SRAMs, slow (ps)
     - skew, slow (ps)
     - hold WNS, fast (ps)
     - hold TNS, fast (ps)
   * - a BUFx12 for each channel row (4 pins) on the nearest leaf net
     - 183 to 235
     - 250 to 301
     - 119
     - -57.8
     - -27,202
   * - the same, fed from the net above that leaf
     - 183 to 243
     - 226 to 294
     - 112
     - -58.8
     - -28,282
   * - a root buffer on the clock net, below which the builder grows the
       SRAM tree as it grows the gated ones
     - 292 to 344
     - 241 to 482
     - 241
     - -194.0
     - -149,475
   * - a tree of their own (root, a driver for each channel and the tags, a
       leaf buffer for each macro), fed where the SRAMs meet the flops' mean
     - 184 to 236
     - 153 to 206
     - 83
     - -35.9
     - -4,455

A BUFx12 driving four SRAM pins had 125 ps of slew and up to 129 ps of delay,
which put the SRAMs 80 ps after the flops and cost hold at every SRAM input.
The builder's own SRAM tree spread over 240 ps and pushed the flops past the
300 ps share with 18 delay buffers. The last scheme is kept. Its root is fed
from ``delaynet_2_clk``, the net on the path to the nearest leaf whose
arrival brings the SRAM mean closest to the flop mean. The tag arrays, with
one pin on each leaf, are clocked about 45 ps early, which helps the cycle 3
path from the tags.

In the first pass the 24 ungated flops of the bank channels were on the
register tree, whose upper nets then ran from channel c1 (x = 16 um) to the
spine edge (x = 97 um). ``clknet_1_0__leaf_clk_regs`` drives ten leaf buffers
over that span, and its wire grew from 30 fF in the placement estimate to
48 fF on its global route, so that ``clkbuf_leaf_2_clk_regs`` took 191 ps in
place of 68 ps. Routing the clock on M5 and M6 only, or putting a buffer every
30 or 40 um of clock wire, left the latest flop between 311 and 383 ps. In the
second pass the channel flops are clocked from the SRAM leaf beside them, and
the register tree stays in the logic region.

Setup, then hold at both corners, then hold with ``scan_en`` held high are
repaired after the constraints are read again with ``clock_tree_built`` set.
Most hold buffers sit within 10 um of the spine edge, behind the inputs, whose
minimum delay is 20 ps.

.. list-table::
   :header-rows: 1

   * - after the tree (placement parasitics)
     - first pass
     - second pass
   * - insertion to flops, slow (ps)
     - 182.9 to 234.8, mean 203.4
     - 188.5 to 226.4, mean 200.6
   * - insertion to SRAMs, slow (ps)
     - 151.4 to 203.8
     - 145.6 to 198.0
   * - skew over flops and SRAMs, slow and fast (ps)
     - 83.4, 60.9
     - 80.8, 50.3
   * - port registers, farthest from the mean, slow (ps)
     - 30.9
     - 25.8
   * - setup WNS, slow (ps)
     - +4.1
     - +38.9
   * - hold WNS, slow and fast (ps)
     - +5.4, +4.9
     - +4.3, +5.0
   * - hold buffers
     - 1,246
     - 1,055

Global route
------------

Over the SRAMs only M5 and M6 are free, and the results of both channels
cross column D on M6. The router's table after the tree:

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - rounds
     - overflow
   * - 0.15 on M2 to M6
     - 5
     - 717 (M3 195, M5 186, M4 145, M6 143, M2 48)
   * - 0.15 on M2 to M6
     - 50
     - not converged, stopped
   * - 0.15 on M2 to M5, 0 on M6
     - 30
     - 7 (M5)
   * - 0.15 on M2 to M4, 0.10 on M5, 0 on M6
     - 20
     - not converged, stopped
   * - 0.15 on M2 to M4, 0.05 on M5, 0 on M6
     - 16
     - 0

The last setting is kept. Repair on the routed parasitics, legalization and an
incremental route follow, and three things went wrong there in the first
pass. The router gave up the tree's double-spacing rule one net at a time,
routing the block again each time, and the incremental route ran for over 25
minutes. The rule is now removed before routing. Legalization moved clock
buffers and flops, whose nets came back long, so clock cells and registers
are now held in place while repair cells are legalized. And nets that
legalization moved were routed around the crowded spine edge, such as a
67 um net of the alignment logic that took 53 fF and 700 ps of slew, so a
second round of repair follows on the new routes.

::

   global route usage 28.54%, overflow 0 (horizontal 0, vertical 0)
   slow setup worst 27.6 ps, total 0.0 ps
   fast hold worst -0.1 ps, total -0.1 ps
   clk slow flops: 2001 pins, min 193.2 mean 220.6 max 274.5 ps
   clk slow port registers: 1032, farthest from the mean 53.9 ps (res_data[7]_reg)

.. list-table::
   :header-rows: 1

   * - after global route
     - first pass
     - second pass
   * - repair rounds
     - 1
     - 2
   * - setup WNS and TNS, slow (ps)
     - -336.7, -4,528
     - +27.6, 0
   * - hold WNS, slow and fast (ps)
     - -72.2, -100.4
     - +12.3, -0.1
   * - latest flop, slow (ps)
     - 383.5
     - 274.5
   * - skew over flops and SRAMs, slow (ps)
     - 228.8
     - 120.7

Detailed route
--------------

The router took the second pass's database as it left global route. On six
threads its rounds took 8 to 12 minutes, and after the fifth the route was
stopped and written out with its markers:

::

   [INFO DRT-0199]   Number of violations = 14952.
   [INFO DRT-0199]   Number of violations = 6065.
   [INFO DRT-0199]   Number of violations = 5718.
   [INFO DRT-0199]   Number of violations = 1811.
   [INFO DRT-0199]   Number of violations = 1191.

A longer trial on the first pass's database went from 17,750 markers after
the first round to 1,951 after the ninth and was stopped there. Of the 1,191
markers, 743 lie in an area 8 um wide and 20 um high beside the spine edge at
mid height (x 88 to 96 um, y 50 to 70 um), and 202 more between it and the pins
of the tag arrays. Most are end-of-line keep-outs (391), shorts (383) and
spacing (204) on M2 to M4. Cells covered 67 to 73% of each 4 by 10 um bin
there, against 40 to 50% beside the tag arrays, and they were 386 hold
buffers (BUFx2), 117 input buffers and about 190 flops. The
inputs there (lookup set and tag, write control and write data) each got one
or two BUFx2 from hold repair, placed next to their register, and the pins of
those cells left no tracks for the wires that pass from the spine edge to the
tag arrays.

Sign-off on the first route
---------------------------

The final database from that route (fill, extraction, GDS) was given to
``signoff run signoff/l1d_quad.toml``. Apart from scan in ``equiv`` and
``rtl``, since listed as inserted, these checks failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - routing
     - 1,201 router markers
   * - drc
     - 86 markers, among them 18 of M4.AUX.3 (M4 may not bend) at x 92 to 95 um
   * - lvs
     - 72 shorts
   * - slack
     - setup -312 ps at SS, hold -113 ps at FF
   * - clocks
     - port register 163 ps from the mean (limit 55.5 ps), clock pin slew 328 ps at TT (limit 60 ps)
   * - electrical
     - 1,116 pins over 320 ps of slew at SS, 3 over their capacitance

Placement, grid, power (145 mW), IR drop (0.81% against 1%), parasitics and
the constraint checks passed. The timing and electrical misses come from the
unfinished route. The worst setup path has a leaf clock buffer of 202 ps and
a gate that drives 50 fF at 665 ps of slew, on nets that the router took
around its shorts:

::

   20   19.3   50.8  201.8  417.0 ^ clkbuf_leaf_2_clk_regs/Y (BUFx8_ASAP7_75t_L)
    2   50.2  664.8  172.3  962.3 ^ _08862_/Y (AO21x1_ASAP7_75t_L)

The fix is a lower placement density by the spine edge and delay cells for
hold repair. Its run is recorded in Quadrant route.
