Flat timing across both levels
==============================

Sign-off times the top with the quadrant's timing model, so its slack leaves
out the paths inside the quadrants, and its clock figures count only the top's
own registers. ``make flat-timing`` times the design flat instead: the top's
routed netlist with the routed quadrant's netlist under each of ``u_quad0`` to
``u_quad3``, each level with its own extracted parasitics.

How the run is made
-------------------

``scripts/flat_timing.sh`` starts one OpenSTA session of
``scripts/flat_timing.tcl`` for each mode and corner. Each session reads:

* the kit's LVT and SLVT Liberty of its corner (SS or FF) and the SRAMs'
  typical views, which the constraints derate by 10%,
* ``build/l1d/6_final.v`` and ``build/l1d_quad/6_final.v``, linked as ``l1d``,
* ``build/l1d/6_final.spef`` for the top and ``build/l1d_quad/6_final.spef``
  once under each quadrant's instance path,
* ``flow/l1d/l1d.sdc`` with ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and
  ``SIGNOFF_ROLE`` set as sign-off sets them, and all clocks propagated.

The kit has one set of extraction rules, so the SS and FF sessions read the
same SPEF files. The make variables ``FLAT_TOP_SPEF_SS``, ``FLAT_TOP_SPEF_FF``,
``FLAT_QUAD_SPEF_SS`` and ``FLAT_QUAD_SPEF_FF`` take separate files where a
level has them.

OpenSTA passes no clock edge through the kit's ICG cell when its test enable is
held at 1, which left 19,394 endpoints unconstrained in the shift mode of a
trial session. Each session therefore reads a copy of the sequential library,
written under its output folder, without the ``when`` condition of the clock
gate's arcs.

Checks
------

Reports of each session are written to ``build/flat_timing/MODE_CORNER/``, and
every check prints one line into ``build/flat_timing/summary.txt``. Any failed
line, or a session that ends without all seven lines, fails the run.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - check
     - measure
     - limit
   * - inputs
     - messages while the netlists and SPEF files are read and linked, and the
       four quadrant instances linked to the quadrant's netlist
       (``read.log``)
     - none; taps and fillers alone may stay without a timing view
   * - annotation
     - drivers of loaded nets without parasitics (``annotation.rpt``)
     - none
   * - unconstrained
     - findings of ``check_setup`` (``unconstrained.rpt``)
     - none
   * - setup, hold
     - worst and total negative slack, failing endpoints, three worst paths
       of each group (``setup.rpt``, ``hold.rpt``)
     - slack at least 0 at SS and FF
   * - insertion
     - latest rising ``clk`` arrival from the pin at every flop clock pin and
       SRAM clock pin of both levels (``clock.rpt``)
     - at most 600 ps
   * - skew
     - latest minus earliest of those arrivals
     - at most 100 ps

Insertion and skew are taken from the late, derated arrivals, so they include
the 5% cell and net derate of the constraints.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 24 12 12 12 12

   * - top
     - quadrant
     - setup SS (ps)
     - hold FF (ps)
     - insertion SS (ps)
     - skew SS (ps)
   * - ``3_place.odb``, wires estimated, no tree
     - first route (1,191 markers)
     - -1,257.6
     - -543.8
     - 1,655.3
     - 892.5
   * - ``5_1_grt.odb`` after the tree, wires estimated
     - routed, first repair round
     - +4.8
     - -18.2
     - 403.4
     - 111.6
   * - first final top, extracted
     - ``6_final``, extracted
     - -24.9
     - +6.0
     - 568.5
     - 119.3
   * - ``6_final``, extracted
     - ``6_final``, extracted
     - -25.3
     - -2.3
     - 573.2
     - 120.1

The first two rows are trials. Their top wires come from a placement
estimate, which gives the top's clock nets no parasitics, so their clock
figures are low and the annotation check failed in every session. The first
row also rests on the first routed quadrant and a top without a clock tree.

The third row is the first final top, which the top's second route then
replaced.

Final run
---------

``make flat-timing`` was run on ``build/l1d/6_final.v`` and ``.spef`` and on
``build/l1d_quad/6_final.v`` and ``.spef``, as built for the sign-off runs.
Both levels link, every loaded net of both levels is annotated, and no
endpoint is unconstrained in either mode. Five of the 28 checks fail:

::

   FAIL func_SS setup: WNS -25.3 ps, TNS -123.8 ps, 16 failing endpoints (limit 0 ps)
   FAIL func_FF hold: WNS -2.3 ps, TNS -2.3 ps, 1 failing endpoints (limit 0 ps)
   FAIL shift_FF hold: WNS -2.3 ps, TNS -2.3 ps, 1 failing endpoints (limit 0 ps)
   FAIL func_SS skew: 120.1 ps, 453.2 to 573.2 ps (limit 100 ps)
   FAIL shift_SS skew: 120.1 ps, 453.2 to 573.2 ps (limit 100 ps)
   PASS func_SS insertion: min 453.2, mean 522.8, max 573.2 ps at u_quad2/res_data[422]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_FF skew: 88.0 ps, 289.2 to 377.2 ps (limit 100 ps)

The worst setup misses are inputs of the lower quadrants in cycle 1, as on
the first final top. The worst runs from the reload link's beat address through the
victim choice to ``u_quad3/wr_select_q_reg`` (-25.3 ps). On the first final
top, two buffers after ``beat_addr[8]`` took 182 ps of that path and the
quadrant's hold cell at the pin (``u_quad3/hold4599``, HB4xp67) 159 ps. The
next worst run from ``u_store_queue.queue_valid[0]`` to ``wr_data_q[20]_reg``
of ``u_quad3`` and ``u_quad1`` (-20.2 and -18.8 ps). The top's own run, which
times the quadrants by their model, does not show these paths as failing. The
hold miss at FF is the input ``ld0_addr[3]`` into
``g_load[0].u_load_port.addr[3]_reg``.

The skew lies inside the quadrants. By level at SS, in ps:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - earliest
     - latest
   * - top flops
     - 3,783
     - 470.0
     - 558.3
   * - quadrant SRAM clock pins
     - 136
     - 453.2
     - 514.3
   * - quadrant flops
     - 8,004
     - 499.0
     - 573.2

The earliest sinks are the tag arrays' clock pins and the latest the result
registers (``res_data[4xx]``) in every quadrant. Each quadrant alone spans
about 117 ps, and the top's flops fall inside that span, so the miss comes from
the quadrant's own tree. At FF the whole span is 88.0 ps.

Not checked here: the hclk domain's insertion and skew, which have no limit in
the specification, and the typical corner.
