Quadrant closure
================

The quadrant ``l1d_quad`` was built again from the floorplan to the final
database (``make quad-route``, ``quad-repair``, ``quad-eco``, ``quad-final``)
with four changes to the clock tree, the port budgets and the repair after
route, and an ECO stage. The route of the quadrant record (Quadrant route)
is the reference. Every slack rests on the typical-only SRAM views, so all
figures are estimates.

Clock tree
----------

Five leaves of the gated trees (``align_clk[1]``, ``res_clk[0]``,
``res_clk[1]``) spanned 65 to 94 um along the result registers, so their far
sinks saw up to 152 ps of clock slew at the typical corner. The tree stage
now cuts every leaf whose registers span more than 40 um (half the perimeter
of their box) at a clear gap, or else in the middle, and gives each part a
leaf buffer of its own from the same net. The same registers had been the
latest sinks (269 ps at SS).

The tag arrays' two leaves hang on a short branch beside the root of the
SRAM tree, and they came 45 ps ahead of the data arrays (162 ps against 205
to 215 ps at SS). Buffers now go in front of that branch until the tag
arrays arrive with the data arrays at the slow corner:

::

   clock leaves added by splitting: 14
   tag arrays 50.6 ps ahead of the data arrays
   tag arrays 28.3 ps ahead of the data arrays
   tag arrays 6.1 ps ahead of the data arrays

The tag compare paths start at those arrays, and their worst setup slack at
SS was 45.7 ps (``u_tag.u_copy1.u_macro`` to ``align_data[94]_reg``) before
the change.

Port budgets
------------

The former budgets gave every input 20 ps minimum and 778 ps maximum. Hold
repair then put an HB4xp67 behind nearly every input (912 delay cells in
all), while the spine's real paths arrive at some inputs up to 193 ps later
than 778 ps. In flat timing those cells cost input registers of ``u_quad1``
and ``u_quad3`` their setup (-25.3 ps at SS; ``u_quad3/wr_select_q_reg``
sat behind an HB4xp67 of 169.5 ps). Each input bus now
has a budget from the spine's real paths, measured in flat timing of the
second top build (earliest arrival at FF less 10 ps, latest at SS plus
10 ps, over the four placements, counted from the quadrant's mean clock
arrival). The table is in the Design Specification (Quadrant port budgets),
and the sign-off configuration holds the same figures.

At the tree the input windows were narrower than the measurement suggests,
because the reference register of ``at_mean_arrival`` carries its own early
and late derates (211.9 ps early, 247.5 ps late at SS for
``align_data[128]_reg``), which come on top of the spread of the capturing
register. Hold repair then overshot setup on 73 inputs at global route:

::

   wr_data[20]   hold4900 (HB4xp67) 85.7 ps   slack -8.4 ps
   rd1_valid     no delay cell              slack -7.5 ps
   wr_valid      u_port_gate.u_icg/ENA      slack -7.9 ps

Repair after route and ECO
--------------------------

Repair after route judged its new nets without parasitics (EST-0027) and
put BUFx2 repeaters on long routed wires, which came back with up to
455 ps of slew. It now uses no BUFx2. The new ECO stage (``make quad-eco``,
``5_eco.odb`` from ``5_repair.odb``) extracts the repaired database in a
session of its own, reads that SPEF at both corners, and sources
``flow/l1d_quad/eco.tcl``. The quadrant's edits are repair of slew, setup
and hold without BUFx2, then delay cells on failing setup paths stepped
down (HB4xp67 to HB3xp67 and so on) while their endpoints keep 6 ps of
hold, then a cell of its own for each D pin still under the hold margin
(below), then the driver of every pin still over the slew limit swapped for
the next stronger cell of its kind, which keeps the routed wire. Only new and resized
cells are legalized and only their nets routed again. A block without
edits passes through unchanged. On the global-route database the stepping
took 73 setup misses to 2, and on the former routed database the swaps took
10 drivers over the slew limit to 3 in three rounds.

Results
-------

The detailed route converged to 0 markers in the same number of rounds as
before (10,962, 2,809 and 2,317 after the first three). The first repair
round found 139 pins over the slew limit on the routed parasitics and left
none, with 257 cells added or resized. The second round found 51 setup
misses of the input registers, up to -17.6 ps at SS, where hold repair had
put delay cells, and mended them by swapping 49 cells to SLVT. The ECO then
made no edit of its own, but stopped on a net that a failed rebuffering had
left without a wire (``the block has unrouted nets``), so the incremental
step now routes such nets too.

Hold then missed at two input registers, by up to 13.6 ps at SS on
``wr_data[80]``, where the port's window leaves room for a weaker cell than
any that hold repair may use, and 63 more endpoints lay under the 6 ps
margin. The ECO now gives each such D pin an HB1xp67 or a BUFx2 where its
setup slack allows, and a second ECO run on the same repaired database
patched all 65 and routed clean:

