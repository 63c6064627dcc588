Whole sign-off of both levels
=============================

Both levels were built by make from commit 9bbc4ae to GDS and hand-off views
(Quadrant route, Top level clock trunk and route) and given to the whole
sign-off, the quadrant first, since the top's check of the levels reads the
quadrant's report. Both runs wrote their main figures to ``runs/signoff.csv``
with ``--record``. All slacks rest on the typical-only SRAM views, so they are
estimates.

::

   signoff run signoff/l1d_quad.toml --record
   SIGNOFF FAIL l1d_quad (not signed off): 25 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   signoff run signoff/l1d.toml --record
   SIGNOFF FAIL l1d (not signed off): 22 passed; failed: structure, crossings, ir, drc, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, fault

The quadrant's run took 7 minutes and the top's 20, most of it the top's DRC
deck (1,194 s).

Failing items
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - level
     - item
     - figure
   * - ``l1d_quad``
     - clocks slew/func/TT
     - 152.26 ps (at most 60), align_data[352]_reg/CLK; 49 of 2001 pins over
   * - ``l1d_quad``
     - electrical slew/func/SS
     - 13 pins over; worst _10988_/B 0.4548 ns (at most 0.32)
   * - ``l1d``
     - structure unread_input
     - ahb_htrans[0]
   * - ``l1d``
     - crossings unlisted/func
     - 776 crossings with no [[crossing]] entry
   * - ``l1d``
     - ir drop/VDD, drop/VSS
     - 3.3784 % (at most 2), 23.6 mV at u_quad1; 2.9729 %, 20.8 mV
   * - ``l1d``
     - drc rule/M6.W.3
     - 2 markers at (126.56, 229.58) and (126.76, 229.58)
   * - ``l1d``
     - clocks slew/func/TT
     - 133.16 ps (at most 60), quad_rst_n[1]_reg/CLK; 12 of 3988 pins over
   * - ``l1d``
     - electrical slew/func/SS
     - 12 pins over; worst _20540_/Y 0.3521 ns (at most 0.32)
   * - ``l1d``
     - levels l1d_quad
     - the quadrant's report says FAIL

The shift mode fails the same clock and slew items. Everything else passed
at both levels, among it setup (+25.3 ps in the quadrant, +3.3 ps at the top
with the quadrant's models), hold (+6.1 and +6.2 ps), port skew (40.8 and
28.9 ps against 55.5), routing with no marker, LVS by trace, gatesim,
equivalence with the scan ports listed as inserted, and the quadrant's IR
drop (0.43% against 1%).

What followed
-------------

The top's unread ``ahb_htrans[0]`` and its 776 crossings were listed in
``signoff/l1d.toml`` with their reasons. The crossings are the two reset pins
into their synchronizers, the request and acknowledge levels, the core's
ready flag and the way-disable mask through two-flop synchronizers, and the
held request fields and response word, which are read only behind those
levels. On the same routed top, ``--only structure,crossings`` then passed:

::

   pass reset/rst_n: 4 crossings
   pass synchroniser/u_regs.request_reg: 12 crossings
   pass qualified/u_regs.request_command[*]_reg: 680 crossings
   pass qualified/u_regs_core.response_data[*]_reg: 80 crossings

The other misses stand in ``signoff/pending`` with their causes.

Second top build
----------------

The top was built once more from its clock tree with the trunk at triple
width, a buffer beside outlying clock sinks and 20% slew margin in the
repair after the tree (Top level clock trunk and route), and given the
whole sign-off again, with the entries above and the pending list:

::

   SIGNOFF FAIL l1d (not signed off): 23 passed; failed: drc, slack, clocks; open: ir, electrical, levels

drc and clocks failed only because their pending rows (M6.W.3 at the trunk,
clock pin slew) no longer had anything under them, and the rows were
removed. The worst clock pin slew at the typical corner is now 43.8 ps.
slack fails on hold at FF, -9.8 ps from ``ld0_addr[3]`` to
``g_load[0].u_load_port.addr[3]_reg`` on 5 of 9,805 endpoints, where the
first build had +6.2 ps. That miss is listed now. Setup is +1.9 ps.

The quadrant's whole run was repeated on the same files with the pending
list, without ``--record``, and its figures matched the recorded ones. The
top's second build was then run whole once more in the same way:

::

   SIGNOFF OPEN l1d_quad (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN l1d (not signed off): 26 passed; open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Scan shift on the routed netlists
---------------------------------

The scan shift flush ran on the routed quadrant (``make scan-shift
BLOCK=l1d_quad DB=build/l1d_quad/6_final.odb``) and on one flat netlist of
the routed top with the routed quadrant under each ``u_quadN``, the recipe of
``make scan-shift-top`` run by hand on the same files. Every chain passed:

::

   SCAN-SHIFT PASS: 8 chains, 566 shift cycles
   SCAN-SHIFT PASS: 40 chains, 1140 shift cycles

The top's flush took about 18 minutes, most of it Verilator's build of the
17 MB flat netlist.
