The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made to fail it.
The bad inputs are kept in ``tests/cases/``, and the last two checks run their
bad inputs again from make.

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
