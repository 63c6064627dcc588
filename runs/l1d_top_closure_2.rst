Top level closure: spine repeaters along the route
==================================================

The fourth build of the top ``l1d`` tried again to mend the long spine nets
that break the slew limit at the slow corner, with repeaters planned in the
clock stage before the tree. It ran with make in its own build folder
(``make THREADS=4 top-place``, then ``top-repair``) on the same quadrant
views as the third build (same checksums of the abstract and the three
models). The repeaters were judged at the clock tree and at global route.
Detailed route was stopped twice and did not finish in the time set for
this attempt, so the change is not in the flow. All figures rest on the
typical-only SRAM views and are estimates.

Cause
-----

The second build's final report listed 13 pins over the 320 ps limit:

::

   input488/Y                            320.00  349.32  -29.32 (VIOLATED)
   _20543_/Y                             320.00  337.97  -17.97 (VIOLATED)
   _20525_/Y                             320.00  337.01  -17.01 (VIOLATED)
   input487/Y                            320.00  327.29   -7.29 (VIOLATED)

``input487`` and ``input488`` buffer the scan inputs at the left end of the
channel and drive ``u_quad1/scan_in[0]`` and ``scan_in[1]``, about 219 um
away along the channel and down the spine. The others drive load address
and size bits from the bottom strip to all four quadrants, about 300 um of
route. The third build gave every net over 150 um a repeater, but placed
the repeater of every net that reaches both rows at the middle of the spine
at the channel. Its first repair round then stopped in detailed route:

::

   [ERROR DRT-1231] Pin u_store_queue.tail_data\[18\]_reg/SI does not have access point

That register stood at (124.25, 158.49). Counted on the third build's
database after the tree, 122 of its repeaters lay within 5 um of one of
them there.

Repeaters along the route
-------------------------

The fourth build's clock stage followed each long net's own route before
the tree, from its driver into the spine (or along the channel or a strip
to the spine), along the spine and across to the far loads. The far loads are
those in the quadrant row away from the driver, or else those more than
half a reach from it. A net whose route is longer than the reach gets
repeaters (BUFx6f) at equal steps along it, each driving the next and the
last driving the far loads. The reach is 175 um. Slew on a long wire grows
with the square of its length, so the 349 ps of ``input488`` over 219 um
scales to about 223 ps at 175 um, under the 256 ps that design repair
aims at with its 20% margin. A repeater may slide along its route, by up to
a quarter of its step and never past the reach, to a point with fewer than
six others within 5 um. Nets with more than 32 loads, clock nets and nets
driven by a quadrant are left to design repair. The port hold repair that
the third build added at this stage was not repeated, because the ECO stage
already repairs the core inputs against an input delay 15 ps earlier, and
the clock stage had spent 453 buffers on the same misses.

.. list-table::
   :header-rows: 1

   * - figure
     - second build
     - third build
     - fourth build
   * - repeaters planned before the tree
     - none
     - 414
     - 153
   * - most repeaters within 5 um of one (Manhattan)
     - none
     - 122
     - 13
   * - cells within 5 um of (124.25, 158.49) after the tree
     - not counted
     - 181
     - 28
   * - greatest move of a repeater in legalization (um)
     - none
     - not recorded
     - 0.7
   * - design repair after the tree: nets over the margin, buffers
     - 72, 50
     - 104, 170
     - 74, 111
   * - hold buffers at the clock stage
     - 485
     - 281 + 453 (core inputs)
     - 802
   * - clock tree: setup SS, hold FF (ps)
     - +4.6, +5.5
     - 0.0, +4.1
     - +11.1, +4.4
   * - global route usage, overflow
     - 27.48%, 0
     - 27.45%, 0
     - 27.47%, 0
   * - global route: setup SS, hold FF (ps)
     - +10.2, +6.1
     - +12.1, +6.1
     - +15.5, +6.1
   * - slew repairs at global route (buffers)
     - 2
     - 1
     - 2

Legalization moved the repeaters little and spread none of them. The most
crowded spot (13 within 5 um, at 128.0, 152.4) is where the load address
buses of both ports cross the lower row's pins. The 13 lie among 148 cells
of any kind within 5 um of one of them, which is the density of the spine
elsewhere, against 241 around the third build's point. With the flow's
estimate after the tree, the worst slew on any repeater net was about 256
ps (at a repeater input), and no pin is reported over the limit. The clock
stage's hold repair added 802 buffers, against 485 on the second build;
the cause was not looked into.

Detailed route
--------------

Detailed route started twice from the same global route and was stopped
both times in its second round, because the machine ran short of free
memory while other routing jobs ran, and a guard on this run stops its own
job first. As far as it went, its marker counts stayed close to the third
build's:

.. list-table::
   :header-rows: 1

   * - markers
     - third build
     - fourth build
   * - after the first round
     - 7,345
     - 7,933
   * - second round at 80%
     - 2,290
     - 2,504 (stopped here)

The initial pin access of the fourth build warned of no pin without an
access point (its only router warning was DRT-0120, a net of 104 pins).
DRT-1231 arose in the third build in the incremental route of its first
repair round, which this build did not reach.

Unchecked and open
------------------

- Detailed route, extraction and the first repair round, where the third
  build stopped with DRT-1231, were not reached in the time for this
  attempt. Whether the spread repeaters route clean and whether the slew
  pins clear after extraction is therefore unknown.
- The clock stage change is left out of the flow until a build completes
  with it end to end. The ECO stage still leaves 10 pins over the slew
  limit (worst 338.9 ps) and closes the core inputs' hold.
- The rise in hold buffers at the clock stage (802) is not explained.
- No sign-off check ran on this build.
