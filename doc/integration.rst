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

The chip's clock spine should drop ``clk`` at the corner pin, and the
chip should take the block's latency from that pin. The block's trunk
carries the clock to each quadrant's pin, and the quadrant's own tree to its
flops and SRAM clock pins. Delay chains at the spine's taps bring the
spine's registers to the quadrants' arrival, so the chip sees one latency
for the whole block. The split of the insertion budget between the levels
is given in the Diamantina-L1D Budgets.

Flat timing of both routed levels of release 1.0 (``make signoff`` at
commit 9262536) gives, as the latest rising arrival from the corner pin with
the 5% derate of the constraints:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Earliest sink (ps)
     - Mean (ps)
     - Latest sink (ps)
     - Skew (ps)
   * - SS
     - 494.6
     - 534.6
     - 560.2
     - 65.7
   * - FF
     - 317.5
     - 341.9
     - 368.0
     - 50.5

Both corners meet the 600 ps insertion limit and the 100 ps skew limit. The
trunk reaches the quadrant pins 300.9 to 307.5 ps after the corner pin at
SS, up to 7.5 ps over its 300 ps share, and the quadrant's own tree takes
252.7 ps of its 300 ps, so the sum stays within the limit.

The two clocks are asynchronous, and every path between them goes through
the block's own synchronizers and the handshake of the register block. No
clock is generated inside the block, apart from the gated clocks of its
wide registers. The ``hclk`` tree's insertion and skew have no budget and
are not reported here.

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
       at least three ``hclk`` cycles.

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

The constraints are written in ``flow/l1d/l1d.sdc`` for the block and
``flow/l1d_quad/l1d_quad.sdc`` for the quadrant. The mode is taken from
the environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``) and is
``func`` when it is unset. Both files measure the mean clock arrival at run
time through the sign-off installation, so they are not handed off as they
stand. ``make handoff-sdc`` reads each of them on its level's routed
database after the tree, with its SPEF and clocks propagated, and writes a
stand-alone file per level and mode (``l1d_func.sdc``, ``l1d_shift.sdc``,
``l1d_quad_func.sdc``, ``l1d_quad_shift.sdc``) in which every figure is a
number and every port budget refers to a named register's clock pin.
``make handoff-check`` reads each of those files back with the level's
views in a fresh OpenSTA session at SS and FF and fails on a sourced file,
a name that matches nothing or any finding of ``check_setup``. The written
files carry no comments, so the reasons for the exceptions stay in the
constraint files above. On release 1.0 all 32 checks of the eight sessions
pass. Every
port budget, with the slack measured against it, is listed in the
Diamantina-L1D Budgets.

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
rail in both directions: 63 points for ``VDD`` and 64 for ``VSS``, listed by
``make top-bumps`` in ``flow/l1d/power_sources.toml``. The static IR drop
is budgeted at 3% per rail within the block, 1% inside the quadrants and 2%
at the top, with each SRAM drawing 3 mW.

Sign-off counts each SRAM at its kit view's own power on the workload
(typical-only view, an estimate) with 3 mW added to each, so that the drop
is judged at the specification's 3 mW per SRAM at least, now that a gated
data array draws less than that. The whole sign-off run of release 1.6
found 359.6 mW at the typical corner on the workload, 351.1 mW of it in the
four quadrants and 216 mW of it the power added, which is about 510 mA in
each rail at 0.7 V, or about 8 mA per feed point. Its drop was 1.56% on
``VDD`` and 1.23% on ``VSS`` at the top and 0.37% and 0.36% in the
quadrant, within both levels' shares (run record Release run). The drop from
the chip's bumps to the block's M9 is outside this budget.

Corners and extraction
======================

The block is timed at SS (0.63 V, 100 C), TT and FF with the kit's LVT and
SLVT libraries. The SRAMs have a typical view only, which the constraints
derate by 10% instead of 5% at every corner, so every figure that passes
through an SRAM is an estimate. The kit has one set of extraction rules, so
each level has one SPEF (``6_final.spef``) that serves all corners, and the
wires take no corner of their own.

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
   * - Early libraries of the top's models, read with
       ``read_liberty -min`` beside them
     - ``l1d/views/l1d_{slow,typical,fast}_early.lib``
     - ``make top-views``, with the models, checked by
       ``make top-model-hold``
   * - Stand-alone constraints by level and mode
     - ``l1d/views/l1d_{func,shift}.sdc``,
       ``l1d_quad/views/l1d_quad_{func,shift}.sdc``
     - ``make handoff-sdc``, checked by ``make handoff-check``
   * - GDS (the top's holds the quadrant's)
     - ``l1d/6_final.gds``, ``l1d_quad/6_final.gds``
     - ``make top-gds``, ``make quad-gds``
   * - Routed netlist and SPEF
     - ``l1d/6_final.v``, ``l1d/6_final.spef``, and the same under
       ``l1d_quad/``
     - ``make top-final``, ``make quad-final``
   * - Early derate of the quadrant's copies: lowest ratio of early to
       late arrival at its outputs, one file a corner
     - ``l1d_quad/views/l1d_quad_{slow,typical,fast}_early.tcl``
     - ``make quad-views``, with the models
   * - Slews at the quadrant's ports, from the routed top
     - ``l1d_quad/views/l1d_quad_context_{slow,typical,fast}.tcl``
     - ``make quad-context``
   * - Flat timing reports across both levels
     - ``flat_timing/``
     - ``make flat-timing``