::

   eco setup round 1: 0 of 0 delay cells stepped down
   eco hold: 65 of 65 endpoints under the margin patched
   eco slew round 1: 0 drivers over the limit, 0 swapped
   cells added or resized 65, nets routed again 0, detailed route violations 0

``signoff run signoff/l1d_quad.toml --only timing,clocks,electrical --out
build/so_quad`` on the final database from that ECO (commit 66effc5):

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.002821 ns (at least 0), wr_valid to u_port_gate.u_icg/ENA; 1 of 6459 endpoints miss
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row l1d_quad:electrical:slew/*: remove the row
   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*: nothing fails under the pending row l1d_quad:clocks:slew/*: remove the row
   figures: hold_slack_ns=0.006003 clock_slew_ps=48.0 clock_skew_ns=0.0519 port_skew_ns=0.0288 clock_latency_ns=0.227

Clocks and electrical fail only on their stale pending rows.

.. list-table::
   :header-rows: 1

   * - figure
     - Quadrant route
     - this build
   * - clock pin slew at TT (ps)
     - 152.3, 49 pins over 60
     - 48.0
   * - flops and SRAMs at SS, flow report (ps)
     - 161.9 to 269.4 (107.5)
     - 197.9 to 250.5 (52.6)
   * - clock skew, sign-off (ps)
     -
     - 51.9
   * - port registers from the mean, SS (ps)
     - 40.8
     - 28.8
   * - pins over 320 ps of slew, SS
     - 13
     - 0
   * - delay cells (HB1xp67 to HB4xp67)
     - 912
     - 546, and 65 ECO hold cells
   * - setup WNS, SS (ps)
     - +25.3
     - -2.8 (``wr_valid`` to the port clock gate's enable)
   * - hold WNS, SS and FF (ps)
     - +7.1, +6.1
     - +8.4, +6.0
   * - cell area, utilization
     - 7,448 um², 55%
     - 7,434 um², 55% (before the ECO)

Setup and hold now judge the inputs against the spine's real arrivals, so
the slack rows are not comparable with the former 778 ps and 20 ps
budgets, under which the input misses were hidden. The latest flop stays at
250.5 ps at SS, within the quadrant's 300 ps share of the insertion limit.

The make targets were not run through in one go: the repair stage ran from
``make quad-final``, and the ECO and final stages were then run by hand in
a copy of the build folder, because the fix to the incremental step would
otherwise have started repair again. A clean build runs every
stage from the committed scripts.

Flat timing
-----------

``scripts/flat_timing.sh`` for ``func_SS`` and ``func_FF`` with this final
quadrant (netlist and SPEF) under the unchanged second top build, which
was floorplanned and timed with the former quadrant's views, so the top's
own repair has not seen the new quadrant:

::

   PASS func_SS setup: WNS 15.1 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 11.5 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 470.0, mean 522.6, max 558.3 ps at quad_rst_n[1]_reg/CLK
   PASS func_SS skew: 88.3 ps, 470.0 to 558.3 ps (limit 100 ps)
   PASS func_FF setup: WNS 207.7 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   FAIL func_FF hold: WNS -3.7 ps, TNS -3.7 ps, 1 failing endpoint (limit 0 ps)
   PASS func_FF skew: 68.6 ps, 295.4 to 364.0 ps (limit 100 ps)

Against the Flat timing record's last row (setup -25.3 ps, hold -2.3 ps,
skew 120.1 ps at SS) the input registers of ``u_quad1`` and ``u_quad3`` now
meet setup, and each quadrant spans 493.0 to 555.0 ps at SS, so the skew
across both levels is set by the top's own flops (470.0 to 558.3 ps). The
one hold miss at FF is the top's (``ld0_addr[3]`` to
``g_load[0].u_load_port.addr[3]_reg``). The shift sessions gave the same
figures for hold, insertion and skew (setup +456.5 ps at SS), with the same
one miss at FF.

Open
----

* Setup at SS misses by 2.8 ps from ``wr_valid`` to the enable of the port
  clock gate. The gate's clock pin hangs near the root of the tree, and the
  enable arrives 870 ps after the mean (the spine's 850.5 ps and 10 ps of
  margin, rounded up).
* The port budgets count from the mean clock arrival, but the quadrant
  applies them to the reference register's early or late arrival, so each
  side of an input window loses the reference's derate spread (about 18 ps
  at SS). Budgets derived net of that spread would leave the inputs room
  for their hold cells.
* Flat timing with a top built on this quadrant's views has not been run.
* The output budgets were kept. In the flat timing of the second top build
  the spine needed at most about 320 ps after a data output and its
  shortest path after an output, counted from the mean, was 30 ps, but the
  last part of ``u_quad3``'s outputs was not measured (the session was
  stopped for time).
* The clock tree stage's own report still does not measure clock pin slew
  at the typical corner.
* The sign-off pending rows for clock slew and electrical slew of the
  quadrant are stale and should be removed.
