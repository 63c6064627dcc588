Quadrant closure: the tight inputs
==================================

Release 1.0's quadrant missed setup at SS by 2.8 ps, from ``wr_valid`` to
the enable of the port clock gate. This record follows the two further
attempts on that miss. Each was built with ``make THREADS=8 quad-gds
quad-views`` in a build folder of its own, from the database after
placement of the current scripts. All figures rest on the typical-only SRAM
views and are estimates.

Second attempt: a tighter budget
--------------------------------

Commit 071386e set the maximum input delay of ``wr_valid`` to 840 ps (870
before), from flat timing counted in the quadrant's own frame (Design
Specification, quadrant port budgets). The constraint change moved
placement and the tree, and the flow's final report then read:

::

   Startpoint: rd1_valid   Endpoint: rd_valid_q[1]_reg   -32.2   slack (VIOLATED)
   Startpoint: rd0_valid   Endpoint: rd_valid_q[0]_reg   -20.6   slack (VIOLATED)
   Startpoint: wr_valid    Endpoint: u_port_gate.u_icg    -4.0   slack (VIOLATED)

At global route the path from ``rd1_valid`` showed the cause. The budget
counts from the reference register, here ``res_data[384]_reg`` below a gated
tree, clocked at 269.0 ps at SS; the capturing register sat on the ungated
tree at 211.9 ps. Between them lie only the port buffer (15.9 ps) and one
AND gate (16.1 ps), which no repair can shorten. The ungated registers are
balanced against the mean at FF, for the inputs' hold, and the gated trees
grow more from FF to SS, so at SS the ungated ones stand 20 to 57 ps ahead
of the reference. Release 1.0 had met these two inputs by about 1 ps, by
where its tree happened to put them.

Third attempt: later captures
-----------------------------

The quadrant's clock stage now names its tight inputs (``rd0_valid``,
``rd1_valid``, ``wr_valid`` in ``flow/l1d_quad/clock.tcl``). After the tree,
each register or clock gate that captures one gets a clock buffer of its own
in front of its clock pin while its setup slack at SS, estimated from
placement, is under 30 ps. A buffer that puts a register, or the latest
register below a gate, more than 45 ps after the mean of the quadrant's
registers at SS is taken out again (Design Specification, quadrant port
budgets). Port buffers stay, since sign-off wants one on every port; a first
try that took them out was dropped for that reason before it was routed.
The clock stage's log:

::

   register clock arrivals at the slow corner: mean 229.5 ps, latest 243.9 ps
   rd0_valid: rd_valid_q[0]_reg, 2 clock buffers in front, 1 registers clocked by 271.5 ps, setup slack 32.8 ps
   rd1_valid: rd_valid_q[1]_reg, 2 clock buffers in front, 1 registers clocked by 270.8 ps, setup slack 20.9 ps
   wr_valid: u_port_gate.u_icg, 1 clock buffers in front, 288 registers clocked by 251.1 ps, setup slack 35.4 ps
   wr_valid: wr_valid_q_reg, 0 clock buffers in front, 1 registers clocked by 221.4 ps, setup slack 52.1 ps

.. list-table::
   :header-rows: 1

   * - setup at SS (ps)
     - second attempt
     - third attempt
   * - clock tree, worst
     - -11.7 (``rd1_valid``)
     - +2.3 (``wr_data[143]``)
   * - global route, worst
     - -31.1 (``rd1_valid``)
     - +5.9 (``wr_data[142]``)
   * - detailed route: ``rd1_valid``, ``wr_valid`` gate, ``rd0_valid``
     - -34.7 worst
     - +15.4, +26.8, +30.4
   * - detailed route, worst
     - -34.7 (``rd1_valid``)
     - -12.7 (``align_data[113]_reg/D``, inside the quadrant)

The first build of the third attempt stopped in the second repair round
after route: ``repair_timing`` died with signal 11 in its buffer removal
(``UnbufferMove``) while repairing ``wr_data_q[44]_reg/D`` at -6.5 ps.
Repair after route and both ECO stages now skip buffer removal (commit
c04f82e): removing a buffer on routed wires also leaves them to be routed
again.

Results
-------

The quadrant of the release run at commit c04f82e (``make THREADS=7
signoff`` in a clean clone) came out with the same clock-stage log as the
build above, and its repair rounds and ECO read:

::

   after route, before repair:  slow setup worst -12.7 ps, slow hold worst -6.7 ps, fast hold worst -3.6 ps
   after the first repair:      slow setup worst -6.5 ps,  slow hold worst -5.8 ps, fast hold worst -3.4 ps
   final:                       slow setup worst 10.2 ps, slow hold worst 8.2 ps, fast setup worst 50.0 ps, fast hold worst 6.1 ps

Its final clock report (``reports/final_clock.txt``), late arrivals from the
clock pin:

::

   clk slow flops: 2001 pins, min 199.2 mean 254.3 max 291.3 ps
   clk slow srams: 18 pins, min 201.5 mean 205.9 max 210.5 ps
   clk slow skew over flops and srams 92.1 ps
   clk slow port registers: 1032, farthest from the mean 55.1 ps (u_channel_even/written[6]_reg)
   clk fast skew over flops and srams 72.5 ps

The later captures closed setup at SS in the flow's own timing, from -2.8 ps
in release 1.0 to +10.2 ps. They cost clock spread: the register farthest
from the port registers' mean is an early one, ``written[6]_reg`` at
199.2 ps, 55.1 ps ahead of it against the 55.5 ps that the specification
allows, and the span over flops and SRAMs grew to 92.1 ps at SS. The final
electrical report of the same build lists six pins over the 320 ps slew
limit at SS, worst ``_14538_/A`` at 371.2 ps, driven by the ``QN`` outputs of
``write_data[22]_reg`` and ``write_byte_enable[29]_reg``, which the ECO stage
did not repair.

The command's whole run on that build (``signoff run`` of ``l1d_quad``,
1,106 s) passed every check but one:

::

   FAIL  electrical   11 of 13 items passed, 163 s
           fail slew/func/SS: 6 pins over; worst _14538_/A 0.3711 ns (at most 0.32), write_data[44]_reg/SI 0.3503 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst _14538_/A 0.3711 ns (at most 0.32), write_data[44]_reg/SI 0.3503 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 168 s
   PASS  clocks       10 of 10 items passed, 661 s
   figures: ... setup_slack_ns=0.003935 hold_slack_ns=0.006087 ...

Setup at SS now passes at +3.9 ps in the command's own timing, and the port
registers' clock check passes. The slew miss is new: the slow corner's ECO
pass swaps the driver of each pin still over the limit for a stronger cell,
but keeps registers' cells, and both drivers here are registers' ``QN``
outputs (``write_data[22]_reg`` and ``write_byte_enable[29]_reg``), each with a
scan hop and an inverter far from the register on its net. The lock was not
compared in this run, which was made outside the release's checkout; the
release's own run compares it.

Unchecked and open
------------------

- The later captures move the quadrant's latest clock arrival from about
  244 to about 271 ps at SS at the clock tree, which counts against the
  100 ps skew and the 600 ps insertion across both levels; flat timing of
  make signoff judges both.
