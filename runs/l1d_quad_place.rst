Quadrant placement
==================

The partition ``l1d_quad`` was synthesized, floorplanned, scan-inserted and
placed at 1.111 ns at the slow corner (SS, 0.63 V, 100 C) with ideal clocks,
from ``make quad-place``. The SRAMs have only a typical view, derated by 10%,
so every slack here is an estimate.

Synthesis gives 14,277 cells (2,266 in each bank channel unit), of which 2,001
are flops. All of them become SDFH scan flops, since the quadrant has no
synchronizer, and they are stitched into 8 chains of 250 or 251 flops.

Flops without a clock
---------------------

The first placement reported a worst slack of +232 ps. ``check_setup`` then
showed why:

::

   Warning: There are 2001 unclocked register/latch pins.
   Warning: There are 6834 unconstrained endpoints.

The scan swap copied only the signal pins of each flop to its scan twin and
left ``CLK``, whose pin type is clock, unconnected, so only the SRAM paths were
timed. The swap now carries every pin but the supplies, and every stage from
global placement on stops when ``check_setup`` finds an unclocked register or
an unconstrained endpoint.

Scan enable
-----------

With the clocks restored, the scan enable net drove all 2,001 ``SE`` pins from
one buffer:

::

   write_data[75]_reg/SE                 320.00 6178.52 -5858.52 (VIOLATED)

The constraints hold ``scan_en`` at 0 in the functional mode, and repair passes
over a constant net. Electrical repair now runs with the case analysis lifted,
and the net has its own buffer tree.

Channel fences
--------------

Without fences, the placer put 179 ``align_data`` and 129 ``write_data``
registers into channel c2, between the channel outputs and the logic region,
and left half of c1 empty. The bank channel unit now keeps its hierarchy
through synthesis, and each channel is an exclusive region for the cells of its
unit. Repair buffers that feed only a channel, or that repeat a channel output
inside it, join the channel's group. Global placement first left 6 such
repeaters in a channel or over a macro, where the legalizer could not reach a
legal row within its default 500 sites, so it now may move a cell across a
macro column.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - tag array to ``align_data`` (ps)
     - cells in channels that are not channel logic
   * - no fences
     - +98.6
     - 0
     - +197.2
     - 308 registers in c2
   * - channels fenced
     - +57.5
     - 0
     - +124.0
     - 0

The fences cost 41 ps on the worst path, which is the ``rst_n`` input, and
73 ps on the cycle 3 path, whose way select now crosses into the channels
through buffers outside them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement, taps excluded (flops)
     - 14,808 (2,001)
   * - standard cell area with taps
     - 2,069 um2
   * - utilization of the core with the macros
     - 53.7%
   * - setup WNS and TNS (slow, ideal clock)
     - +57.5 ps, 0
   * - hold WNS before the tree (ideal clock)
     - -4.9 ps
   * - global route estimate, 10 rounds
     - 29.0% usage, 1 overflow (281 with 15% reserved on every layer)
   * - static drop, 3 mW in each SRAM, 0.63 V
     - 0.51% on VDD, 0.50% on VSS
   * - floorplan and scan targets
     - 8 of 8 checks pass

The three worst paths, by group of endpoints:

::

   rst_n (in, 778.0) -> input120 BUFx2 -> place3579 BUFx2 (fanout 28) -> AND4x1
       -> lookup_store_enable[0]_reg/D                                    arrival 989.4  slack +57.5
   u_tag.u_copy0.u_macro rd_out[18] (239.8) -> NOR2 AO21 OR4 OR5 OR4 OR5 OR2 NAND2 (552.5)
       -> BUFx6f -> u_channel_even BUFx3 -> AO22 -> BUFx2 -> AO221 -> align_data[45]_reg/D
                                                                          arrival 914.6  slack +124.0
   u_tag.u_copy1.u_macro rd_out[29] (239.8) -> tag compare (630.2) -> BUFx3
       -> u_channel_even AND2 -> u_way0_bank3.u_macro/wen_in              arrival 841.4  slack +184.6

The first group is the 75 registers that ``rst_n`` reaches unregistered from
the 30% left by the port budget. The second is the cycle 3 path of the plan.

With 15% of every layer held in reserve, the global route estimate put 215
of its 281 overflow on horizontal edges over column D, between 23 and 50 um,
and most of the rest on vertical edges in the logic region. Over the data
arrays and the tag arrays M6 is the only horizontal layer, and the channel
outputs and the write bus cross there in the band where the channel logic
sits, rather than over the whole height as the plan counted. The block now
holds no reserve on M6 (15% on M2 to M4, 10% on M5), and the estimate leaves
1 overflow. This band is still the first place to look if the detailed route
does not close.

Not checked
-----------

The clock tree, hold repair and routing have not run. In the shift mode,
OpenSTA leaves the ``D`` pins and the registers behind clock gates
unconstrained while ``scan_en`` is held at 1, so that mode was read and its
scan paths reported, but not judged complete. The early sign-off run on the
placed database was not run here. The drop estimate uses the platform's layer
resistances and a default switching activity for the cells.