``views/l1d.sdc`` and ``views/l1d_quad.sdc`` are copies of the constraint
files, which source the sign-off installation, and are not meant for
hand-off.

To rebuild the views after a change, run ``make quad-views`` and
``make top-views`` (each after its level's ``-gds`` target), then
``make handoff-sdc`` and ``make handoff-check``. The quadrant's models
depend on the slew that the routed top presents at its clock pin. A fresh
build takes it from ``flow/lib/context/``, written from release 1.2's top.
After the top is routed again, ``make quad-context`` writes it from that
top, and the next ``make quad-views`` writes the models again with it.
``make model-vs-flat`` then compares the top's timing with the models
against flat timing on the worst port paths, ``make top-model-hold``
compares hold at the top's outputs from its models with the top's own
timing, and ``make budgets`` fills the measured columns of the
Diamantina-L1D Budgets.

Each timing model is written in an OpenROAD session of its own, with one
corner loaded, from the routed database with its SPEF and from the
constraints without their port driver, so that no arc counts the driver.
``write_timing_model`` leaves out the constraints' derates and writes its
setup and hold arcs as scalars, so the session measures every setup and
hold arc of an input again with the derates in place, at twelve port slews
from 10 to 1000 ps, and writes them as tables over the input's slew. Each
copy of the quadrant is thus timed at the slew of its own spine wire.

Each output has one clock-to-output arc, from the late path. The early
path is shorter than the derates alone make it, since the kit's input pins
take the low end of their capacitance range on early paths. The session
writes the lowest ratio of early to late arrival at the outputs beside the
model, and the top's constraints give the copies ``u_quad0`` to ``u_quad3``
an early cell derate of 1.05 times that ratio where the quadrant is read as
a model (0.904 at SS and 0.910 at FF in place of 0.95). A chip that times
the block with the quadrant's models applies the same derate; one that
reads the quadrant as a netlist leaves it out. On release 1.6's top, built
on these models, the top timed with them agreed with flat timing within
3.3 ps on all 160 port paths compared (run record Release run).

The top's models also give each output one clock-to-output arc, from the
late path, and OpenSTA keeps only the first of two arcs between the same
pins. The early arrivals are therefore written to a second library for each
corner, ``l1d_{slow,typical,fast}_early.lib``, which holds the same cell
with each arc moved down by the output's late less its early arrival. Both
arrivals are measured in the model's session without the constraints'
derates, as the model's arcs are, and the quadrant copies keep their early
derate. The early library gives the clock pins no capacitance, because its
arcs already hold the delay of the block's clock nets from an ideal clock at
the pin. With the whole net as the pin's load, the port driver of the
constraints read the outputs of ``hclk``, whose net runs about 110 um to its
first buffer, up to 4.3 ps late. A chip reads the early library with
``read_liberty -min`` beside the model and applies its own derates to both.
A timer that reads the model alone takes the late arc for hold as well.

``make top-model-hold`` times each corner twice in OpenSTA with the top's
constraints, once on the routed top with the quadrant's models and once on
the top's model and early library as one cell of a wrapper with the top's
ports. At every output it takes the earliest arrival from each clock and
edge, and the model's may be no later than the top's. In release
1.5's run, on its routed top with the models and early libraries written
from it, every output passes at each corner:

.. list-table::
   :header-rows: 1
   :widths: 12 14 28 46

   * - Corner
     - Outputs
     - Model less top (ps)
     - Closest output
   * - SS
     - 921
     - -29.3 to -8.4
     - ``ld0_resp_data[105]``, fall
   * - TT
     - 921
     - -19.6 to -5.6
     - ``scan_out[32]``, fall
   * - FF
     - 921
     - -15.9 to -4.2
     - ``scan_out[34]``, fall

``make top-model-hold-selftest`` reads the late model as its own early
library, as a chip read the models before, and requires the comparison to
fail. In the same run all 921 outputs then read late at each corner, by up
to 316.6 ps at SS, 246.4 ps at TT and 207.3 ps at FF.

Known limitations
=================

All slacks rest on the typical-only SRAM views and are estimates.

The top's models give hold at its outputs only with the early libraries
read beside them. The top's outputs gather paths of different lengths, and
without the derates the early arrival at an output is as low as 0.525 of
the late one at SS (``ahb_hrdata[30]``), so a timer that reads
``l1d_{slow,typical,fast}.lib`` alone reads hold there optimistic. The
early libraries keep the late arcs' output slews. The models and their
early libraries are written in ``func`` mode only.

The quadrant's clock-to-output arcs hold at the clock pin's slew of the
context (53 ps at SS); a top whose clock tree presents another slew needs
the models written again after ``make quad-context``.

Flat timing of release 1.6 (commit f8b73ae) passes every check, with
7.1 ps of margin on skew at SS: 92.9 ps against 100 ps in both modes. Each
quadrant spreads over about 80 ps of it, and the latest sink is a register
of the top's own. Setup at SS is +9.6 ps, hold at FF +1.1 ps and insertion
at SS 593.8 ps.

OpenSTA passes no clock edge through the kit's ICG while its test enable is
held at 1. The checks here time ``shift`` on a copy of the sequential
library without the ``when`` condition of the gate's arcs, and a timer that
honours the condition leaves the gated registers untimed in ``shift``.

The typical corner is not timed flat, and the ``hclk`` tree has no
insertion or skew figure.
