Quadrant closure: late captures trimmed after route
===================================================

Release 1.3 missed the clock skew across both levels at SS by 0.2 ps
(100.2 ps in flat timing, both modes). Its latest sinks were the read valid
registers of the quadrants, and its earliest were the bank channel
registers of the upper row:

::

   FAIL func_SS skew: 100.2 ps, 491.9 to 592.1 ps (limit 100 ps)
   PASS func_SS insertion: min 491.9, mean 553.4, max 592.1 ps at u_quad1/rd_valid_q[0]_reg/CLK, ...

Cause
-----

The quadrant's clock stage gives each register that captures a tight
input (``rd0_valid``, ``rd1_valid``, ``wr_valid``) clock buffers of its
own, one whole buffer at a time and on estimates from placement (Design
Specification, quadrant port budgets). After route, on the quadrant's own
final report at SS, the two read valid registers stood alone at the top of
the distribution:

::

   291.3  rd_valid_q[0]_reg/CLK
   288.9  rd_valid_q[1]_reg/CLK
   284.6  align_data[382]_reg/CLK      latest other register
   199.2  u_channel_even/written[6]_reg/CLK   earliest register

Each has two BUFx12 of its own (about 47 ps at SS). One buffer less
would have left ``rd_valid_q[1]`` about 12 ps short of setup, so the
clock stage's bound (45 ps after the mean) could not be tightened to the
few picoseconds needed. A bound of 30 ps was built once as a trial from
the clock stage on and left 51 slew pins after route.

Fix
---

Commit db00125 adds a step to the quadrant's ECO stage
(``flow/l1d_quad/eco.tcl``) on the routed and extracted database. Each
late capture whose registers come later than the latest register outside
the late captures, less 1 ps for the change of wiring, takes another buffer
master for one of its buffers (or for two, if one is not enough): of those
that bring it under the bound, the one that keeps the most setup slack.
Where its setup slack then falls under the ECO's 10 ps margin, each cell of
its worst setup path takes the SLVT twin while that gains slack and hold
keeps its margin. The step writes ``reports/5_eco/late_capture.txt``:

::

   latest register outside the late captures at SS: 284.6 ps (align_data[382]_reg/CLK), bound 283.6 ps
   u_port_gate.u_icg: 1 buffers, latest register 271.1 ps, setup 26.9 ps, kept
   rd_valid_q[1]_reg: 2 buffers, latest register 289.0 ps, setup 15.2 ps, trimmed to 283.0 ps, setup 9.6 ps: late_capture_rd_valid_q_1_reg_0 BUFx12_ASAP7_75t_L to BUFx3_ASAP7_75t_L
     _15715_ AND2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_SL: setup 9.6 to 13.5 ps
     input119 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL: setup 13.5 to 17.7 ps
   rd_valid_q[0]_reg: 2 buffers, latest register 291.3 ps, setup 30.1 ps, trimmed to 283.3 ps, setup 22.7 ps: late_capture_rd_valid_q_0_reg_0 BUFx12_ASAP7_75t_L to BUFx6f_ASAP7_75t_L

The ECO routed 8 nets again with 0 violations. Everything before the ECO
stage was release 1.3's quadrant, up to date by content. Make then built
the top again from its floorplan, since its constraints had changed after
release 1.3 and the quadrant's models had changed now.

Results
-------

From the release 1.4 run (run record Release run, section Release 1.4). All
figures rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - quadrant clock spread at SS, own final report
     - 92.1 ps (199.2 to 291.3)
     - 84.9 ps (199.7 to 284.6)
   * - quadrant port register skew at SS, sign-off
     - 55.1 ps
     - 54.6 ps (limit 55.5)
   * - quadrant setup at SS, sign-off
     - +3.8 ps
     - +3.9 ps (``wr_data[67]``)
   * - ``rd_valid_q[1]`` and ``rd_valid_q[0]`` setup at SS, sign-off
     - +8.9 and +23.8 ps
     - +11.6 and +16.7 ps
   * - quadrant hold at FF, sign-off
     - +6.1 ps
     - +6.1 ps
   * - flat skew at SS, both modes
     - 100.2 ps, fails
     - 99.1 ps (485.9 to 585.0)
   * - flat skew at FF, both modes
     - 79.4 ps
     - 84.6 ps
   * - flat insertion at SS
     - 592.1 ps
     - 585.0 ps
   * - flat setup at SS, hold at FF
     - +8.8 and +5.9 ps
     - +20.3 and +5.8 ps

Flat timing at SS now passes, by 0.9 ps:

::

   PASS func_SS skew: 99.1 ps, 485.9 to 585.0 ps (limit 100 ps)
   PASS func_FF skew: 84.6 ps, 310.7 to 395.4 ps (limit 100 ps)

   u_quad0  all          2035      486.0      545.2      579.0
   u_quad1  all          2035      491.6      550.8      584.6
   u_quad2  all          2035      485.9      545.1      578.9
   u_quad3  all          2035      491.9      551.2      585.0

Each quadrant spreads over about 93 ps in flat timing, and the lower row
(``u_quad1``, ``u_quad3``) comes about 6 ps after the upper row. The top's
ECO chose its row balance for an expected 0.2 ps between the rows once
routed: before any swap its session read the upper row's quadrant clock
pins 3.6 ps before the lower row's, and with ``clock_trunk_upper_quads``
changed to BUFx10 it read 1.7 ps, which the ECO counts twice for the
change once routed. After the ECO's routing the rows are 5.5 ps apart in
the other direction from the estimate, alike in the top's own final timing
with the quadrant's models and in flat timing, at the quadrant clock pins
and at their first buffers:

::

   row                        ECO session, before   ECO session, swap   top final   flat
   u_quad0, u_quad2           300.0                 301.6               293.5       298.0
   u_quad1, u_quad3           303.6                 303.3               299.0       303.5

(mean arrival of each row at SS in ps; the top's final timing reads the
quadrant's clock pin, flat timing the first buffer inside the quadrant).
The swap changed the cell and so the routing of the trunk nets of both
rows, and the ECO measures on the wires routed before it. The margin of
0.9 ps at SS therefore rests on the quadrant's smaller spread. A row
balance measured on the wires routed after the swap would need the ECO to
route and extract each candidate; it is not built, and the row balance of
the top's ECO is listed as a weakness.

Not checked: the typical corner in flat timing.
