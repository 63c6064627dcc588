================================
Diamantina-L1D Integration Notes
================================

Diamantina-L1D (``l1d``) is delivered as one hard block of about 256 x
321 um that holds four placed copies of the quadrant ``l1d_quad`` and the
spine logic between them. It connects to the load-store unit on its bottom
edge and to the L2 and the fabric on its top edge. The port behaviour is
given in the Diamantina-L1D Interface Specification and the budgets in the
Diamantina-L1D Design Specification. Area, timing, power and IR figures of
the built block are recorded in ``runs/`` and are not repeated here.

Pins and sides
==============

Signal pins sit on the top and bottom edges on M5, except ``clk`` and
``rst_n`` on M7, and the scan pins on M4 at the sides.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Group
     - Edge
     - Placement
   * - ``ld0_``, ``st_``, ``ld1_``
     - Bottom
     - Packed into 110 um centred on the spine, left to right: load port 0
       request, load port 0 response, store port, load port 1 response,
       load port 1 request
   * - ``rl_``
     - Top
     - Left of the AHB-Lite pins
   * - ``ahb_``, ``hclk``, ``hresetn``
     - Top
     - Centred on the spine
   * - ``wt_``
     - Top
     - Right of the AHB-Lite pins
   * - ``clk``, ``rst_n``
     - Top
     - Top-right corner, within 4 um of the right edge
   * - ``scan_en``, ``scan_in[39:0]``
     - Left
     - Centred on the horizontal channel, every third M4 track
   * - ``scan_out[39:0]``
     - Right
     - Centred on the horizontal channel, every third M4 track

The load-store unit should place its pins in the same order, so that the
buses reach the block without crossing. The pin placement is written by
``flow/l1d/pins.tcl``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - Enters at the top-right corner. Insertion delay at most 600 ps from
       the pin to every flop and SRAM at the slow corner.
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - Asynchronous to ``clk``, AHB-Lite port and register block only

The chip's clock spine should drop ``clk`` at the corner pin. The block
balances its own tree to within 100 ps across both levels, so the chip
sees one latency for the whole block, measured from the corner pin. The
two clocks are asynchronous, and every path between them goes through the
block's own synchronizers and the handshake of the register block. No
clock is generated inside the block, apart from the gated clocks of its
wide registers.

Resets
======

Both resets are active low and asynchronous at the pins. Each is
synchronized in its own domain and releases at the second edge of its clock
after the pin rises. No port accepts a transfer while its domain is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Empties the load pipelines, the store queue, the gather buffer, the
       write-through queue and any open fill. Stores held in the cache are
       lost. The tag clear walk of 129 slots follows the release, and
       ``st_ready`` and ``rl_ready`` rise after it. The fabric keeps its
       registers, including the way-disable mask.
   * - ``hresetn`` alone
     - Resets the fabric registers except the way-disable mask and aborts
       a pending register access. Core traffic goes on.
   * - Both together
     - Also clears the way-disable mask. Both must be held low together for
       at least four ``hclk`` cycles.

At power-on both resets must be asserted together, or the way-disable
mask keeps whatever value its flops came up with. The L2 must tolerate a
write-through beat that is withdrawn by a core reset before it is
accepted, and may offer the second beat of a reload that a core reset cut
in half, which the block accepts and drops. The first reload completed
after a core reset is installed invalid. The exact timing of the first
transfer after each reset is in the Interface Specification (section
First transfer after a reset).

Constraints by mode
===================

The constraints are ``flow/l1d/l1d.sdc`` for the block and
``flow/l1d_quad/l1d_quad.sdc`` for the quadrant. The mode is taken from
the environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``) and is
``func`` when it is unset.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports (``func``)
     - Input delay
     - Output delay
     - Reference
   * - ``ld0_*``, ``ld1_*``, ``st_*``
     - 445 ps
     - 555 ps
     - ``clk``
   * - ``rl_*``, ``wt_*``
     - 610 ps
     - 610 ps
     - ``clk``
   * - ``ahb_*``
     - 1.0 ns
     - 1.0 ns
     - ``hclk``
   * - ``scan_*``
     - 30% of the period
     - 30% of the period
     - ``clk``, chain 39 on ``hclk``

