Runs
====

Every run is at the slow corner at 1.111 ns. Slacks before the clock tree use
ideal clocks, and all of them rest on the typical-only SRAM views, so they are
estimates. Area is standard cells with taps. Overflow is from a global route
estimate at placement.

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
