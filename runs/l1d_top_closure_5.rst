Top closure: the quadrant rows balanced after route
===================================================

The top was built again from synthesis on the quadrant's new timing models
(commit 368699b: input arcs as tables over the port slew, and an early
derate on the copies; run record Quadrant timing model against flat
timing), with ``make THREADS=8 signoff-builds`` in a copy of release 1.2's
build folder. The quadrant itself was not rebuilt: every stage of it was
up to date by content. All figures rest on the typical-only SRAM views
and are estimates.

First build
-----------

Flat timing (``make flat-timing``) failed on skew at SS, in both modes:

::

   PASS func_SS setup: WNS 10.8 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 17.6 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 486.7, mean 550.3, max 589.6 ps at u_quad0/rd_valid_q[0]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   FAIL func_SS skew: 102.9 ps, 486.7 to 589.6 ps (limit 100 ps)
   PASS func_FF hold: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF skew: 82.2 ps, 313.6 to 395.8 ps (limit 100 ps)

Inside each quadrant the flops spread over 98.5 ps, as in release 1.2, so
the top has 1.5 ps for the difference between its quadrant clock pins. The
upper row (``u_quad0``, ``u_quad2``) came 3.9 ps after the lower row. Timed
flat at SS, at the buffers on the way from the trunk's last buffer:

::

   pin                             release 1.2        first build
   clock_trunk_upper_quads/A       217.0 (72.3)       219.0 (80.6)
   clock_trunk_lower_quads/A       217.2 (72.7)       216.5 (75.0)
   clock_trunk_upper_quads/Y       249.5              252.9
   clock_trunk_lower_quads/Y       249.7              249.4
   u_quad0/clkbuf_0_clk/A          300.2              303.7
   u_quad2/clkbuf_0_clk/A          299.9              303.5
   u_quad1/clkbuf_0_clk/A          300.5              299.8
   u_quad3/clkbuf_0_clk/A          300.3              299.6

(latest arrival in ps, slew in brackets). Both rows' quadrant trunk
buffers hang on ``clock_trunk_4``, placed half way between them. In this
build its routed wire brought the upper buffer 80.6 ps of slew against
75.0, where release 1.2's wires had happened to give both 72.5 ps. The
geometry of the trunk and taps is the same in both builds.

The row balance in the ECO
--------------------------

The cause lies in the routed wire of the trunk, so the top's ECO stage
(``flow/l1d/eco.tcl``, the stage that already swaps clock buffers over the
slew limit) now measures both rows' quadrant clock pins on the routed
wires and, where they differ by more than 1 ps, tries the rows' quadrant
trunk buffers and taps with other buffers, one for each row or for one row
alone, and keeps the swaps that bring the rows closest without taking a
quadrant clock pin over 60 ps of slew.

- Commit c14d12a tried the taps alone. The measurement did not yet bring
  the timing up to date after each trial swap, and every trial read as
  the base; no swap was kept. The run was stopped in the ECO.
- With the timing brought up to date, one tap or trunk buffer alone moved
  a row by 1.5 to 9 ps in the session. A weaker tap took the quadrant
  clock pins over 60 ps of slew, and the best single swap (the lower trunk
  buffer as ``BUFx12``) was estimated to leave the rows 1.2 ps apart. These
  two runs were stopped in the ECO once its log showed the choice.
- Commit e878527 tried pairs. It kept the lower trunk buffer as ``BUFx12``
  and the upper as ``BUFx10``, estimated at 0.6 ps apart. Flat timing of
  the routed result:

::

   FAIL func_SS skew: 101.4 ps, 493.9 to 595.3 ps (limit 100 ps)

  The lower row now came 2.7 ps after the upper. The quadrant clock pins
  had moved by +3.1 ps (upper) and +9.6 ps (lower) where the session had
  estimated +1.0 and +4.4 ps: after the swapped cells are routed again,
  flat timing moves them about twice as far as the session sees on the
  wires routed for the old cells.
- Commit 77d3587 therefore chooses the swaps for a flat difference
  estimated as the present one plus twice the change that the session
  sees. It kept the lower trunk buffer as ``BUFx10`` alone, estimated at
  +0.5 ps.

  Flat timing of the routed result:

::

   PASS func_SS setup: WNS 8.8 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 17.6 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 491.9, mean 553.4, max 592.1 ps at u_quad1/rd_valid_q[0]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   FAIL func_SS skew: 100.2 ps, 491.9 to 592.1 ps (limit 100 ps)
   PASS func_FF hold: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF skew: 79.4 ps, 316.7 to 396.2 ps (limit 100 ps)

Before and after
----------------

Flat timing at SS, mean arrival of each quadrant's flops and skew over all
sinks (ps); the spread inside a quadrant is 98.5 to 98.6 ps in every run:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - top
     - ``u_quad0``
     - ``u_quad2``
     - ``u_quad1``
     - ``u_quad3``
     - rows
     - skew
   * - release 1.2 (commit 8762bc8)
     - 548.2
     - 547.8
     - 548.7
     - 548.4
     - -0.6
     - 99.4
   * - first build, ECO without the row balance (scripts of 9996505)
     - 551.8
     - 551.4
     - 547.7
     - 547.4
     - +4.1
     - 102.9
   * - pair, ``BUFx12`` and ``BUFx10`` (e878527)
     - 554.9
     - 554.6
     - 557.4
     - 557.1
     - -2.5
     - 101.4
   * - lower trunk ``BUFx10`` (77d3587)
     - 552.9
     - 552.5
     - 554.2
     - 553.9
     - -1.4
     - 100.2

(rows: upper row's mean less the lower row's). The flat outcome of a swap
is not what the session estimates on the old wires. Both swaps of the
lower trunk buffer moved the lower row about 5 ps further in flat timing
than the session showed (+6.5 against +1.4, and +9.7 against +4.8), and
the untouched upper row moved by +1.1 and +3.1 ps. The remaining choices
move a row by several picoseconds each, so further trials would be a
search by chance, and none was run.

Cause and what is left
----------------------

Flat skew is the quadrant's own spread plus the difference between its
copies. The quadrant's spread is 98.5 ps of the 100 ps, from its earliest
flops (``u_channel_even/row_match[*]_reg`` and ``written[6]_reg``, the
port registers along the spine edge) to its latest
(``rd_valid_q[*]_reg``). That leaves the top 1.5 ps for its routed trunk,
less than the difference that one routing of the trunk's last net made.
Release 1.2 met it by 0.6 ps because its trunk happened to balance the rows
within 0.6 ps. The fix lies in the quadrant's clock tree: its spread must
leave the top a margin that routing does not take. That needs a quadrant
built again, and the top on it, and was not done here.

The top of the last row above is the one judged as release 1.3 (run record
Release run, section Release 1.3).