In ``shift`` every port has 30% of the 10 ns period and ``scan_en`` is held
at 1. In ``func`` ``scan_en`` is held at 0. Minimum delays are 0 on every
port. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
drives 4 fF. Setup uncertainty is 35 ps and hold uncertainty 10 ps on both
clocks, with 5% on-chip variation, and 10% on the SRAMs because their timing
view is typical only.

The block's exceptions each carry a reason in the constraint file. The
reset pins reach only the reset synchronizers and are bounded to one
``clk`` period with no hold check. Signals between the two clock domains
enter ``l1d_sync`` stages or are held stable through the handshake, and are
bounded to one ``clk`` period with no hold check. There are no other false
paths or multicycle paths.

Quadrant placement
==================

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Instance
     - Corner
     - Orientation
     - Ways
   * - ``u_quad0``
     - Top left
     - R0
     - 0 and 1
   * - ``u_quad1``
     - Bottom left
     - R0
     - 2 and 3
   * - ``u_quad2``
     - Top right
     - MY
     - 4 and 5
   * - ``u_quad3``
     - Bottom right
     - MY
     - 6 and 7

The right pair is the same block mirrored about its vertical axis, so every
quadrant's signal pins, which are all on one edge on M4 and M6, face the
spine in the same order along it. The quadrant corners lie on a 0.192 um
grid, which keeps those pins on the top's tracks. The quadrant routes on
M1 to M6 and its supply pins are its M6 straps. The top routes signals on
M1 to M7, crosses the quadrants only on M7, and joins the quadrant straps
with M7 stubs every 5.4 um. M8 and M9 carry power only.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. It expects to be fed at
points on its M9 straps, as by the core's bumps, about 35 um apart for each
rail in both directions. The feed points are listed by ``make top-bumps``
in ``flow/l1d/power_sources.toml``. The static IR drop is budgeted at 3% per
rail within the block, 1% inside the quadrants and 2% at the top, with each
SRAM drawing 3 mW. Sign-off computes the SRAMs' power from the kit's view on
the workload, about 7.7 mW each, so its drop is higher than the budget's
basis. The drop from the chip's bumps to the block's M9 is
outside this budget.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - File under ``build/``
     - Built by
   * - Abstract (LEF)
     - ``l1d/views/l1d.lef``, ``l1d_quad/views/l1d_quad.lef``
     - ``make top-views``, ``make quad-views``
   * - Timing models, slow, typical and fast
     - ``l1d/views/l1d_{slow,typical,fast}.lib``,
       ``l1d_quad/views/l1d_quad_{slow,typical,fast}.lib``
     - ``make top-views``, ``make quad-views``
   * - Constraints as written with the views
     - ``l1d/views/l1d.sdc``, ``l1d_quad/views/l1d_quad.sdc``
     - ``make top-views``, ``make quad-views``
   * - GDS (the top's holds the quadrant's)
     - ``l1d/6_final.gds``, ``l1d_quad/6_final.gds``
     - ``make top-gds``, ``make quad-gds``
   * - Routed netlist and SPEF
     - ``l1d/6_final.v``, ``l1d/6_final.spef``, and the same under
       ``l1d_quad/``
     - ``make top-final``, ``make quad-final``
   * - Flat timing reports across both levels
     - ``flat_timing/``
     - ``make flat-timing``
   * - Constraints by mode
     - ``flow/l1d/l1d.sdc``, ``flow/l1d_quad/l1d_quad.sdc`` in the
       repository
     -

Each timing model is written in an OpenROAD session of its own, from the
routed database with its SPEF and from the constraints without their port
driver, so that no arc counts the driver. The kit has one set of extraction
rules, so one SPEF serves the slow and the fast corner. Every view rests on
the typical-only SRAM views.
