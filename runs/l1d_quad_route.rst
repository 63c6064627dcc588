Quadrant route
==============

The quadrant ``l1d_quad`` was built again from synthesis to GDS with ``make
quad-route``, ``quad-repair``, ``quad-final``, ``quad-gds`` and ``quad-views``,
after the first route had left its markers beside the spine edge (Quadrant
clock tree and first route). Every slack rests on the typical-only SRAM views,
so all of them are estimates.

Cause and fix
-------------

In the first route the strip along the spine edge held the port registers of
about 1,050 pins and, after the tree, one or two hold buffers (BUFx2) behind
most inputs, since an input has only 20 ps of minimum delay. Cells covered up
to 73% of the rows there, and the router could not clear the wires that pass
through the strip to the tag arrays. Four changes followed:

* Global placement holds the strip from x = 87 um to the core edge to at most
  45%, by a partial placement blockage. The detailed placer treats such a
  blockage as a full one (a trial moved 10,458 cells by 8,110 um in all), so
  it is removed before legalization.
* Hold repair may use the delay cells HB1xp67 to HB4xp67, which the dont-use
  list bars from mapping and setup repair. It took HB4xp67 every time.
* The tree builder balances the ungated registers with a chain of delay
  buffers. Buffers come off its end while those registers arrive after the
  mean of all flops at the fast corner (one came off in each build).
* The two tag arrays stand 0.96 um apart. Abutted, the lowest pin of the
  upper array lies 0.048 um above the lower array's obstruction, and the wire
  to it was the last marker left to the router.

The first three were judged at global route, and the last after a detailed
route with the others had converged to that one marker:

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - strip and delay cells
     - and tag arrays apart
   * - setup WNS after placement, ideal clocks (ps)
     - +57.5
     - +42.6
     - +66.3
   * - cell area in the strip at global route, worst 4 x 10 um bin
     - 73%
     - 37%
     - 36%
   * - hold cells added with the tree
     - 1,055 BUFx2
     - 716 HB4xp67
     - 658 HB4xp67
   * - global route rounds to overflow 0, usage
     - 16, 28.5%
     - 12, 30.5%
     - 14, 31.1%
   * - setup WNS at global route, slow (ps)
     - +27.6
     - +25.6
     - +45.6
   * - hold WNS at global route, fast (ps)
     - -0.1
     - +6.1
     - +6.0
   * - router markers after rounds 1 to 5
     - 14,952, 6,065, 5,718, 1,811, 1,191
     - 11,025, 2,808, 2,320, 154, 26
     - 11,686, 3,362, 2,749, 505, 196
   * - router markers at the end
     - 1,191 after 5 rounds (stopped)
     - 1 from the ninth round on (stopped in the 58th)
     - 0 after 10 rounds

Cells kept out of the strip gather beside it (x 80 to 88 um), at up to 60%
of the rows, and that area routed clean.

Detailed route
--------------

With the tag arrays apart the router converged in 10 rounds:

::

   [INFO DRT-0199]   Number of violations = 11686.
   [INFO DRT-0199]   Number of violations = 3362.
   [INFO DRT-0199]   Number of violations = 2749.
   [INFO DRT-0199]   Number of violations = 505.
   [INFO DRT-0199]   Number of violations = 196.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:17:58, elapsed time = 00:31:56, memory = 8048.52 (MB), peak = 10667.47 (MB)

The markers of the middle rounds lay beside the lower tag array (x 74 to
84 um, y 46 to 50 um), between its pins and the spine edge. Signal wire is
274,159 um (M2 42,774, M3 92,154, M4 37,079, M5 58,113, M6 44,038).

Repair after route
------------------

On the routed parasitics setup and hold were met, but 164 pins were over the
320 ps slew limit, most of them on the way-select nets of channel c1:

::

   slow setup worst 41.0 ps, total 0.0 ps
   fast hold worst 3.1 ps, total 0.0 ps
   u_channel_even/_3988_/B2              320.00  430.85 -110.85 (VIOLATED)

The repair stage reads the routed database and its SPEF, repairs slew and
capacitance, setup, and hold in both modes, legalizes only the new and
resized cells, removes the wires of every net whose pins changed or that
reaches such a cell, and routes again. Its first version extracted the
parasitics in the same session, and the router then found the whole block
broken and crashed:

::

       Completing 100% with 1157685 violations.
   Error: checkConnectivity break, net clk
   Segmentation fault

Extraction drops the router's patches from the database in memory, so the
SPEF is now written in a session of its own and the repair session reads the
database untouched. A round then added 38 buffers for 39 nets and 13 hold
cells and routed clean, but the new nets are judged without parasitics
(EST-0027), and the final database still had 45 pins over the slew limit and
one scan path 0.5 ps short of hold at the fast corner:

::

   _10988_/B                             320.00  454.98 -134.98 (VIOLATED)
   fast hold worst -0.5 ps, total -0.5 ps

The stage therefore runs two rounds, each on a fresh extraction.

