Runs
====

Every run is at the slow corner at 1.111 ns. Slacks before the clock tree use
ideal clocks, and all of them rest on the typical-only SRAM views, so they are
estimates. Area is standard cells with taps. Overflow is from a global route
estimate at placement, or from the global route itself after the clock tree.
Slacks after routing are sign-off's, with extracted parasitics, and a top's
own slack times each quadrant by its timing model. Hold is the worst of the
slow and fast corners.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - flops without a clock
     - ``l1d_quad``
     - detailed placement
     - +232.3 (SRAM paths only)
     - 0
     - not timed
     - 0
     - not routed
     - not recorded
     - Quadrant placement
   * - channels not fenced
     - ``l1d_quad``
     - detailed placement
     - +98.6
     - 0
     - -6.7
     - 0
     - not routed
     - not recorded
     - Quadrant placement
   * - channels fenced
     - ``l1d_quad``
     - detailed placement
     - +57.5
     - 0
     - -4.9
     - 1 (281 with 15% reserved on every layer)
     - not routed
     - 2,069
     - Quadrant placement
   * - port registers fenced, by hand
     - ``l1d``
     - detailed placement
     - -43.1
     - -171
     - -7.2
     - 0
     - not routed
     - 2,616
     - Top level placement trial
   * - from make, setup repair after placement
     - ``l1d``
     - detailed placement
     - +7.2
     - 0
     - -1.3
     - 0
     - not routed
     - 2,890
     - Top level placement trial
   * - first route, hold buffers along the spine edge
     - ``l1d_quad``
     - detailed route stopped after 5 rounds, GDS, whole sign-off
     - -311.9
     - -8,479
     - -113.0
     - 0
     - 1,191 router markers, 86 DRC
     - 2,181
     - Quadrant clock tree and first route
   * - spine-edge strip held to 45%, HB4xp67 hold cells, tag arrays abutted
     - ``l1d_quad``
     - detailed route stopped at round 58 with 1 marker
     - +25.6 at global route
     - 0
     - +6.1 at global route
     - 0
     - 1 router marker
     - not recorded
     - Quadrant route
   * - spine-edge strip held to 45%, HB4xp67 hold cells, tag arrays apart
     - ``l1d_quad``
     - GDS, whole sign-off
     - +25.3
     - 0
     - +6.1
     - 0
     - 0
     - 2,136
     - Quadrant route
   * - trunk at double width on every layer, scratch quadrant model
     - ``l1d``
     - detailed route stopped after 19 rounds
     - +10.4 at global route
     - 0
     - +6.1 at global route
     - 0
     - 9 to 34 router markers
     - not recorded
     - Top level clock trunk and route
   * - trunk rule on M6 and M7 only, routed quadrant models
     - ``l1d``
     - GDS, whole sign-off
     - +3.3
     - 0
     - +6.2
     - 0
     - 0 router markers, 2 DRC (M6.W.3)
     - 3,089
     - Top level clock trunk and route
   * - trunk at triple width, outlying clock sinks buffered, 20% slew margin
     - ``l1d``
     - GDS, whole sign-off
     - +1.9
     - 0
     - -9.8
     - 0
     - 0 router markers, 0 DRC
     - 3,081
     - Top level clock trunk and route
   * - both routed levels with their SPEF, first top build
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - -24.9
     - -79.0
     - +6.0
     - not applicable
     - not applicable
     - not applicable
     - Flat timing across both levels
   * - both routed levels with their SPEF, second top build
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - -25.3
     - -123.8
     - -2.3
     - not applicable
     - not applicable
     - not applicable
     - Flat timing across both levels
   * - leaves split at the tree, tag branch delayed, input budgets from the spine's paths, ECO stage
     - ``l1d_quad``
     - final, sign-off timing, clocks and electrical
     - -2.8
     - -2.8
     - +6.0
     - 0
     - 0 router markers
     - 7,434 (before the ECO)
     - Quadrant closure
   * - second top build regridded (M8 2 um every 8.75 um, M9 2 um)
     - ``l1d``
     - sign-off ir on the routed database
     - not timed
     - not timed
     - not timed
     - 0
     - not judged
     - 3,081
     - Top level closure
   * - third top build: new grid, 414 spine repeaters and port hold repair at the clock stage
     - ``l1d``
     - first repair round, stopped by DRT-1231
     - -33.7 (before repair)
     - not recorded
     - +6.1 (global route)
     - 0
     - 0 after detailed route
     - not recorded
     - Top level closure
   * - ECO stage on the second top build's repaired database
     - ``l1d``
     - ECO, sign-off slack and electrical
     - +1.0
     - 0
     - +4.2
     - 0
     - 0 router markers
     - not recorded
     - Top level closure
   * - release 1.0, make signoff from a clean checkout of 9262536
     - ``l1d_quad``
     - GDS, views, whole sign-off
     - -2.8
     - -2.8
     - +6.0
     - 0
     - 0 router markers, 0 DRC
     - 2,126
     - Release run
   * - release 1.0, make signoff from a clean checkout of 9262536
     - ``l1d``
     - GDS, views, whole sign-off
     - +15.6
     - 0
     - +6.1
     - 0
     - 0 router markers, 0 DRC
     - 3,161
     - Release run
   * - release 1.0, both routed levels with their SPEF
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +15.7
     - 0
     - +6.0
     - not applicable
     - not applicable
     - not applicable
     - Release run
   * - build A: release 1.1's scripts with the ECO's register swap (0ee37f6)
     - ``l1d_quad``
     - GDS, views, whole sign-off
     - +3.8
     - 0
     - +6.1
     - 0
     - 0 router markers, 0 DRC
     - 2,138
     - Quadrant closure: register drivers over the slew limit
   * - build B: as A with later captures bounded at 30 ps (branch only)
     - ``l1d_quad``
     - GDS, views (flow's own report)
     - +9.9
     - 0
     - +5.5
     - 0
     - 0 router markers; 51 pins over the slew limit
     - not applicable
     - Quadrant closure: register drivers over the slew limit
   * - release 1.2, make signoff from a clean clone of 8762bc8
     - ``l1d``
     - GDS, views, whole sign-off
     - +5.4
     - 0
     - +5.9
     - 0
     - 0 router markers, 0 DRC
     - 3,158
     - Top closure: a row tap for the quadrants; Release run
   * - release 1.2, both routed levels with their SPEF
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +6.4
     - 0
     - +5.9
     - not applicable
     - not applicable
     - not applicable
     - Release run
   * - top on the slew-table models, ECO without the row balance (scripts of 9996505); flat skew at SS 102.9 ps
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +10.8
     - 0
     - +5.9
     - not applicable
     - not applicable
     - not applicable
     - Top closure: the quadrant rows balanced after route
   * - the same top, ECO with a pair of row swaps (e878527); flat skew at SS 101.4 ps
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +6.3
     - 0
     - +5.8
     - not applicable
     - not applicable
     - not applicable
     - Top closure: the quadrant rows balanced after route
   * - release 1.3, make signoff from a clean clone of ee7e37c
     - ``l1d``
     - GDS, views, whole sign-off
     - +8.0
     - 0
     - +5.9
     - 0
     - 0 router markers, 0 DRC
     - 3,158
     - Top closure: the quadrant rows balanced after route; Release run
   * - release 1.3, both routed levels with their SPEF; flat skew at SS 100.2 ps
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +8.8
     - 0
     - +5.9
     - not applicable
     - not applicable
     - not applicable
     - Release run
   * - release 1.4, quadrant from its ECO stage with the late captures trimmed (db00125)
     - ``l1d_quad``
     - GDS, views, whole sign-off
     - +3.9
     - 0
     - +6.1
     - 0
     - 0 router markers, 0 DRC
     - 2,137
     - Quadrant closure: late captures trimmed after route; Release run
   * - release 1.4, top from synthesis on the new quadrant models (db00125)
     - ``l1d``
     - GDS, views, whole sign-off
     - +23.8
     - 0
     - +6.1
     - 0
     - 0 router markers, 0 DRC
     - 3,163
     - Release run
   * - release 1.4, both routed levels with their SPEF; flat skew at SS 99.1 ps
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +20.3
     - 0
     - +5.8
     - not applicable
     - not applicable
     - not applicable
     - Quadrant closure: late captures trimmed after route; Release run
   * - gated array clocks (63bdd38), clock stage with the channel flops balanced to the mean; quadrant skew 71.3 ps
     - ``l1d_quad``
     - clock tree
     - +5.3
     - 0
     - +4.2
     - 0
     - not applicable
     - not applicable
     - Quadrant with gated array clocks: first builds
   * - gated array clocks, release 1.4's ECO stage; quadrant skew 101.9 ps
     - ``l1d_quad``
     - final report
     - -19.4
     - -19.4
     - +5.9
     - 0
     - 0 router markers
     - not applicable
     - Quadrant with gated array clocks: first builds
   * - gated array clocks, ECO with a slower SRAM root and swaps on the extracted wires (06294c9); quadrant skew 83.5 ps
     - ``l1d_quad``
     - GDS, sign-off without the locked limits
     - -37.8
     - -116.9
     - +6.0
     - 0
     - 0 router markers, 0 DRC
     - 2,144
     - Quadrant with gated array clocks: first builds
   * - gated array clocks, build A: ECO long wire buffers and late leaf swaps; quadrant skew 89.6 ps
     - ``l1d_quad``
     - final report
     - -7.3
     - -14.3
     - +5.8
     - 0
     - 0 router markers
     - not applicable
     - Quadrant with gated array clocks: first builds
   * - gated array clocks, build C: channel drivers BUFx8, guarded ECO; quadrant skew 73.3 ps
     - ``l1d_quad``
     - final report
     - +9.1
     - 0
     - +6.0
     - 0
     - 0 router markers
     - not applicable
     - Quadrant with gated array clocks: first builds
   * - build C, sign-off without the locked limits (power, clocks, ir, slack, electrical); skew 66.2 ps
     - ``l1d_quad``
     - sign-off
     - -0.5
     - -0.5
     - +6.0
     - 0
     - not run
     - not applicable
     - Quadrant with gated array clocks: first builds
   * - build C rebuilt from its first repair on 72f3a90's flow, sign-off without the locked limits (five groups); skew 66.3 ps, 1 slew pin
     - ``l1d_quad``
     - sign-off
     - +10.4
     - 0
     - +5.6
     - 0
     - not run
     - not applicable
     - Quadrant with gated array clocks: first builds
   * - long wire split in the ECO (9c96d07), on a copy of the release run of 7323d85 after its second repair round; sign-off of slack, electrical and clocks without the locked limits
     - ``l1d_quad``
     - sign-off
     - +10.4
     - 0
     - +5.6
     - 0
     - not run
     - not applicable
     - Quadrant with gated array clocks: first builds
   * - release 1.5, quadrant from synthesis (9c96d07, judged at 059f1ae)
     - ``l1d_quad``
     - GDS, views, whole sign-off
     - +10.4
     - 0
     - +5.6
     - 0
     - 0 router markers, 0 DRC
     - 2,139
     - Release run
   * - release 1.5, top from synthesis (9c96d07, judged at 059f1ae)
     - ``l1d``
     - GDS, views, whole sign-off
     - +12.4
     - 0
     - +6.1
     - 0
     - 0 router markers, 0 DRC
     - 3,183
     - Release run
   * - release 1.5, both routed levels with their SPEF; flat skew at SS 93.4 ps
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +6.9
     - 0
     - +6.1
     - not applicable
     - not applicable
     - not applicable
     - Release run
   * - release 1.5 second run, quadrant from synthesis (751b89a); sign-off fails on slew, 96 pins
     - ``l1d_quad``
     - GDS, views, whole sign-off
     - +10.5
     - 0
     - +2.0
     - 0
     - 0 router markers, 0 DRC
     - 2,140
     - Release run
   * - release 1.5 second run, top from synthesis (751b89a); sign-off fails on slew at FF, 23 pins, and on levels
     - ``l1d``
     - GDS, views, whole sign-off
     - +9.2
     - 0
     - +6.1
     - 0
     - 0 router markers, 0 DRC
     - 3,155
     - Release run
   * - release 1.5 second run, both routed levels with their SPEF; SRAMs at 486.2 ps on average, flat skew at SS 97.4 ps
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +10.8
     - 0
     - +5.8
     - not applicable
     - not applicable
     - not applicable
     - Release run
   * - the second run's repaired levels, ECO with buffer_far_loads (b38b6cc), on copies
     - ``l1d_quad`` and ``l1d``
     - final; sign-off electrical, slack, clocks; flat timing
     - +12.8 and +9.2; flat +9.9
     - 0
     - +3.9 and +6.1; flat +5.8
     - not applicable
     - not run
     - not recorded
     - Quadrant with gated array clocks
   * - release 1.5 third run, quadrant from synthesis (5b0c9ad)
     - ``l1d_quad``
     - GDS, views, whole sign-off
     - +12.8
     - 0
     - +3.9
     - 0
     - 0 router markers, 0 DRC
     - 2,140
     - Release run
   * - release 1.5 third run, top from synthesis (5b0c9ad)
     - ``l1d``
     - GDS, views, whole sign-off
     - +14.7
     - 0
     - +1.2
     - 0
     - 0 router markers, 0 DRC
     - 3,143
     - Release run
   * - release 1.5 third run, both routed levels with their SPEF; SRAMs at 482.0 ps on average, flat skew at SS 101.1 ps
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +11.7
     - 0
     - +1.2
     - not applicable
     - not applicable
     - not applicable
     - Release run
   * - release 1.5 fourth run, quadrant from synthesis (5e9a1a3)
     - ``l1d_quad``
     - GDS, views, whole sign-off
     - +9.9
     - 0
     - +1.7
     - 0
     - 0 router markers, 0 DRC
     - 2,140
     - Release run
   * - release 1.5 fourth run, top from synthesis (5e9a1a3); sign-off fails on clock pin slew at TT, 4 pins at up to 60.81 ps
     - ``l1d``
     - GDS, views, whole sign-off
     - +22.7
     - 0
     - +5.2
     - 0
     - 0 router markers, 0 DRC
     - 3,149
     - Release run
   * - release 1.5 fourth run, both routed levels with their SPEF; SRAMs at 503.6 ps on average, flat skew at SS 91.1 ps
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +13.0
     - 0
     - +4.1
     - not applicable
     - not applicable
     - not applicable
     - Release run
   * - the fourth run's placed top, clock stage of 430ac62, with the fourth run's quadrant, on a copy; SRAMs at 495.5 ps on average, flat skew at SS 79.9 ps
     - ``l1d`` with ``l1d_quad``
     - top final; flat timing in the functional mode at SS and FF
     - +15.5; flat +12.6
     - 0
     - +5.9; flat +4.2
     - not recorded
     - not run
     - not recorded
     - Quadrant with gated array clocks
   * - release 1.6, quadrant from synthesis (dd1e2b1), as in the fourth run of release 1.5
     - ``l1d_quad``
     - GDS, views, whole sign-off
     - +9.9
     - 0
     - +1.7
     - 0
     - 0 router markers, 0 DRC
     - 2,140
     - Release run
   * - release 1.6 first pass, top from synthesis (dd1e2b1); sign-off fails on clock pin slew at TT, 9 pins at up to 63.2 ps
     - ``l1d``
     - GDS, views, whole sign-off
     - +12.9
     - 0
     - +6.1
     - 0
     - 0 router markers, 0 DRC
     - 3,165
     - Release run
   * - release 1.6 second pass, top from its ECO with the split clock leaf (f8b73ae)
     - ``l1d``
     - GDS, views, whole sign-off
     - +12.9
     - 0
     - +1.1
     - not applicable
     - 0 router markers, 0 DRC
     - 3,165
     - Release run
   * - release 1.6, both routed levels with their SPEF; SRAMs at 508.9 ps on average, flat skew at SS 92.9 ps
     - ``l1d`` with ``l1d_quad``
     - flat timing at SS and FF
     - +9.6
     - 0
     - +1.1
     - not applicable
     - not applicable
     - not applicable
     - Release run
