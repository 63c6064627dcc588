Top level clock trunk and route
===============================

The top level ``l1d`` was built from synthesis to GDS at 1.111 ns with the
routed quadrant's abstract and timing models (``make top-global-route``, then
detailed route, two repair rounds, final and stream by hand on a copy of the
same views). The top's own slacks treat each quadrant as its model, and the
quadrant latencies below come from the model's clock tree paths, so they are
estimates until flat timing across both levels confirms them. All figures
rest on the typical-only SRAM views.

Clock trunk
-----------

The clock enters at the top-right corner. The trunk (BUFx16f, at most 70 um
apart) runs left along the top strip and down the spine to the channel, and
splits there to a buffer level with each row of quadrant clock pins, so both
rows see the same trunk. Each row feeds groups of sinks through taps of their
own: the two quadrant clock pins, the spine's plain registers, the clock gates
with up to 100 registers, and each wider gate alone. The register taps and
the gates' outputs get a tree from ``clock_tree_synthesis -clk_nets``; the
gates hang on their taps directly.

A quadrant's registers are clocked its own tree latency after its pin. The
clock stage reads that latency from the model's clock tree paths (131.4 to
245.9 ps at the slow corner) and puts BUFx4 delay buffers ahead of each spine
tap until every group's mean arrival lies one mid latency (188.7 ps) after the
quadrant pins. Where a spine group is later than that even with no chain,
the quadrant taps get the delay instead. Here they needed none:

::

   quadrant clock latency 188.7 ps at the slow corner
   round 1 upper registers      mean 380.5 target 478.6 chain 0 +4
   round 1 lower gate_5         mean 443.8 target 478.6 chain 0 +1
   round 1 upper quads          mean 289.9 target 478.6 chain 0 +0
   round 2 upper registers      mean 476.6 target 478.6 chain 4 +0
   round 2 lower registers      mean 490.1 target 478.6 chain 4 +0

The first trials ran on a scratch model written from an earlier quadrant
tree. With every spine sink of a row on one tap, the gated registers came 81
ps after the ungated ones, because the tree builder does not balance the
trees behind clock gates that it builds with ``-clk_nets``:

::

   upper plain: 884, min 451.1 mean 461.4 max 473.5
   upper gated: 1864, min 480.2 mean 542.6 max 567.8

Gates on taps of their own, narrow and wide apart, still left 43 ps between
two wide gates of one row, since their trees are two and three levels deep,
and hold repair (then without the HB delay cells) added 4,728 BUFx2. A tap
for each wide gate brought the group means within 24 ps.

.. list-table::
   :header-rows: 1

   * - taps (slow corner)
     - spine registers (ps)
     - quadrant registers by the model (ps)
     - both levels (ps)
     - hold cells
   * - registers, narrow gates, wide gates; scratch model
     - 335 to 427
     - 365 to 435
     - 100
     - 4,728 BUFx2
   * - each wide gate alone; scratch model
     - 391 to 437
     - 370 to 439
     - 69
     - 1,455 HB4xp67
   * - each wide gate alone; routed quadrant model
     - 460 to 509
     - 414 to 531
     - 117
     - 2,011 HB4xp67

With the routed quadrant, the spread across both levels is set by the
quadrant's own tree (114.5 ps between its shortest and longest clock tree
path), so the 100 ps skew limit cannot be met by the trunk. Insertion stays
under 600 ps (531 ps by the model at the slow corner).

Routing
-------

The first detailed route, on the scratch top, gave the trunk double width and
spacing on every layer. It stalled between 9 and 34 markers from the fifth
round on, nearly all rectangle-only violations where the trunk's wires bend
on M2 to M5 near the buffer pins, and it was stopped after 19 rounds:

::

   bbox = (127.9320, 87.3120) - (127.9800, 87.3360) on Layer M4
   bbox = (128.0970, 229.0560) - (128.1400, 229.0800) on Layer M4
   bbox = (129.1680, 235.3440) - (129.2040, 235.3680) on Layer M5

With the rule on M6 and M7 only, the first build of the top converged in
eight rounds (21.8 minutes on 8 threads, 17.4 GB at its peak), and both
repair rounds rerouted clean. Its whole sign-off run then found the double
width itself illegal on those layers, since the deck forbids even multiples
of the minimum width there:

