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

Development run
---------------

Before the top was routed, ``make flat-timing-estimate`` ran the same sessions
on the top's placed database (``build/l1d/3_place.odb``), with its wires
estimated from placement, and on the quadrant's first routed netlist and SPEF.
The top had no clock tree yet, so its timing and clock figures say nothing
about the design. The run showed that both levels link and that the
quadrants' parasitics annotate every loaded net inside them. The estimate
leaves the top's clock-gate outputs and ``hclk`` without parasitics, and the
annotation check reported them:

::

   FAIL func_SS annotation: 42 loaded drivers unannotated (0 in the quadrants), 1 partially, first: hclk
   FAIL func_SS insertion: min 762.8, mean 1206.7, max 1655.3 ps at u_write_through_queue.tail_data[9]_reg/CLK, 11859 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)

Final run
---------

The run on both routed levels has not been made yet.
