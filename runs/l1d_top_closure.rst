Top level closure: grid, port hold and spine repeaters
======================================================

The third build of the top ``l1d`` ran with make from the floorplan
(``make THREADS=4 top-gds``) on the same quadrant views as the second build,
with a new power grid and two additions to the clock stage, and stopped in
its first repair round. The grid was kept and the clock stage additions
were not. The ECO edits were tried on the second build. All figures rest on the
typical-only SRAM views and are estimates. The quadrant's power under the
new limits has no sign-off run of its own yet, so the top's IR runs below
count each quadrant at 90.9 mW: its 18 SRAMs at their kit view's power on
the workload (84.6 mW, from the quadrant's last power report) and its logic
at that report's 6.2 mW. Those runs used a scratch copy of the project
whose configuration adds ``power.macro_mw.l1d_quad = 90.9`` and points
``files.odb`` at the database under test. The slack and electrical runs
below used the same copies, and their figures do not depend on power.

Power grid
----------

The second build's grid over the quadrants had M8 straps of 1.6 um every
17.5 um and M9 straps of 1.6 um. Its drop, counted at the new power on the
second build, failed the top's 2% on VDD, worst at the middle of ``u_quad1``:

::

   fail drop/VDD: 2.1216 % (at most 2), 14.9 mV at u_quad1 (50.112, 85.605)
   drop/VSS: 1.8676 % (at most 2), 13.1 mV at u_quad1 (50.112, 85.221)

By the hand estimate, M8 across the rows carried about half the drop. The M8 straps are now 2 um (the
deck's maximum) every 8.75 um, and the M9 straps 2 um. The M7 stubs were
already at the widest width of the kit's M7 width table. The derivation is
in the Design Specification, section Power grid and IR drop. The bump
points did not move (``flow/l1d/bumps.tcl`` on the new grid wrote the same file). The new grid,
put in place of the old one on the second build's routed database, gave:

::

   drop/VDD: 1.354 % (at most 2), 9.48 mV at clock_tap_upper_narrow_gates (137.052, 245.43)
   drop/VSS: 1.2231 % (at most 2), 8.56 mV at _13292_ (101.493, 27)

The quadrants' own pins are then at 8.7 mV (VDD) and 7.7 mV (VSS), and the
worst point has moved into the spine. The third build below has this grid
from its floorplan on. Sign-off's ir on its routed database, before the
repair rounds and with the same quadrant power, confirms it:

::

   drop/VDD: 1.269 % (at most 2), 8.88 mV at clock_tap_upper_narrow_gates (136.836, 246.51)
   drop/VSS: 1.2501 % (at most 2), 8.75 mV at u_response.g_port[0].data[95]_reg (102.087, 27.54)

Hold at the core inputs
-----------------------

The second build missed hold at the fast corner by 9.8 ps on five load
inputs (``ld0_addr[3]`` into ``g_load[0].u_load_port.addr[3]_reg``). The
inputs have a minimum input delay of 0 against the register at the mean
clock arrival, and the port registers of the lower load port are clocked
33 ps after it at the fast corner. The path is one input buffer. The flow,
with both corners in one session, read +6.1 ps, most likely because it
chose another reference register. An ECO session on the second build's repaired database, with
parasitics extracted by the sign-off rules, still found no hold violation
with the constraints as written, and found the same path at -24.8 ps once
an extra input delay 15 ps earlier was added to the core inputs (``ld0_*``,
``ld1_*``, ``st_*``, ``rl_*``, ``wt_*``), which is sign-off's -9.8 ps. The
repair therefore works against that added delay, set with ``-add_delay`` in
the repairing session only.

Third build: spine repeaters and port hold at the clock stage
-------------------------------------------------------------

The second build's 13 pins over the 320 ps slew limit at the slow corner
are the drivers of load address nets that reach all four quadrants (about
300 um of spine) and two input buffers at the left edge that reach a
quadrant pin about 200 um away. A third build ran from the floorplan with
two additions to the clock stage. Before the tree, every signal net whose
pins span more than 150 um got a BUFx6f repeater: at the channel in the
spine for a net that reaches both quadrant rows, driving the row away from
the driver, or half way to the loads more than 100 um from the driver,
moved to the nearest point of the spine or the channel (414 repeaters).
After the normal hold repair (281 buffers), the core inputs were repaired
again against an input delay 25 ps earlier (453 buffers on 461 endpoints).
Design repair after the tree still found 104 nets over its 20% slew margin
and added 170 buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - second build, setup SS (ps)
     - hold FF (ps)
     - third build, setup SS (ps)
     - hold FF (ps)
   * - clock tree
     - +4.6
     - +5.5
     - 0.0
     - +4.1 (core inputs 25 ps pessimistic)
   * - global route (0 overflow)
     - +10.2
     - +6.1
     - +12.1
     - +6.1
   * - detailed route, extracted
     - -7.2
     - -3.1
     - -33.7
     - +0.2 (-9.5 at SS)
   * - first repair round, before rerouting
     - +12.9
     - +4.1
     - +10.2
     - not reported

Detailed route converged to 0 markers in five rounds (about 37 minutes on
4 threads). The first repair round then resized 30 cells and added 66 hold
buffers, and its incremental detailed route stopped:

::

   [ERROR DRT-1231] Pin u_store_queue.tail_data\[18\]_reg/SI does not have access point

The clock stage changes were therefore not kept before the deadline of
this build, and the spine repeaters and the core inputs' hold stay open in
the flow. Read afterwards, the register stands at (124.25, 158.49), the
middle of the spine at the channel. Every repeater of a net that reaches
both rows was placed at that one point, and legalization spread them from
92 to 228 um in y with 97 of the 414 within 5 um of the register, so the
crowding there is the likely cause. A next attempt should spread the
repeaters along the spine, each nearer its own net's route.

Sign-off's slack and electrical checks on the third build's routed
database, before any repair round, show what the two changes did:

::

   FAIL  electrical   13 of 14 items passed, 253 s
           fail pending/slew/*: nothing fails under the pending row l1d:electrical:slew/*: remove the row
   fail setup/func/SS: -0.03369 ns (at least 0), u_store_queue.queue_valid[0]_reg/QN to u_quad3/wr_data[20]; 28 of 9815 endpoints miss
   fail hold/func/SS: -0.007835 ns (at least 0), scan_in[34] to u_response.array_rdata[21]_reg/SI; 6 of 9805 endpoints miss
   fail hold/func/FF: -0.000683 ns (at least 0), scan_in[34] to u_response.array_rdata[21]_reg/SI; 1 of 9805 endpoints miss

No pin is over the slew limit, against 13 on the second build after its
repair rounds, and no core input is among the hold misses. The setup and
hold misses are those that the repair rounds were about to mend (the flow
read -33.7 ps of setup, and +10.2 ps after its first round's resizing).

ECO stage
---------

``flow/l1d/eco.tcl`` holds the top's edits for the ECO stage between repair
and final, which reads the repaired database with parasitics extracted by
the sign-off rules. It repeats design repair without BUFx2, setup repair
with a 10 ps margin and hold repair with 6 ps, and then hold repair of the
core inputs against an input delay 15 ps earlier. It was run by hand with
that stage's scripts on the second build's repaired database:

::

   slow setup worst 12.9 ps, total 0.0 ps
   fast hold worst 6.1 ps, total 0.0 ps
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0046] Found 136 endpoints with hold violations.
       0 |  0 |   0 | 0 | +0.0% | -24.792 | -824.612 | g_load[0].u_load_port.addr[3]_reg/D
   final |  0 | 126 | 0 | +0.0% |   6.001 |    0.000 | u_poison.watch_line[32]_reg/D

The ECO session sees sign-off's 13 slew pins exactly, but design repair
only resized two drivers, so the slew limit stays open. Its incremental
detailed route started from 8,854 markers after the first round.
It converged to 0 markers (about 28 minutes on 4 threads, from the start
of the stage), and the stage ended normally. Sign-off's slack and
electrical checks on the ECO's database (``--only slack,electrical``, run
after the commit of the ECO edits):

::

   FAIL  slack        36 of 37 items passed, 104 s
           fail pending/hold/*: nothing fails under the pending row l1d:slack:hold/*: remove the row
   OPEN  electrical   11 of 13 items passed, 104 s
           fail slew/func/SS: 10 pins over; worst _20543_/Y 0.3389 ns (at most 0.32), _20525_/Y 0.3373 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - second build (sign-off)
     - after the ECO (sign-off)
   * - setup at SS (ps)
     - +1.9
     - +1.0
   * - hold at FF (ps)
     - -9.8 (``ld0_addr[3]``)
     - +4.2 (``u_write_through_queue.tail_data[164]_reg``)
   * - hold at TT (ps)
     - -2.5
     - +11.5
   * - hold at SS (ps)
     - +3.2
     - +18.5
   * - pins over the slew limit at SS
     - 13 (worst 349.3 ps)
     - 10 (worst 338.9 ps)

The core inputs no longer appear among the ten worst hold paths at FF. The
worst setup path is the same as before (``u_core_reset.stage2_reg`` to
``ld0_resp_valid``).

Flat timing (``scripts/flat_timing.sh``, func at SS and FF) on the ECO's
sign-off netlist and parasitics, with the routed quadrant's netlist and SPEF
under each quadrant:

::

   FAIL func_SS setup: WNS -26.1 ps, TNS -172.9 ps, 19 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 18.5 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   FAIL func_SS skew: 122.6 ps, 455.8 to 578.4 ps (limit 100 ps)
   PASS func_FF hold: WNS 4.2 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)

Hold across both levels now passes at FF (-2.3 ps on the second build).
Setup (-25.3 ps before) and skew (120.1 ps before) stay open for the
reasons given in the record of flat timing.

Unchecked and open
------------------

- The IR figures count the quadrant at an estimated 90.9 mW, since the
  quadrant has no sign-off run under the new limits yet. The third build's
  figure is from its routed database before repair, not from a final one.
- No whole sign-off ran on a build with the new grid. Sign-off's drc, on a
  GDS streamed by the flow's stream script from the third build's routed
  database (no fill, quadrant GDS merged), passed on its 172 sampled
  windows in 2,583 s on two cores. Its unjudged markers rose from 71,916
  to 111,065 (the second build's count was on its final GDS, with fill),
  77,303 of them V7.M8.AUX.2, a rule that stock blocks break too. The
  doubled M8 straps carry twice as many M7 to M8 via arrays, which likely
  accounts for most of the rise. The old count was not broken down by rule.
- Hold at the core inputs and the 13 slew pins stay open in the flow up to
  the repair rounds. The ECO stage closes the hold on the second build's
  database, and leaves 10 slew pins over the limit.
- Flat timing ran on the ECO's database in func mode only, not in shift.
- The third build's clock stage changes (spine repeaters, port hold) were
  not kept after DRT-1231. They cleared every slew pin and the core inputs'
  hold at sign-off on the routed database, so they are worth a second
  attempt with the repeaters spread.