::

   FAIL  drc          3 of 4 items passed, 1194 s
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer
           multiple of its minimum width' at (126.56, 229.58) in l1d

The trunk is now at triple width and double spacing on M6 and M7. The second
build routed clean in five rounds (16.3 minutes):

::

   [INFO DRT-0199]   Number of violations = 7204.
   [INFO DRT-0199]   Number of violations = 1185.
   [INFO DRT-0199]   Number of violations = 695.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 0.

Slews
-----

The first sign-off run also failed on slew:

::

   FAIL  electrical   11 of 13 items passed, 128 s
           fail slew/func/SS: 12 pins over; worst _20540_/Y 0.3521 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 386 s
           fail slew/func/TT: 133.16 ps (at most 60), quad_rst_n[1]_reg/CLK; 12 of 3988 pins over

The clock pins sat on two leaf nets of 97 and 118 um, where the tree builder
had clustered a few registers far from the rest of their group. The clock
stage now gives every sink farther than 40 um from its leaf buffer a buffer
of its own beside it, fed from the leaf buffer's input so that its latency
stays put (10 buffers). The worst register clock slew at the slow corner fell
from 92.2 to 47.8 ps, and hclk's skew from 42.5 to 11.5 ps.

The data pins are the drivers of spine nets of about 300 um to all four
quadrants (load address and size bits, the write bus tag). The repair rounds
after routing report them but insert nothing on them. Design repair after the
tree now keeps 20% slew margin, which added 50 buffers, but 13 pins are still
over the limit after routing (worst 349 ps at an input buffer of the load
port).

.. list-table::
   :header-rows: 1

   * - stage
     - first build, setup SS (ps)
     - hold FF (ps)
     - second build, setup SS (ps)
     - hold FF (ps)
   * - clock tree, before repair
     - -100.5
     - -52.9
     - not kept
     - not kept
   * - clock tree
     - +4.1
     - +5.6
     - +4.6
     - +5.5
   * - global route (0 overflow)
     - +10.4
     - +6.1
     - +10.2
     - +6.1
   * - detailed route, extracted
     - -27.5
     - -1.7
     - -7.2
     - -3.1
   * - first repair round
     - +10.5
     - +6.2
     - +12.9
     - +4.1
   * - final
     - +10.5
     - +6.2
     - +12.9
     - +6.1

The second build has 59,485 um2 of cells and macros (73% of the core), 689
mm of signal wire and 249,045 vias. Its GDS merges the quadrant's. At the
slow corner the spine's registers are clocked 440 to 525 ps after the pin and
the quadrant pins 282 to 285 ps, which puts the quadrant's registers at 414
to 531 ps by its model.

Sign-off
--------

The first build's whole run ended:

::

   SIGNOFF FAIL l1d (not signed off): 22 passed; failed: structure, crossings,
   ir, drc, clocks, electrical, levels

Structure and crossings needed entries in the configuration, which now
exist. The second build's whole run ended:

::

   SIGNOFF FAIL l1d (not signed off): 23 passed; failed: drc, slack, clocks;
   open: ir, electrical, levels

Drc and clocks fail there only on pending rows under which nothing fails any
more (M6.W.3 and clock pin slew). Slack misses hold at five load-port inputs,
worst ld0_addr[3] into g_load[0].u_load_port.addr[3]_reg by 9.8 ps at the
fast corner and 2.5 ps at the typical one, where the flow's final timing,
with both corners in one session, gave +6.1 ps. Setup meets by 1.9 ps. The static drop was 3.38% on VDD and 2.97% on VSS against the top's 2%,
worst inside u_quad1, with each quadrant at its own run's 144.9 mW. The top's
grid is sized for the 3 mW per SRAM that the plan assumed, and the quadrant
draws about 2.6 times that from its SRAMs' typical view. Levels fails while
the quadrant's own run fails.

Open
----

The drop at the top, the hold of five load-port inputs in sign-off, the 13
long spine nets over the slew limit and the skew across both levels (117 ps,
set by the quadrant's own tree) are open. Flat timing has not yet run on the
second build. Hold
between the spine and the quadrant port registers is closed only against the
quadrant's fast model here, and flat timing on the first build put 14 input
registers of the lower quadrants 24.9 ps short of setup, because they are
clocked 39 ps before the spine registers that launch into them.
