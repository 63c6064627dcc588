Quadrant closure: register drivers over the slew limit
======================================================

Release 1.1's quadrant failed sign-off only on its slew: 6 pins over the
320 ps limit at SS, worst ``_14538_/A`` at 371.1 ps, on the nets of the
``QN`` outputs of ``write_data[22]_reg`` and ``write_byte_enable[29]_reg``.
Each of these nets carries a scan hop and an inverter far from its register.
The ECO stage swaps the driver of each pin still over the limit for the next
stronger cell of its kind, but it passed over registers.

Commit 0ee37f6 lets the ECO swap such a register for the next stronger scan
flop of its kind (``SDFHx1`` to ``SDFHx2`` and on, same pins and function),
and runs the hold repair once more when a register was swapped, since a
stronger register launches earlier. The scan flops stay barred to synthesis
and repair, so that only the scan swap and this ECO place them.

Two builds of the quadrant ran side by side from synthesis, each with
``make THREADS=7 quad-gds quad-views`` in a build folder of its own, on the
same machine. All figures rest on the typical-only SRAM views and are
estimates.

- Build A: the scripts of release 1.1 with commit 0ee37f6. At the same thread
  count the flow repeats exactly: its clock stage log, its repair rounds and
  its ECO input equal those of release 1.1.
- Build B: build A's scripts with the later captures of the tight inputs
  bounded at 30 ps after the quadrant's mean clock arrival in place of 45,
  an attempt on the flat clock insertion and skew at SS (603.0 and
  110.7 ps in release 1.1).

Build A
-------

The ECO's log:

::

   eco hold: 191 of 191 endpoints under the margin patched
   eco slew round 1: write_data[22]_reg SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
   eco slew round 1: write_byte_enable[29]_reg SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
   eco slew round 1: 2 drivers over the limit, 2 swapped
   eco slew round 2: 0 drivers over the limit, 0 swapped
   eco slew: 2 register swaps
   cells added or resized 193, nets routed again 0, detailed route violations 0

The final report (``reports/final_slack.txt``, ``final_electrical.txt``)
has no pin over a limit, and reads:

::

   slow setup worst 10.1 ps, total 0.0 ps
   slow hold worst 8.1 ps, total 0.0 ps
   fast setup worst 50.0 ps, total 0.0 ps
   fast hold worst 6.1 ps, total 0.0 ps

The clock report equals release 1.1's (SS flops 199.2 to 291.3 ps, skew
over flops and SRAMs 92.1 ps at SS and 72.5 ps at FF). The command's
partial run (``--only electrical,slack``) on this build:

::

   FAIL  electrical   13 of 14 items passed, 64 s
           fail pending/slew/*: nothing fails under the pending row l1d_quad:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 64 s
   figures: period_ns=1.111 setup_slack_ns=0.003797 hold_slack_ns=0.00609

so the pending row was removed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - build A
   * - pins over the slew limit at SS
     - 6, worst 371.1 ps
     - 0
   * - setup at SS, hold at FF (command)
     - +3.9 ps, +6.1 ps
     - +3.8 ps, +6.1 ps

Build B
-------

The bound of 30 ps gave each read valid register one clock buffer where
release 1.1 gave two:

::

   rd0_valid: rd_valid_q[0]_reg, 1 clock buffers in front, 1 registers clocked by 249.2 ps, setup slack 11.9 ps
   rd1_valid: rd_valid_q[1]_reg, 1 clock buffers in front, 1 registers clocked by 248.4 ps, setup slack -0.0 ps

Each buffer moves a register by about 22 ps at SS, so the bound can only
choose between 249 and 271 ps. The repair after the tree closed the
``rd1_valid`` path, and setup at SS was +5.6 ps at global route.

The first repair round after route stopped in its detailed routing with
``DRT-1231`` (``Pin write_data\[214\]_reg/SE does not have access point``),
on a register that the repair had not changed. A retry that clears the
wires of every net on such a pin's cell and routes again passed on its
second attempt. After that round, 56 pins were over the slew limit at SS,
up to 586.1 ps (build A: 6), and the ECO could not bring them down by
resizing: ``place3549`` went up to ``BUFx24`` and 51 pins of
``u_channel_odd`` stayed over, worst ``place2686/A`` at 387.1 ps. Whether the
nets that the retry routed again caused them was not traced. Its final
timing: setup at SS +9.9 ps, hold +6.6 ps at SS and +5.5 ps at FF; clock
skew over flops and SRAMs 81.1 ps at SS (92.1 in build A), latest flop
279.5 ps (291.3).

Build B was not taken further, and neither the 30 ps bound nor the router
retry is on the main line: build A's quadrant, whose only change to release
1.1 is the register swap, went on to the top.

Unchecked and open
------------------

- Flat insertion and skew at SS with build A's quadrant are judged by the
  top built on it; build B's tree was not judged at the top.
- The router retry on ``DRT-1231`` was run once, in build B only.

Whole sign-off run
------------------

The command's whole run of ``l1d_quad`` on build A, with ``--record``, in a
checkout whose sign-off files equalled those of commit 8d29dae (the pending list without the quadrant's
slew row), about 16 minutes on 6 cores:

::

   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed, 269 s
   PASS  drc          3 of 3 items passed, 470 s
   PASS  ir           2 of 2 items passed, 491 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=90.991 period_ns=1.111 setup_slack_ns=0.003797 hold_slack_ns=0.00609 ...
   SIGNOFF PASS l1d_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the quadrant's first SIGNOFF PASS. Its figures are in
``runs/signoff.csv``. All slacks rest on the typical-only SRAM views and are
estimates.
