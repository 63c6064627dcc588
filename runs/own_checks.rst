The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made to fail it.
The bad inputs are kept in ``tests/cases/``. All but the floorplan check and
the gather depth script run their bad inputs again from make, as listed under
Self-tests.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.tcl``
     - ``tests/cases/floorplan_damage.tcl`` on the placed quadrant: one data
       array turned to R0 in a mirrored column, ``res0_data[0]`` moved to the
       north edge on M5, one scan flop cut out of its chain
     - 4 of 8 checks failed (macro orientation, macro halo, pin edge, scan
       chains), exit status 1
   * - ``scripts/gather_depths.py``
     - ``--minimum 1.5`` at depth 1
     - ``gather_depths: FAIL depth 1: 1.000 stores per cycle, below 1.5``,
       exit status 1
   * - ``make four-state``
     - ``tests/cases/four_state_walk_reset.sed``, which removes the reset of
       the walk's active flag (``make four-state-selftest``)
     - ``FOUR-STATE FAIL: 22 of 32 control outputs unknown after reset``
   * - ``make scan-shift``
     - ``tests/cases/scan_shift_cut.awk`` (scan input of one flop tied low)
       and ``tests/cases/scan_shift_hold.awk`` (scan enable of one flop tied
       low), both in ``make scan-shift-selftest``
     - the cut chain is reported by the netlist trace and by the simulation,
       the held one by the simulation alone (``chain 0 FAIL, 144 of 316 bits
       differ``)
   * - ``make utilization`` (``scripts/utilization.tcl``)
     - ``tests/cases/utilization_blockage.tcl``: a hard placement blockage
       over the lower four fifths of the placed quadrant's core
     - ``FAIL utilization l1d_quad: 127.0% at placement (18109 cells, 2078 of
       1636 um2 free)``, exit status 1
   * - ``make slvt`` (``scripts/vt_share.tcl``)
     - ``tests/cases/vt_share_swap.tcl``: every other LVT logic cell of the
       placed quadrant swapped for its SLVT twin
     - ``FAIL slvt l1d_quad: 50.0% of 14863 cells (7432 SLVT, limit 32%)``,
       exit status 1
   * - ``make channels`` (``scripts/channels.tcl``)
     - ``tests/cases/channel_moved.tcl``: ``u_quad1`` of the placed top moved
       6 um down
     - ``FAIL channels: 14.02 um between u_quad1 and u_quad0`` (limit 12 um),
       exit status 1
   * - ``make ir-sum`` (``scripts/ir_sum.py``)
     - ``tests/cases/ir_top_over_limit.json`` (a top drop of 2.30% on VDD) and
       ``tests/cases/ir_top_missing_rail.json`` (no VSS item), each with
       ``tests/cases/ir_quad_report.json``
     - ``FAIL ir VDD: 0.81% in l1d_quad + 2.30% in l1d = 3.11% (limit 3%)``
       and ``FAIL ir: ... no drop for VSS``, exit status 1
   * - ``make flat-timing`` (``scripts/flat_timing.sh`` and
       ``scripts/flat_timing.tcl``)
     - ``tests/cases/flat_missing_quadrant.awk`` (the instance ``u_quad2``
       removed from the top netlist) and ``tests/cases/flat_dropped_net.awk``
       (the first net's parasitics removed from the quadrant's SPEF)
     - ``FAIL func_SS inputs: messages while reading: 1, first: u_quad2 is not
       linked to the quadrant's netlist`` and ``FAIL func_SS annotation: 4
       loaded drivers unannotated (4 in the quadrants), 0 partially, first:
       u_quad0/_15688_/Y``, exit status 1

The floorplan check was run with the damaged copy of the quadrant placed by
``make quad-place`` at commit f06ff71:

::

   FAIL macro_orientation: 18 macros, wrong: u_channel_even/u_way0_bank0.u_macro R0
   FAIL macro_halo: 129 rows inside the 1.08 um halo of a macro
   FAIL pin_edge: 987 signal pins, off the east edge or its layers: res0_data[0] M5 x 50.02
   FAIL scan_chains: 7 of 8 chains complete, 1751 of 2001 scan flops on them, broken: 3
   4 of 8 checks failed