.. list-table::
   :header-rows: 1

   * - routed parasitics
     - after route
     - after round 1
     - after round 2 (final)
   * - cells added or resized
     -
     - 51 (38 repeaters, 13 hold cells)
     - 7 (4 repeaters, 3 hold cells)
   * - router markers
     - 0
     - 0 after 8 rounds
     - 0
   * - setup WNS, slow (ps)
     - +41.0
     - +38.3
     - +38.3
   * - hold WNS, slow and fast (ps)
     - +6.5, +3.1
     - +7.1, -0.5
     - +7.1, +6.1
   * - pins over 320 ps of slew, slow
     - 164
     - 45
     - 15

The 15 pins left lie on 10 nets. Seven are driven by BUFx2 repeaters that
the first round put on long wires, which came back from the router with up
to 42.5 fF of wire (``wire4731`` drives two loads up to 53 um away, 455 ps of
slew at the loads). The second round did not cure them, and the stage does
not yet size a repeater for its routed load.

Final database
--------------

Fill, extraction and the reports on the repaired database (``make
quad-final``), at 1.111 ns:

::

   slow setup worst 38.3 ps, total 0.0 ps
   slow hold worst 7.1 ps, total 0.0 ps
   fast setup worst 146.0 ps, total 0.0 ps
   fast hold worst 6.1 ps, total 0.0 ps
   clk slow flops: 2001 pins, min 204.5 mean 228.6 max 269.4 ps
   clk slow srams: 18 pins, min 161.9 mean 204.9 max 215.7 ps
   clk slow port registers: 1032, farthest from the mean 40.8 ps (res_data[422]_reg)
   clk fast port registers: 1032, farthest from the mean 34.4 ps (res_data[422]_reg)

The latest flop is at 269 ps at the slow corner, within the 300 ps share of
the insertion limit, and the port registers stay within the 55.5 ps that the
port budgets allow at both corners. The views for the top (``make
quad-views``) give a clock tree path of 131 to 246 ps at the slow corner, 97
to 191 ps at the typical one and 77 to 161 ps at the fast one.

Sign-off
--------

``signoff run signoff/l1d_quad.toml --record`` on this database gave SIGNOFF
FAIL, with 25 checks passed and two failed:

::

   FAIL  electrical   7 of 13 items passed, 59 s
           fail slew/func/SS: 13 pins over; worst _10988_/B 0.4548 ns (at most 0.32), _11720_/B 0.4538 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed, 391 s
           fail slew/func/TT: 152.26 ps (at most 60), align_data[352]_reg/CLK; 49 of 2001 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - this route
   * - router markers, DRC markers beyond a stock block's
     - 1,201, 86
     - 0, 0
   * - LVS shorts
     - 72
     - 0
   * - setup WNS, SS (ps)
     - -312
     - +25.3 (``rst_n`` to ``align_offset[8]_reg``)
   * - hold WNS, FF (ps)
     - -113
     - +6.1
   * - port registers from the mean clock arrival, SS (ps)
     - 163
     - 40.8 (limit 55.5)
   * - clock pin slew at TT (ps)
     - 328, 33 pins over 60
     - 152, 49 pins over 60
   * - pins over 320 ps of slew, SS
     - 1,116
     - 13
   * - power (mW), static drop
     - 145, 0.81%
     - 144.9, 0.43%

The clock slew misses are the sinks of five leaf nets of the gated trees
(``align_clk[1]``, ``res_clk[0]`` and ``res_clk[1]``). Each BUFx8 leaf drives
16 to 20 flops over 19 to 30 fF of wire, and the far half of a leaf sees up
to 152 ps while the near half sees 66 ps, with 40 ps at the buffer's output.
The wire, not the buffer, sets the slew. These leaves span 65 to 94 um of
height (``clknet_leaf_0_res_clk[0]`` runs from y = 23 to 117 um along the
result registers), although the sink clusters are at most 30 um across. A
tree built again with 20 um clusters gave the gated trees nearly the same number of
clusters (13 for 256 flops, since the cluster size of 20 binds first), so it
was stopped after the tree. The flow's own reports do not check clock slew at
the typical corner, which is why the miss was first seen at sign-off.

Open
----

* Clock pin slew at the typical corner: 49 pins over 60 ps (152 ps). The
  long leaves of the gated trees need splitting in the clock tree stage,
  before hold repair, or a smaller cluster size for the gated trees, and that
  stage needs a check of clock slew at the typical corner. A trial that split
  them in the repair stage instead, with a BUFx8 at the centroid of the sinks
  more than 30 um from the leaf buffer (seven leaves), moved those flops'
  clocks so far that the next round started from -107 ps of setup at the
  slow corner and -212 ps of hold at the fast one, and it was stopped.
* Slew: 13 pins over 320 ps at the slow corner, behind BUFx2 repeaters added
  by the first repair round. Barring BUFx2 from post-route repair, or a third
  round, should clear them. Neither was run, since the top had already been
  built on these views.
* The SRAM views are typical only, so every slack is an estimate.
