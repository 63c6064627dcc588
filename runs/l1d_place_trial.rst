Top level placement trial
=========================

The top level ``l1d`` was synthesized with the quadrant as a black box,
floorplanned, and placed at 1.111 ns at the slow corner with ideal clocks. The
quadrant is read as its abstract and as timing models written from the placed
partition, so every figure here is an estimate. Scan is not inserted at the
top, and no timing repair beyond ``repair_design`` has run.

Floorplan
---------

The die is 255.744 x 321.030 um. The quadrants (100.224 x 140.400 um) stand
in the corners, the right pair mirrored, which leaves a spine of 55.296 um,
a channel of 8.016 um and edge strips of 16.1 um. The 940 bottom pins span
110 um about the spine in the load-store unit's order, and the 715 top pins
span 84 um at the same density.

Register groups
---------------

The first trial fenced whole units: the gather buffer, the write-through queue
and the reload link in the top 30 um of the spine, and the load, store and
response units in the bottom 30 um. The global router then reported vertical
overflow in the band just below the top region, where the 256-bit buses of the
fenced units meet the result buses of the upper quadrants:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              940665        452383           48.09%             0 /  4 / 459
   M5              697843        281372           40.32%             0 /  3 / 142
   M7              468306         96127           20.53%             0 /  3 / 189
   Total          4017651       1137847           28.32%             1 / 10 / 794

All 794 overflow fell between 240 and 280 um, 777 of it inside the spine.
Fencing the store queue as well put its merge compare at the bottom and the
gather buffer's clock-gate enables at the top (-139.9 ps). Making the regions
45 um deep at a density of 0.45 raised the overflow to 967.

The regions now hold only the port registers: the load and store input
registers and the response registers at the bottom, the reload input and
write-through head registers at the top. The gather buffer and the queues are
placed freely, and the placer keeps them in the upper spine.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - global route overflow
   * - no regions
     - +63.3
     - 0
     - 0
     - 0
   * - whole units fenced, 30 um
     - -33.5
     - -130
     - 7
     - 794
   * - whole units fenced, 45 um, density 0.45
     - -41.3
     - -172
     - 6
     - 967
   * - port registers fenced, 30 um
     - -43.1
     - -171
     - 6
     - 0

Without regions the store input register moves up to 150 to 250 um from its
pins, against the plan. With the port registers fenced, the failing paths are
two deep cones of the spine's logic that start at port registers:

::

   u_store_queue.input_addr[*]_reg -> gather merge compare -> store grant -> u_quad0/rd1_valid   -43.1
   u_reload_link.beat_addr[*]_reg -> round-robin pointer -> victim -> u_quad1/wr_select        -41.7

Both are about 16 to 22 logic levels before the spine wire, so they are
better cut in the RTL than repaired in placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement (flops, buffers)
     - 19,735 (4,285, 4,645)
   * - cell area
     - 2,616 um2
   * - utilization of the spine, channel and strips
     - 10.4%, 10.8% with taps
   * - utilization of the core with the quadrants
     - 72.4%
   * - setup WNS and TNS (slow)
     - -43.1 ps, -171 ps, at quadrant inputs in cycle 1
   * - cycle 5, quadrant results to the response registers
     - +526.9 ps
   * - hold WNS before the tree (fast)
     - -7.2 ps, pins to the store input register
   * - global route usage and overflow
     - 27.7%, 0
   * - nets crossing the spine at mid height
     - 1,943
   * - nets crossing each side of the spine in the bottom strip
     - 392 and 401
   * - nets crossing each side of the spine in the top strip
     - 130 and 169

The crossing counts are taken from the pin boxes of each net, so a bus that
feeds all four quadrants counts once.

Placement from make
-------------------

``make top-place`` now runs the same steps from the flow library: the
quadrant's abstract and timing models are built from its floorplan and its
placed database, the top is scan-inserted and stitched into chains 32 to 38 on
``clk`` (537 or 538 flops each) and chain 39 on ``hclk`` (197 flops), and
``repair_timing`` follows ``repair_design`` after global placement. Chains
whose ports face each other cross their band once, from the left edge to the
right. The quadrant models are those of the fenced quadrant (Quadrant
placement). The figures below are from a build that started empty.

With ``repair_design`` alone, the worst paths were the load valid cone and
the store data fan-out. Legalization had also moved the repair's buffers into
the port register regions, which left the spine wires unbuffered again:

::

   u_store_queue.input_addr[14]_reg -> 13 levels -> NOR2x1 (42.8 fF, 523 ps slew)
       -> u_quad2/rd0_valid                                           -288.1
   u_store_queue.queue_valid[0]_reg -> 5 buffers (fanout 60) -> mux -> u_quad1/wr_data[248]   -65.2

Buffers now join a region only where repair placed them inside it, so that a
repeater chain toward the port registers stays spread along its wire.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - repair_design only, repeaters pulled into regions
     - -288.1
     - -3,751
     - 135
   * - repair_timing, repeaters pulled into regions
     - -220.3
     - -3,188
     - not recorded
   * - repair_timing, repeaters left in place
     - +7.2
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement, taps excluded (flops)
     - 18,949 (3,988)
   * - standard cell area with taps
     - 2,890 um2
   * - utilization of the core with the quadrants
     - 72.6%
   * - setup WNS and TNS (slow, ideal clocks)
     - +7.2 ps, 0, ``u_store_queue.queue_valid[0]_reg`` to ``u_quad2/rd0_valid``
   * - hold WNS before the tree
     - -1.3 ps
   * - global route estimate, 15% reserved on every layer
     - 26.3% usage, 0 overflow

Not checked
-----------

The clock tree, hold repair and detailed routing have not run, and the bump
feed points have not been through the IR drop analysis. The quadrant's models
come from its placement with an ideal clock.
