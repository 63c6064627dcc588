Quadrant closure, port clock gate
=================================

The quadrant of the Quadrant closure record missed setup at SS by 2.8 ps,
from ``wr_valid`` into the enable of the port clock gate
(``u_port_gate.u_icg``), and that record noted that its inputs seemed to be
timed about 18 ps too strictly on each side. Both were traced on the
sign-off extraction of that quadrant (``signoff run signoff/l1d_quad.toml
--only timing``, commit 2dc03e2, the quadrant built from that commit's
scripts). Every slack rests on the typical-only SRAM views, so all figures
are estimates.

The gate's enable
-----------------

The gate's clock pin hangs on the third buffer of the tree, since three
more buffers of the gated tree follow it before the registers it clocks.
At SS its early arrival is 98.2 ps, 129 ps ahead of the mean of the flops
(227.4 ps), and the gate needs its enable 42.3 ps before that edge. The budget of ``wr_valid`` is applied from the late arrival of the
reference register that ``at_mean_arrival`` picked, here
``wr_data_q[213]_reg``:

::

           244.4 ^ wr_data_q[213]_reg/CLK (reference, late)
   870.0  1114.4   input external delay
    15.9  1134.3 ^ input455/Y (BUFx6f_ASAP7_75t_SL)
           1134.8 ^ u_port_gate.u_icg/ENA, data arrival
           1209.2 ^ u_port_gate.u_icg/CLK (next edge, early)
   -35.0  1174.2   clock uncertainty
   -42.3  1132.0   library setup time
           -2.8    slack (VIOLATED)

The enable has one input buffer behind the port, so neither placement nor
sizing of the path gains more than a few picoseconds. The miss comes from
the budget, and from the frame in which the quadrant applies it.

Input windows
-------------

The budgets of the Design Specification (Quadrant port budgets) count from
the mean clock arrival, but the timer starts a maximum from the reference
register's late arrival and a minimum from its early one. In single-corner
sessions on the sign-off extraction, as sign-off runs them, the reference
lay 16.9 ps off the mean at SS (``wr_data_q[213]_reg``, early 210.5 and
late 244.4 ps) and 8.3 ps off at FF (``rd_offset_q[11]_reg``, 125.6 and
142.2 ps). That offset alone would
make every input window narrower by those amounts.

Whether a budget is too strict or too loose shows only against the spine's
real paths, so the same quadrant was timed flat under the second top build
(its final netlist and SPEF, the quadrant's netlist with the sign-off SPEF
in all four copies, ``flow/l1d/l1d.sdc``), and each input bit's worst slack
over the four copies was set against its slack in the quadrant's own
sign-off session at SS. The difference gives the bit's latest arrival in
the quadrant's own frame (budget plus block slack less flat slack). For the
buses whose maximum is above 778 ps, with each bus's worst block and flat
slack and the latest arrival of any of its bits:

.. list-table::
   :header-rows: 1

   * - Input
     - Maximum (ps)
     - Block slack (ps)
     - Flat slack (ps)
     - Latest arrival, quadrant frame (ps)
     - Latest from the mean, specification (ps)
   * - ``rd0_valid``
     - 980
     - 11.1
     - 23.8
     - 967.2
     - 966.5
   * - ``rd1_valid``
     - 990
     - 0.8
     - 38.9
     - 952.0
     - 970.8
   * - ``wr_be``
     - 850
     - 56.1
     - 88.7
     - 871.2 (``wr_be[30]``)
     - 835.1
   * - ``wr_data``
     - 920
     - 8.8
     - 39.7
     - 922.7 (``wr_data[20]``)
     - 901.5
   * - ``wr_poison``
     - 950
     - 57.0
     - 159.0
     - 847.9
     - 935.5
   * - ``wr_select``
     - 920
     - 67.6
     - 95.4
     - 892.2
     - 900.0
   * - ``wr_set``
     - 780
     - 149.8
     - 154.4
     - 784.0 (``wr_set[4]``)
     - 764.1
   * - ``wr_valid``
     - 870
     - -2.8
     - 39.9
     - 827.3
     - 850.5
   * - ``wr_way``
     - 950
     - 36.2
     - 69.1
     - 917.1
     - 936.4

Were the reference's offset the only difference, every arrival in the
quadrant's frame would lie 16.9 ps below the specification's figure. It
lies from 36.1 ps above (``wr_be``) to 87.6 ps below (``wr_poison``). The
spread was not broken down further. The flat measurement also carries the
spine's real wire and slew at each port, the copy-to-copy spread of the
quadrant's clock, and a quadrant whose tree changed after the top was
built on its former views. A uniform 15 ps off each maximum and 5 ps onto
each minimum was therefore dropped, because it would have made
``rd0_valid``, ``wr_select`` and ``wr_set`` looser than the flat paths
justify.

Change
------

Only the maximum of ``wr_valid`` moves, from 870 to 840 ps: its latest
arrival in the quadrant's frame (827.3 ps) plus the usual 10 ps, rounded
up. The SDC, the sign-off port entry and the specification's table carry
the new figure, and the same constraints hold for all four placements,
since the flat figure is the worst copy. Every other budget is unchanged.

Results
-------

The former build's final database, timed by sign-off with the new SDC
(``signoff run signoff/l1d_quad.toml --only timing --out build/so_q3``),
is the only sign-off judgement of the change. The layout is the one that
missed, so the gate's enable gains exactly the 30 ps (from -2.8 to
+27.2 ps at SS) and drops out of the worst paths:

