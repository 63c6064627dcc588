Quadrant with gated array clocks: first builds
==============================================

The quadrant was built from synthesis with a clock gate in front of every
data array clock pin (Design Specification, Clocking). All runs below are
of commit 63bdd38's RTL at eight threads in one build folder, and every
slack rests on the typical-only SRAM views, so all of them are estimates.

Clock stage
-----------

The first clock stage took one chain buffer off at an offset of +1.8 ps,
which left the ungated registers 9.2 ps before the mean at the fast corner
and the mean register 12 ps earlier than in release 1.4. The port clock
gate's registers then stood 35 ps after the mean, and hold repair left
their inputs short:

::

   ungated registers 1.8 ps after the mean at the fast corner
   ungated registers -9.2 ps after the mean at the fast corner
   slow hold worst -8.6 ps, total -237.7 ps      (wr_data[199] to wr_data_q[199]_reg)

A chain buffer now comes off only at an offset above 5 ps (about half a
buffer). The second clock stage hung the channel flops on leaves of their
own straight from the channel driver, where they arrived at 162 ps, 60.2 ps
before the mean and over the 55.5 ps of the port register skew. Buffers in
front of those leaves now bring them to the mean. The third clock stage:

::

   channel c2 flops -2.5 ps ahead of the mean flop at the slow corner, 2 delay buffers
   channel c1 flops -2.2 ps ahead of the mean flop at the slow corner, 2 delay buffers
   clk slow flops: 2001 pins, min 198.6 mean 223.2 max 258.0 ps
   clk slow srams: 18 pins, min 186.7 mean 192.4 max 197.6 ps
   clk slow skew over flops and srams 71.3 ps
   clk slow port registers: 1032, farthest from the mean 34.8 ps

Release 1.4's clock stage gave 78.4 ps and 43.1 ps there.

After route
-----------

With release 1.4's ECO stage the routed quadrant missed setup and kept
too wide a spread:

::

   slow setup worst -19.4 ps       u_tag.u_copy1.u_macro to align_data[286]_reg/D
   clk slow flops: 2001 pins, min 213.3 mean 246.5 max 291.5 ps
   clk slow srams: 18 pins, min 189.6 mean 196.3 max 204.8 ps
   clk slow skew over flops and srams 101.9 ps

The failing path ends in a way select AO22x1 of channel c1 that drives
19 fF of routed wire (232 ps). The ECO's repair read no parasitics of the
routed wires (EST-0027) and saw the endpoint with slack. Now that the
channel flops sit at the mean, the SRAMs are the block's earliest sinks
(189.6 ps, 12 ps earlier than in release 1.4), and the latest registers
are the nine of one far leaf of the write data gate (291.5 ps, 7 ps later).
The quadrant's spread of 101.9 ps leaves nothing of the 100 ps across
both levels.

Attempts in the ECO stage
-------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - quadrant's own result at SS
     - outcome
   * - the stronger cell of each failing path, swapped on the extracted
       wires before the repair
     - in a session on the final database, AO22x2 for the way select
       above took ``align_data[286]`` from -19.4 to +37.6 ps. In the ECO
       stage, on the repaired database's parasitics, 31 way selects of
       channel c1 were swapped, and the final report gave setup -20.0 ps
       (total -73.0 ps), skew 101.7 ps, hold +6.0 ps
     - taken out: the swapped cells load the way select nets, and the
       ECO's estimate of the endpoints before its own edits was 20 to 50 ps
       off the final report
   * - the SRAM tree's root swapped for the strongest master that brings the
       earliest SRAM within 90 ps of the latest register (BUFx5), with the
       swaps above (commit 06294c9)
     - skew 83.5 ps, setup -37.8 ps (12 endpoints, from the tag arrays
       through the way select), 67 pins over the 320 ps slew limit, hold
       +6.0 ps
     - taken out: the later tag clock cost the way select paths 10 to 16 ps,
       and 46 AO22x2 loaded a 66-load way select net of channel c1 until
       its far pins saw 0.55 ns of slew
   * - the clock leaf of each early failing capture swapped for the master
       that gives the best setup while its registers stay before the mean
     - setup -44.6 ps, hold at FF -7.0 ps
     - taken out

