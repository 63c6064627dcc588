Top level closure: spine repeaters routed
=========================================

The fifth build of the top ``l1d`` ran the clock stage with repeaters
planned along each long spine net's route (the method of the fourth build,
runs/l1d_top_closure_2.rst) to the end: ``make THREADS=8 top-gds top-views``
in a build folder of its own, holding release 1.0's quadrant views and its
top up to placement, with release 1.0's scripts (commit 9262536) and the
new clock stage. Make found every stage before the clock tree current and
ran the rest. The change is in the flow since commit e633ac9, with its
derivation in the Design Specification (spine repeaters). All figures rest
on the typical-only SRAM views and are estimates.

Cause
-----

Release 1.0's top left seven pins over the 320 ps slew limit at SS, the
worst ``_20618_/Y`` at 345.0 ps: inverters that drive the load ports'
address nets from the bottom strip along the spine to all four quadrants,
about 300 um of route. Design repair after the tree sized the drivers, and
repair after route could only resize them on their routed wires.

Run
---

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - fifth build
   * - repeaters planned before the tree
     - none
     - 157
   * - most repeaters within 5 um of one (Manhattan)
     - none
     - 11
   * - greatest move of a repeater in legalization (um)
     - none
     - 0.9
   * - hold buffers at the clock stage
     - 917
     - 901
   * - global route: setup SS, hold FF (ps)
     - +9.4, +6.0
     - +8.4, +6.1
   * - detailed route: markers after rounds 0 to 3, rounds to 0
     - not compared
     - 7,550, 1,297, 881, 38; 8 rounds
   * - detailed route: wall time, peak memory
     - not compared
     - 23 min, 17.7 GB
   * - repair rounds after route
     - 2
     - 2, with no DRT-1231
   * - ECO hold buffers on the core inputs
     - 184
     - 31
   * - flow's final report: setup SS, hold FF (ps)
     - +19.7, +6.1
     - +11.5, +6.0
   * - flow's final report: pins over the slew limit
     - 7
     - 0

The rise in hold buffers at the clock stage that the fourth build showed
(802 against 485 on the second build) did not recur: the fifth build's
clock stage placed 901 against release 1.0's 917.

Sign-off
--------

``signoff run signoff/l1d.toml --only electrical,slack,clocks`` on this
build, with its own output folder (SIGNOFF FAIL as a partial run, because
the checkout's pending list still held the rows for the slew pins and a
hold miss of an earlier build, and nothing failed under them):

::

   electrical pass slew/func/SS 0 pins over; worst place9145/Y 0.3119 ns (at most 0.32)
   electrical pass capacitance/func/SS 0 pins over; worst _17019_/Y 21.59 fF (at most 23.04)
   electrical pass port_buffers 0 ports meet logic with no buffer or pad between
   electrical fail pending/slew/* nothing fails under the pending row l1d:electrical:slew/*: remove the row
   slack pass setup/func/SS 0.008763 ns (at least 0), wt_ready to u_write_through_queue.tail_valid_reg/D
   slack pass hold/func/FF 0.006015 ns (at least 0), u_fill.pointer[42]_reg/QN to u_fill.pointer[30]_reg/SI
   clocks pass slew/func/TT 45.954 ps (at most 60), u_store_queue.head_be[28]_reg/CLK; 0 of 3993 pins over
   clocks pass port_skew/func/SS/clk 0.017299 ns (at most 0.05555), u_poison.watch_line[14]_reg/CLK at 0.5229, mean 0.5056; 0 of 1630 port registers over

The worst slew is 311.9 ps at SS, 8.1 ps under the limit, against 345.0 ps
on release 1.0. Setup at SS fell from +15.6 to +8.8 ps; the worst path,
``wt_ready`` into the write-through queue, does not pass a repeater.

Unchecked and open
------------------

- The build stood on release 1.0's quadrant views. The next quadrant
  changes its clock stage (the tight inputs in the Design Specification),
  so the top is built again on that quadrant by make signoff.
- No DRC, LVS, IR or function check ran on this build; the whole run is
  make signoff's.