::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row l1d_quad:electrical:slew/*: remove the row
   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*: nothing fails under the pending row l1d_quad:clocks:slew/*: remove the row
   PASS  sdc          20 of 20 items passed
   figures: period_ns=1.111 setup_slack_ns=0.000847 hold_slack_ns=0.006003

The worst setup path at SS is now ``rd1_valid`` to ``rd_valid_q[1]_reg``
at +0.8 ps, unchanged from before.

The SDC stamps every stage from the floorplan on, so ``make THREADS=3
quad-final`` ran from the floorplan. It reached the first repair round
after route and was stopped there for time, so there is no final database
and no sign-off run of this build. The place stage ran at 3 threads, the
former one at 4, and the placement and tree came out differently (mean
flop arrival at SS 223.3 against 213.9 ps, skew over flops and SRAMs 49.9
against 37.9 ps in the tree stage's report), so the slacks of this run
differ from the former ones for more reasons than the one budget.

At global route the flow's session, which loads both corners, picked
``res_data[384]_reg`` as its reference. That register's late arrival at SS
was 269.0 ps, behind a split leaf buffer, against a flop mean of 223.3 ps
in the tree stage's report, and the gate's enable read -2.6 ps there even
at 840 ps:

::

   global route usage 30.88%, overflow 0 (horizontal 0, vertical 0)
   slow setup worst -31.1 ps, total -53.5 ps     rd1_valid to rd_valid_q[1]_reg
   slow hold worst 17.2 ps, total 0.0 ps
   fast setup worst 14.4 ps, total 0.0 ps
   fast hold worst 6.0 ps, total 0.0 ps

On the first repair round's database (``5_repair_1.odb`` with the flow's
own extraction of it), timed as sign-off times it, one corner a session
with ``flow/l1d_quad/l1d_quad.sdc``, the reference at SS was
``align_data[23]_reg`` (223.1 and 258.2 ps, mean 240.6 ps):

::

   SS  u_port_gate.u_icg/ENA   1130.6 1118.1   12.5 (MET)
   SS  rd_valid_q[1]_reg/D     1269.2 1285.1  -15.9 (VIOLATED)
   SS  rd_valid_q[0]_reg/D     1271.5 1275.6   -4.1 (VIOLATED)
   SS  hold wr_data_q[57]_reg/D                -2.8 (VIOLATED)
   FF  hold align_data[295]_reg/SI            -19.8 (VIOLATED)

These come before the second repair round and the ECO, whose hold
patching and delay-cell stepping handle such misses, so they are not
sign-off figures.

.. list-table::
   :header-rows: 1

   * - figure
     - former build, sign-off (so_q2)
     - former build, new SDC, sign-off (so_q3)
     - new run
   * - ``wr_valid`` to the gate's enable, setup at SS (ps)
     - -2.8
     - +27.2
     - -2.6 at global route (flow), +12.5 after the first repair round
   * - setup WNS at SS (ps)
     - -2.8
     - +0.8
     - -31.1 at global route (flow), -15.9 after the first repair round
   * - hold WNS at SS and FF (ps)
     - +8.4, +6.0
     - +8.4, +6.0
     - -2.8, -19.8 after the first repair round
   * - flops at SS, tree stage report (ps)
     - 191.7 to 229.5, mean 213.9
     - same layout
     - 191.2 to 241.1, mean 223.3
   * - skew over flops and SRAMs at SS, tree stage report (ps)
     - 37.9
     - same layout
     - 49.9
   * - clock pin slew at TT, clock skew, port skew (ps)
     - 48.0, 51.9, 28.8
     - 48.0, 51.9, 28.8
     - not measured

The first column is ``signoff run signoff/l1d_quad.toml --only timing
--out build/so_q2`` on the quadrant built from commit 2dc03e2's scripts,
whose figures match the Quadrant closure record's final ones, and the
second is the same database with the SDC of commit 071386e. Clocks and
electrical failed in both only on their stale pending rows.

Attempts
--------

* Uniform budgets net of the reference's offset (maximum less 15 ps,
  minimum plus 5 ps). A run with them was stopped during placement, once
  the flat comparison above showed them too loose for three buses, and
  nothing of it was judged.
* A larger gate: the enable's setup time at SS in the Liberty tables is
  about 41 to 52 ps at the slews in use, for ICGx1 to ICGx5 alike, so no
  gain.

Open
----

* In the flat comparison the latest arrivals of ``wr_be[30]`` (871.2 ps),
  ``wr_data[20]`` (922.7 ps) and ``wr_set[4]`` (784.0 ps) lie above their
  buses' maximums, counted as the quadrant counts them. Flat timing still
  passes there, by 124.1, 42.3 and 218.4 ps, because those bits have more
  room inside the quadrant than the bus's worst bit. The measurement used
  the top built on the former quadrant's views, so the budgets should be
  measured again, in the quadrant's own frame, once the top is rebuilt
  on the new views.
* The run through route, repair, ECO and final has not been completed on
  the new budget, and sign-off has not judged a layout built with it. The build folder holds
  the new stages up to ``5_repair_1.odb``; its ``5_repair.odb``,
  ``5_eco.odb`` and ``6_final.odb`` are still the former build's.
* The flow's two-corner session can pick a reference register far from
  the mean at one corner (``res_data[384]_reg``, 269.0 ps late at SS at
  global route), which narrows every input window in the flow well beyond
  sign-off's, and repair may then chase input misses that a single-corner
  session does not show.
* The minimum side was not compared at FF, where the minimums bind. The
  flat session at FF was stopped to keep within the thread budget of the
  flow run.
* A later clock tap for the port gate, with one buffer level fewer below
  it so that the gated registers keep their arrival, would give the enable
  about 25 ps more at the cause. It was not tried.
