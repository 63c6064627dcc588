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

The rule now covers M6 and M7 only. The top's route then converged in eight
rounds (21.8 minutes on 8 threads, 17.4 GB at its peak), and both repair
rounds rerouted clean:

::

   [INFO DRT-0199]   Number of violations = 7179.
   [INFO DRT-0199]   Number of violations = 1132.
   [INFO DRT-0199]   Number of violations = 724.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - overflow or markers
   * - clock tree, before repair
     - -100.5
     - -52.9
     -
   * - clock tree
     - +4.1
     - +5.6
     -
   * - global route
     - +10.4
     - +6.1
     - 0 overflow, 27.5% usage
   * - detailed route, extracted
     - -27.5
     - -1.7
     - 0 markers
   * - first repair (67 cells, 79 nets rerouted)
     - +10.5
     - +6.2
     - 0 markers
   * - final
     - +10.5
     - +6.2
     - 0 markers

The final top has 59,493 um2 of cells and macros (73% of the core), 688 mm
of signal wire and 248,702 vias. Its GDS merges the quadrant's.

Open
----

Twelve nets of the spine exceed the 320 ps slew limit after the final
extraction (worst 352 ps), although the second repair round, on its own
extraction, found none. Hold between the spine and the quadrant port
registers is closed only against the quadrant's fast model here. Flat timing
across both levels, with each level's SPEF, has not yet run on these files.
