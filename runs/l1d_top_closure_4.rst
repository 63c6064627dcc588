Top closure: a row tap for the quadrants
========================================

Release 1.1's flat timing failed at SS on clock insertion (603.0 ps, limit
600) and skew (110.7 ps, limit 100), in both modes. Its clock report by
level showed the cause in two parts:

::

   level    sinks       count     min ps    mean ps     max ps
   u_quad0  flop         2001      504.4      565.1      603.0
   u_quad1  flop         2001      492.3      553.0      590.9
   u_quad2  flop         2001      504.4      565.1      603.0
   u_quad3  flop         2001      494.6      555.3      593.2

Inside each quadrant the flops spread over 98.6 ps. On top of that, the
upper row (``u_quad0``, ``u_quad2``) was clocked 10 to 12 ps after the lower
row. Each row's tap buffer fed that row's two quadrant clock pins and also
the taps of the spine's groups in the row (881 ungated registers and five
wide gates in the upper row, 139 registers and three wide gates in the
lower), so the two rows' taps drove different loads.

Commit b43912c gives the quadrants of each row a tap of their own from the
end of the trunk, apart from the tap of the spine's groups (Design
Specification, section Clocking). The top was then built with ``make
THREADS=7 top-gds top-views`` on the quadrant of build A of the run record
Quadrant closure: register drivers over the slew limit, whose clock tree
equals release 1.1's. All figures rest on the typical-only SRAM views and
are estimates.

Results
-------

The clock stage's report (``reports/cts_levels.txt``), estimated after
placement:

::

   slow quadrant clock pins: min 279.3 max 280.2 ps
   fast quadrant clock pins: min 188.3 max 189.1 ps

and the final report after route, repair and the ECO (``reports/final_clock.txt``,
the four quadrant clock pins counted as macro pins):

::

   clk slow srams: 4 pins, min 276.9 mean 277.2 max 277.5 ps
   clk slow port registers: 1629, farthest from the mean 17.2 ps (u_write_through_queue.head_data[5]_reg)

The spine had 138 repeaters. Its final report reads setup at SS +13.8 ps,
hold +11.1 ps at SS and +6.1 ps at FF, with no pin over a limit; the ECO
added or resized 54 cells.

Flat timing of the first judging run of release 1.2 at commit ecb2dc9
(``make flat-timing`` within ``make signoff``, run record Release run) on
this top and quadrant; release 1.2 itself, after the top's ECO swapped one
clock leaf buffer, gave the same lines except setup at SS, +6.4 ps:

::

   PASS func_SS setup: WNS 6.6 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 487.2, mean 548.3, max 586.6 ps at u_quad1/rd_valid_q[0]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_SS skew: 99.4 ps, 487.2 to 586.6 ps (limit 100 ps)
   PASS func_FF hold: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF insertion: min 313.8, mean 353.9, max 393.1 ps at u_quad1/align_data[364]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_FF skew: 79.3 ps, 313.8 to 393.1 ps (limit 100 ps)
   FLAT TIMING PASS: 28 checks in 4 sessions

::

   level    sinks       count     min ps    mean ps     max ps
   u_quad0  flop         2001      487.6      548.2      586.1
   u_quad1  flop         2001      488.0      548.7      586.6
   u_quad2  flop         2001      487.2      547.8      585.7
   u_quad3  flop         2001      487.7      548.4      586.3

.. list-table::
   :header-rows: 1

   * - figure, flat timing at SS
     - release 1.1
     - this build
   * - spread of the quadrants' earliest flops
     - 12.1 ps
     - 0.8 ps
   * - insertion, latest sink
     - 603.0 ps
     - 586.6 ps
   * - skew
     - 110.7 ps
     - 99.4 ps
   * - setup
     - +11.8 ps
     - +6.6 ps
   * - hold at FF
     - +5.4 ps
     - +5.9 ps

Unchecked and open
------------------

- The skew passes by 0.6 ps. Nearly all of it is the quadrant's own spread
  (98.6 ps in its flat copy, from ``u_channel_even/written[6]_reg`` at the
  early end to ``rd_valid_q[0]_reg``, one of the later captures of the tight
  inputs, at the late end). A later change to either end of the quadrant's
  tree, or to the taps, can break it.
- The trunk also lowered the insertion by about 16 ps: the quadrant pins
  now hang one tap below the split with fewer loads on it.