The Murphi models hold three earlier drafts of the protocol's rules, which
``make model`` runs and requires to fail (Protocol model checks).

Self-tests
----------

Each self-test runs its script on a good input, which must pass, and then on
each bad input, which must fail with the line named in ``mk/checks.mk``. The
damaged databases are written from the current build into
``build/checks/selftest/``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - target
     - input it needs
     - time
   * - ``make ir-sum-selftest``
     - none beyond ``tests/cases/``
     - under 1 s
   * - ``make utilization-selftest``
     - the placed quadrant (``build/l1d_quad/3_place.odb``)
     - about 2 s
   * - ``make slvt-selftest``
     - the placed quadrant
     - about 2 s
   * - ``make channels-selftest``
     - the placed top (``build/l1d/3_place.odb``)
     - about 3 s
   * - ``make flat-timing-selftest``
     - the routed quadrant and the top's netlist and SPEF (``FLAT_*``
       variables)
     - about 2 min
   * - ``make four-state-selftest``
     - the sources
     - about 2 s
   * - ``make scan-shift-selftest``
     - a stitched database (``DB``)
     - about 4 min
   * - ``make handoff-check-selftest``
     - the routed levels and the hand-off SDCs (``make handoff-sdc``)
     - 92 s in the release run
   * - ``make model-vs-flat-selftest``
     - none beyond ``tests/cases/``
     - under 1 s

``make checks-selftest-ci`` runs the first three, which need nothing that CI
does not build, in about 5 s, and CI also runs ``make model-vs-flat-selftest``.
The hand-off SDC self-test edits the quadrant's written SDC three times (a
sourced file, a name that matches nothing, an unconstrained input), and each
edit must fail its check at SS and FF. It runs in ``make signoff``, and
passed in the release run. ``make checks-selftest`` adds the channel and
flat timing self-tests, which need the placed top and the routed levels and so
stay outside CI.

``make checks-selftest`` was run on the final databases of both levels, where
every self-test passed in 1 min 21 s. The flat timing self-test's good
baseline there annotates every loaded net, and the dropped net leaves its
driver unannotated in each of the four quadrants. On the earlier trial, with
the top's wires estimated from placement, the baseline itself failed the
annotation check (42 drivers, none in the quadrants), which is why the case is
held to the drivers inside the quadrants.

Target figures
--------------

``make targets`` on the final databases of both levels:

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - target
     - ``l1d_quad``
     - ``l1d``
     - limit
   * - utilization at placement
     - 28.1% (2,078 of 7,404 um2)
     - 12.3% (2,906 of 23,672 um2)
     - at most 54%
   * - utilization at final
     - 30.1%
     - 13.5%
     - reported
   * - SLVT share at final
     - 0.2% (34 of 16,088 cells)
     - 0.1% (18 of 21,467 cells)
     - at most 32%
   * - plain channels
     - measured at the top
     - 8.02 um on both sides, spine 55.3 um
     - at most 12 um

Utilization here is the standard-cell area, taps included and fill left out,
over the rows, which are the core less the macros, their halos and hard
blockages. The 54% of the floorplan derivation counts the macros as well, and
that figure is held by ``scripts/check_floorplan.tcl``.

The drop sum was run with ``scripts/ir_sum.py`` on the reports of the whole
sign-off runs of both final levels, and it fails on both rails. The first
final top gave the same figures.

::

   FAIL ir VDD: 0.42% in l1d_quad + 3.38% in l1d = 3.80% (limit 3%)
   FAIL ir VSS: 0.43% in l1d_quad + 2.97% in l1d = 3.40% (limit 3%)

The top alone is over its 2% share, at ``u_quad1`` on both rails, while the
quadrant stays well under its 1%.

The load latency target is judged by sign-off, from the testbench's latency
figures for each quadrant and the goals in the top's configuration, and the
testbench fails a run in which the latency of a quadrant varies. No script of
the project repeats it.