Sign-off of the second attempt (``signoff run`` on commit 06294c9's build,
without the locked limits beside it): 25 checks passed, slack, electrical
and record failed. It gives the first figures of the gated quadrant:

::

   PASS  power        power_mw=87.799 (macro 81.762, clock 1.233)
   PASS  clocks       slew/func/TT 36.816 ps, port_skew/func/SS 0.03754 ns
   PASS  ir           drop/VDD 0.36529 %, drop/VSS 0.35586 %
   PASS  gatesim      24 of 24 items passed
   FAIL  slack        setup/func/SS: -0.037793 ns, u_tag.u_copy1.u_macro/rd_out[4] to align_data[308]_reg/D
   FAIL  electrical   slew/func/SS: 67 pins over; worst u_channel_even/_3158_/A1 0.5509 ns

The power figure holds 54 mW that sign-off adds for the static drop (3 mW
for each of the 18 SRAMs), so the quadrant draws 33.8 mW of its own on the
workload run, against 91.0 mW in release 1.4.

``make sram-gates`` on the routed quadrant of the first ECO attempt:

::

   sram gates: 32 gates, 32 data array clock pins, 199557 instances read
   SRAM GATES PASS: every data array clock pin has its own gate, and the gates clock nothing else
   selftest sram_gate_flop: PASS, the bad input was reported

Router stops on DRT-1231
------------------------

The trial top's first repair after route (on the second ECO attempt's
views, eight threads) stopped in its detailed route on
``[ERROR DRT-1231] Pin u_store_queue.head_data\[82\]_reg/SE does not have
access point``. Three ways of going on were tried on that database:

.. list-table::
   :header-rows: 1

   * - retry
     - result
   * - in the same session, the wires of the five nets on the named cell
       cleared and ``detailed_route`` called again
     - the router started again from the stopped attempt's 226 violations
       and ended with them after 64 rounds; its violation report was not
       written (the report path did not reach the router through ``tee``)
       and the stage's summary read 0 violations
   * - in the same session, the wires of every net that the stopped attempt
       had routed cleared as well
     - the same 226 violations at the start of the second attempt (stopped)
   * - a new session of the whole stage with the named cell's nets cleared
       before the route (``flow/lib/route_retry.sh``)
     - 0 violations after the fourth round; setup at SS before the repair
       -17.8 ps, 86 cells added or resized, 108 nets routed again

The flow now runs each stage that edits a routed block (both repair rounds
and the ECO) through ``flow/lib/route_retry.sh``, which runs the stage once
more in a new session with ``DRT_CLEAR_CELLS`` when the router stops on
DRT-1231, and the stage's violation count is the router's own last count
from its log, not the report alone. In the quadrant builds of this section,
DRT-1231 stopped the first repair round of both (on
``align_data\[118\]_reg/D`` and ``align_data\[319\]_reg/SE``).

Open
----

The quadrant's spread and its worst path pull the SRAM clock in opposite
directions. The ECO stage is release 1.4's again. A clock stage with a lead of
17 ps in place of 27 ps built the same tree: the SRAM root is already fed
from the clock pin's net, and the next feed is 33 ps later. The SRAMs
therefore need about 10 ps of delay of their own in the tree, as the tag
branch has, to come back to release 1.4's arrival. The write data gate's
far leaf has to come in, and the way select nets of channel c1 need
buffering at the tree stage rather than after route, where the ECO cannot
read their wires. The top was not built on this
quadrant: a trial top on the second attempt's views stopped in its first
repair after route on DRT-1231 (a scan pin of the store queue without an
access point).
