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

Second builds: channel drivers and guarded ECO
----------------------------------------------

Three builds from the clock stage, each in a build folder of its own copied
from the first builds' placement (commit 63bdd38's RTL), on the flow of
commit 0a3edf9 with the changes below. A and B ran at eight threads; C
took B's repaired database and ran its ECO stage and the later ones at six.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - quadrant's own final report at SS
   * - A
     - the ECO's long wire buffers and late leaf swaps (below), the tree of
       the first builds; a delay buffer for the gates near each channel
       driver was tried by the clock stage and rejected, since every master
       left the channel's gates 30.6 to 46.8 ps apart against 10.8 to
       11.4 ps on the branch
     - setup -7.3 ps (total -14.3 ps), hold +5.8 ps; SRAMs 179.9 to
       196.9 ps, latest register 269.5 ps, skew 89.6 ps
   * - B
     - the channel drivers take the master that brings the earliest data
       array closest to the tag arrays (BUFx8 against BUFx12); a hold
       repair after the ECO's late leaf swaps
     - setup -13.9 ps at ``wr_data[33]`` (an HB4xp67 of the ECO's, 84 ps),
       hold +6.2 ps; SRAMs 201.0 to 217.8 ps (mean 208.2 ps), latest
       register 274.9 ps, skew 73.9 ps
   * - B, ECO again
     - no hold repair after the late leaf swaps, which must keep the
       block's worst setup and hold (none was kept)
     - setup -19.9 ps at ``wr_data[33]``: the trim of the port clock
       gate's late capture took 6 ps from it; skew 73.3 ps
   * - C
     - B with two more guards in the ECO: a trim must keep the block's
       worst setup; delay cells stepped down on every path under the
       10 ps margin
     - setup +9.1 ps, hold +6.2 ps (FF +6.0 ps); SRAMs 201.0 to 217.8 ps,
       latest register 274.3 ps, skew 73.3 ps (FF 52.7 ps)

Clock stage of B and C, at the estimate from placement (BUFx12 is A's)::

   data arrays from 187.3 ps, tag arrays at 195.9 ps, branch drivers BUFx12_ASAP7_75t_L
   data arrays from 189.5 ps, tag arrays at 195.9 ps, branch drivers BUFx10_ASAP7_75t_L
   data arrays from 200.4 ps, tag arrays at 195.4 ps, branch drivers BUFx8_ASAP7_75t_L
   data arrays from 204.6 ps, tag arrays at 195.9 ps, branch drivers BUFx6f_ASAP7_75t_L
   data arrays from 222.6 ps, tag arrays at 195.1 ps, branch drivers BUFx5_ASAP7_75t_L
   data arrays from 232.7 ps, tag arrays at 195.6 ps, branch drivers BUFx4f_ASAP7_75t_L
   clk slow srams: 18 pins, min 194.6 mean 203.2 max 209.5 ps
   clk slow skew over flops and srams 63.3 ps        (first builds: 71.3 ps)

B's global route read setup -58.2 ps on the tag compare path (a way
select net of the odd channel behind a BUFx3 with 15 loads); the repairs after
route brought it to +10.8 ps in C. In A the ECO buffered two way select
AO22 outputs of the even channel (282.3 and 327.1 ps of slew); in B and C no
driver met the long wire rule. In A the late leaves were not the write
data gate's (latest ``align_data[387]``, 268.4 ps at the ECO's estimate) and
no swap gained; in B two swaps narrowed the ECO's spread from 58.7 to
52.0 ps, and under the guard of the later ECO runs none was kept.

Sign-off of C (``signoff run --only power,clocks,ir,slack,electrical`` in
the build's worktree, without the locked limits beside it)::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        35 of 36 items passed
         setup/func/SS: -0.000484 ns, wr_data[33] to wr_data_q[33]_reg/D; 1 of 6491 endpoints miss
   PASS  clocks       10 of 10 items passed      skew 66.2 ps, port skew 35.8 ps, slew at TT 37.6 ps
   PASS  power        3 of 3 items passed        power_mw=87.767 (macro 81.762, clock 1.222)
   PASS  ir           2 of 2 items passed        drop/VDD 0.365 %, drop/VSS 0.356 %

Hold at FF is +6.0 ps. The flow's final report read that input path at
+9.1 ps: every session after route took the mean clock arrival, from which
the port budgets count, before it read the routed parasitics. On C's final
database the same path reads +9.1 ps so and -0.8 ps once the constraints
are read again after the parasitics. The repair rounds, the ECO and the
final report now read the constraints again after the parasitics (commit
72f3a90).

C was then rebuilt from its first repair round on commit 72f3a90's flow
(six threads). The first repair round stopped on DRT-1231 and passed in
its new session. The ECO now saw 108 input registers under the hold margin
(1 before) and patched them, stepped no delay cell down, kept no late leaf
swap and trimmed no late capture. Its final report::

   slow setup worst 10.1 ps, total 0.0 ps
   slow hold worst 6.1 ps, total 0.0 ps
   fast hold worst 5.6 ps, total 0.0 ps
   clk slow flops: 2001 pins, min 208.3 mean 238.5 max 274.5 ps
   clk slow srams: 18 pins, min 201.1 mean 208.8 max 219.1 ps
   clk slow skew over flops and srams 73.4 ps

and its sign-off (same five groups)::

   FAIL  electrical   7 of 13 items passed
         slew/func/SS: 1 pins over; worst _10375_/B 0.3611 ns (at most 0.32), likewise at TT and FF in both modes
   FAIL  slack        36 of 37 items passed
         pending/setup/func/SS: nothing fails under the pending row (setup at SS +10.4 ps)
   PASS  clocks       10 of 10 items passed      skew 66.3 ps, port skew 36.0 ps, slew at TT 37.5 ps
   PASS  power        3 of 3 items passed        power_mw=87.792 (macro 81.762, clock 1.221)
   PASS  ir           2 of 2 items passed        drop/VDD 0.365 %

Hold at FF is +5.6 ps. The pin over the slew limit is the only load of
``load_slew4907``, which the ECO's six slew rounds swapped one step each
from BUFx3 up to BUFx12 while the pin stayed over the limit. The buffer
stands at (68.8, 93.4) um and its load at (68.7, 32.4) um, 61 um away, so
the routed wire and not the driver sets that slew; the ECO has no step for
that case. How the wire was routed was not read.

Top on the gated quadrant
-------------------------

The top was built from synthesis on build B's quadrant views (its first
ECO run, before the ECO's guards), at eight threads, with the flow of
build B, in which the top's ECO stage stopped in its setup repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_store_queue.input_addr\[37\]_reg/QN' and net '_04838_' at grid (117135, 45315): found route to 1 pins, expected 3

Its one endpoint under the margin was at +8.9 ps (``u_quad3/wr_valid``),
and the repair rounds had warned of the same driver (RSZ-0075). For this
build only, the ECO's setup repair was run inside ``catch`` and skipped, and
the rest of the ECO, final, GDS and views ran. The flow now keeps such a
net as routed (``set_dont_touch``) and runs the setup repair again, in both
repair rounds and both ECO stages. Run again so on the same repaired top
(eight threads, build B's scripts otherwise), the ECO's setup repair
stopped once on ``_04838_``, and its second pass took the endpoint to
+15.3 ps with one VT swap and one pin swap. Its final report: setup at SS +8.9 ps, hold at FF +6.1 ps, the
quadrants' clock pins at 271.4 to 272.9 ps at SS.

Sign-off of that top (``signoff run --only power,clocks,ir,slack,electrical``
in the build's worktree, without the locked limits beside it, and without
the quadrant's own run under ``build/signoff``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed      setup at SS +8.9 ps, hold at FF +6.1 ps
   PASS  power        4 of 4 items passed        power_mw=8.462 (macro 0.000, clock 1.896)
   PASS  clocks       16 of 16 items passed      skew 54.0 ps, port skew 21.6 ps, slew at TT 47.4 ps
   PASS  ir           2 of 2 items passed        1.199 %

The top counts each quadrant with the power of the quadrant's own sign-off
run, which this run did not find, so its 8.462 mW is the top's own logic.
With build C's 87.792 mW for each quadrant (its rebuilt sign-off above;
build B's gave 87.767 mW), the whole cache comes to about 359.6 mW, 143.6
mW without the 216 mW that sign-off adds for the drop, against the target
of 200 mW and release 1.4's 372.4 mW. Summed this way from two runs it is
an estimate, and it rests on the typical-only SRAM views.

``make flat-timing`` on that top with build B's quadrant: 28 of 28 checks
pass::

   PASS func_SS setup: WNS 5.6 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 21.0 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 484.2, mean 529.9, max 566.9 ps at u_gather_buffer.g_entry[0].addr[5]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_SS skew: 82.7 ps, 484.2 to 566.9 ps (limit 100 ps)
   PASS func_FF hold: WNS 3.4 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF insertion: min 310.9, mean 339.7, max 369.4 ps at u_quad1/align_data[387]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_FF skew: 58.5 ps, 310.9 to 369.4 ps (limit 100 ps)
   FLAT TIMING PASS: 28 checks in 4 sessions

The flat skew at SS is 82.7 ps against 99.1 ps in release 1.4, which leaves
17.3 ps of the 100 ps. The earliest clock pin is at 484.2 ps (485.9 ps in
release 1.4). Build B's quadrant still had its input path
``wr_data[33]`` at -13.9 ps in its own final report, which flat timing,
with the top's drivers on that input, read at +5.6 ps or better.

``make model-vs-flat`` on the same pair: 160 of 160 port paths within 5 ps
of flat timing (differences -2.3 to +3.3 ps at SS, -1.4 to +1.9 ps at FF).

``make scan-shift-top`` on that top with its quadrants: all 40 chains flush
(1140 shift cycles).

``make top-model-hold`` on that top: all 921 outputs pass at SS, TT and FF,
the model 28.8 to 8.4 ps earlier than the top's own timing at SS and 15.8
to 4.2 ps earlier at FF. Its first call in this build folder reported
``build/l1d/views/l1d_slow.lib`` missing, although the file had been
written; a second call passed. The cause was not traced.

Long wire split in the ECO
--------------------------

A release run of commit 7323d85, from a fresh clone with an empty build
folder at eight threads, built the quadrant from synthesis to its ECO in
51 minutes, to the same figures as build C at every stage up to global
route. Before its ECO the routed quadrant had eleven pins over the slew
limit, ``_08878_/B`` at 430.2 ps and ``_10375_/B`` at 412.7 ps the worst
(``reports/5_eco/eco_electrical_before.txt``). The ECO's slew rounds again
swapped ``load_slew4907`` one step a round from BUFx3 up to BUFx12 and left
both pins over. That run was stopped in its ECO.

The ECO now splits each wire that still has a load over the limit after the
slew rounds: a BUFx6f halfway between the driver and that load, which then
drives the load alone (commit 9c96d07). On a copy of that run's quadrant
after its second repair round, the ECO at six threads split two wires::

   eco split: _08878_/B at 422.0 ps, 85.6 um from its driver, split at (63.6, 70.5)
   eco split: _10375_/B at 354.4 ps, 61.1 um from its driver, split at (68.8, 62.9)
   eco split: 2 wires split

Its final report: setup at SS +10.1 ps, hold at SS +6.0 ps and at FF
+6.3 ps, clock skew at SS 73.5 ps over flops and SRAMs (SRAMs at 201.2 to
219.2 ps). Sign-off ``--only electrical,slack,clocks`` of that build::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row l1d_quad:electrical:slew/*: remove the row
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1.111 setup_slack_ns=0.010359 hold_slack_ns=0.005572

No pin is over the slew limit in either mode at SS, TT or FF. The worst
slew at SS is ``_14402_/A`` at 315.7 ps, 4.3 ps under the limit. Skew is
66.4 ps, port skew 36.1 ps, and clock pin slew at TT 37.5 ps. Power, drop
and the rest of sign-off were not run on this build.

Outcome
-------

The release run of release 1.5 (run record Release run, section Release
1.5) built both levels from synthesis on commit 9c96d07's flow at eight
threads. Its quadrant's ECO split the same two wires as the trial above,
to the same final report, and both levels then passed their whole
sign-off. The quadrant's final report matched the trial's figure for
figure, so the ECO at six and at eight threads gave the same result on
that database. No top was built with the RSZ-0074 retry through a whole
build: the release run's top did not meet RSZ-0074.

SRAM arrival: clock-stage trials
--------------------------------

Trials of the clock stage alone, each on a copy of release 1.5's placed
quadrant (``3_place.odb`` of its release run) at three or four threads,
with the tree order that ``sram_tag_target`` set to ``earliest_data``
selects in ``flow/lib/cts.tcl``: the channel drivers take the master with
the earliest mean data arrival, the tag arrays are brought to the earliest
data array, and the root's master and feed then set ``sram_lead``. The
figures are the stage's estimates at SS from placement, for the tag and
data arrays' read clock pins (18 pins).

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - SRAMs at the clock stage
   * - 1
     - one driver a channel, BUFx16f chosen; tags on 2 delay buffers and
       BUFx6f leaves; root BUFx12 from the clock pin (the only master)
     - data arrays 177.6 to 190.5 ps, tags 177.6 ps, mean 183.2 ps,
       42.2 ps ahead of the mean flop
   * - 2
     - as 1, with ``sram_gate_groups`` 2
     - data arrays 198.7 to 202.5 ps (BUFx16f), tags 196.1 ps
   * - 3
     - as 1, with ``sram_gate_groups`` 4
     - data arrays 190.3 to 208.7 ps (BUFx10), tags 189.2 ps
   * - 4
     - as 1, root masters BUFx12 to BUFx4f, ``sram_lead`` 36
     - root BUFx8; after the stage's repairs 180.6 to 192.3 ps, mean 185.9 ps
   * - 5
     - as 4, ``sram_lead`` 32
     - root BUFx5; 186.6 to 198.1 ps, mean 191.8 ps
   * - 6
     - as 4, ``sram_lead`` 33 (the committed settings)
     - root BUFx4f; 185.6 to 197.2 ps, mean 190.9 ps; flops 198.2 to
       257.6 ps; slack at the stage: setup +5.4 ps, hold +4.3 ps at SS
       (release 1.5: 194.6 to 209.5 ps, mean 203.2 ps; +5.3 and +4.2 ps)
   * - 7
     - as 6, root masters down to BUFx2, ``sram_lead`` 29; on the second
       release run's placed quadrant
     - root BUFx5 (31.4 ps ahead; BUFx4f 33.0, BUFx3 22.6, BUFx4 21.4 and
       BUFx2 2.9 ps); 186.6 to 198.1 ps, mean 191.8 ps; setup +5.6 ps,
       hold +4.3 ps at SS

Groups of gates along the channel narrowed the data arrays' spread but
made them later, since each group driver hangs on the root with a wire of
its own; one driver a channel of the strongest master gave the earliest
arrays. Release 1.5's clock stage put its SRAMs at a mean of 203.2 ps and
flat timing at 502.7 ps, its earliest at 194.6 and 489.5 ps. Taken by
those offsets, trial 6 comes to about 490 ps on average and 481 ps at the
earliest in flat timing, which against release 1.5's latest sink
(582.9 ps) would be a skew of about 102 ps.

That latest sink and the next six were registers of the top behind the
buffers for outlying clock sinks (``u_response.track_replay[0]`` to
``[6]`` and ``parity_event[1]``), at 543.8 to 548.3 ps in the top's own
final report at SS, where every other register of the top arrives by
529.0 ps. Each of those buffers stood beside its registers and took the
whole wire from the leaf's feed on its input, 88 to 106 um, and its
registers came 20 to 30 ps after the rest of their leaf. The top's clock
stage now tries each such buffer on the leaf's feed and one level up,
beside its registers, halfway and beside the leaf buffer, as BUFx8 or
BUFx12, and keeps what brings its registers closest to the leaf's mean
with at most 45 ps of slew at SS. On release 1.5's placed top, with the
quadrant's model as released and again with its shortest clock path 15 ps
shorter (as the earlier arrays make it), the stage put the top's latest
register at 514.1 and 517.0 ps, against 526.3 ps in release 1.5. With the
shorter path, the two groups ``gate_5`` and ``gate_6`` each lost a chain
buffer, as the target moved from 503.7 to 496.2 ps. The latest sink in
flat timing should then be a quadrant's register (569.9 ps in release
1.5), and the skew about 89 ps. These are estimates; the release run of
commit 751b89a builds both levels through sign-off with these settings.

SRAM arrival: second release run
--------------------------------

The release run of commit 751b89a (run record Release run, section
Release 1.5, second run) built both levels from synthesis with the
settings of trial 6 and the top's new buffers for outlying registers. The
quadrant's clock stage gave the same figures as trial 6. All project checks
passed, flat timing with them, but sign-off failed at both levels on slew,
so the run is no release.

The quadrant's final report at SS: setup +13.7 ps, hold +5.1 ps (FF
+5.7 ps); SRAMs 191.9 to 203.6 ps, mean 197.7 ps (first run: 201.2 to
219.2 ps, mean 208.9 ps); registers 208.0 to 282.3 ps (274.7 ps), spread
90.4 ps (73.5 ps). The latest register is ``rd_valid_q[0]``, a late capture
of a tight input, 29.6 ps after the latest register outside the late
captures (252.8 ps); the ECO found no master for its buffer that brings it
under that bound (setup 33.3 ps), as in the first run (274.2 ps against
260.5 ps). The top's latest register came to 532.1 ps in its own final
report (first run 548.3 ps).

Flat timing at SS, against the first run:

.. list-table::
   :header-rows: 1

   * - figure
     - first run (059f1ae)
     - second run (751b89a)
   * - SRAM clock pins, min, mean and max
     - 489.5, 502.7 and 514.8 ps
     - 478.4, 486.2 and 494.7 ps
   * - latest sink
     - 582.9 ps, ``u_response.track_replay[1]`` (top)
     - 575.8 ps, ``u_quad0/rd_valid_q[0]``; the top's latest 568.0 ps
   * - skew across both levels, SS and FF
     - 93.4 and 65.9 ps
     - 97.4 and 67.3 ps (2.6 ps left at SS)
   * - setup at SS, hold at SS and FF
     - +6.9, +6.8 and +6.1 ps
     - +10.8, +22.4 and +5.8 ps

The SRAMs arrive 16.5 ps earlier than in the first run and 9.6 ps earlier
than in release 1.4 (495.8 ps), so the plan's SRAM arrival is met in flat
timing; the skew is within its limit but leaves 2.6 ps, not the 5 ps
aimed at, since the earliest SRAM moved 11.1 ps earlier while the latest
sink, now ``rd_valid_q[0]`` of each quadrant, moved only 7.1 ps.

Sign-off of the quadrant failed its electrical check: 96 pins over the slew
limit at SS (98 at FF), worst 478.1 ps at SS (limit 320). They are the
loads of two way select nets of the even channel, each driven by a BUFx16f
that the ECO's ``repair_design`` put beside the previous driver at x 75 um,
50 um from its 59 and 66 loads at x 10 to 19 um. The nets that
``repair_design`` adds have no parasitics in the ECO's session (EST-0027),
so neither its slew rounds nor its wire split saw them; before the ECO the
same loads stood at 464.9 ps behind the old driver, and the ECO's own final
report after extraction showed 512.7 ps. Sign-off of the top failed its
electrical check at FF only: 23 scan enable pins of
``u_write_through_queue`` over the limit, worst 336.7 ps at FF
(``tail_data[233]_reg/SE``), against 318.4 ps at TT and 312.9 ps at SS,
both passing; and its levels check, since the quadrant failed. Both are
in the pending list.

ECO for nets that repair re-buffers
-----------------------------------

Both ECOs now record the nets whose parasitics the SPEF gives before their
edits, and after their repairs give each net added since, with two loads
or more and its driver more than a span from the loads' centre, a BUFx12 at
that centre that drives every load (``buffer_far_loads`` in
``flow/lib/incremental.tcl``; 30 um in the quadrant, 20 um at the top).
Run again on the second release run's repaired databases (``5_repair.odb``
and its SPEF, ECO and final stages only, main line at commit b38b6cc):

- Quadrant, at eight and again at six threads with equal summaries: the
  step buffered the two way select nets (66 loads and 59 loads, 50 um
  from their drivers); ``signoff run --only electrical,slack,clocks``
  then passed with 0 pins over the slew limit, the worst 318.4 ps at SS
  (``u_channel_even/_3120_/B3``), setup +12.8 ps and hold +3.9 ps, port
  register skew 44.3 ps at SS.
- Top, at eight threads: the step buffered the scan enable net of the 54
  pins of ``u_write_through_queue`` (32.4 um from its driver); the same
  sign-off checks passed with 0 pins over, worst 312.9 ps at SS and
  296.6 ps at FF, setup +9.2 ps and hold +6.1 ps.
- Flat timing of those two final netlists with their SPEF passed 28 of 28
  checks: setup +9.9 ps at SS, hold +5.8 ps at FF, skew 97.4 ps at SS and
  67.3 ps at FF, the SRAM clock pins as in the run.

These are runs on copies, not a build from synthesis: no release run has
built this ECO.

SRAM arrival: third release run
-------------------------------

The release run of commit 5b0c9ad (run record Release run, section
Release 1.5, third run) built both levels from synthesis with the ECO step
for nets that repair re-buffers. Its repaired quadrant was the same as the
second run's, and its final quadrant netlist the same to the byte as that
of the copy run through the step before. Both levels passed sign-off; flat
timing failed on the skew at SS in both modes.

Flat timing at SS, against the second run:

.. list-table::
   :header-rows: 1

   * - figure
     - second run (751b89a)
     - third run (5b0c9ad)
   * - SRAM clock pins, min, mean and max
     - 478.4, 486.2 and 494.7 ps
     - 474.3, 482.0 and 490.4 ps
   * - latest sink
     - 575.8 ps, ``u_quad0/rd_valid_q[0]``; the top's latest 568.0 ps
     - 575.4 ps, ``u_response.parity_event[1]`` (top)
   * - skew across both levels, SS and FF
     - 97.4 and 67.3 ps
     - 101.1 and 73.9 ps
   * - setup at SS, hold at SS and FF
     - +10.8, +22.4 and +5.8 ps
     - +11.7, +15.1 and +1.2 ps

Each quadrant's own sinks span 94.5 ps. The latest sinks are the top's
``u_response.parity_event[1]`` (575.4 ps) and ``track_replay[0]`` to
``[6]`` (574.0 to 574.2 ps), behind the top's buffer for outlying clock
sinks ``clock_far_10`` (BUFx8). The clock stage's log gives that buffer as
kept on feed 0 at place 0 with no gap: it was never measured, and stayed
beside its registers. Its feed, ``clknet_3_1_0_clock_tap_lower_registers_clock``,
drives two BUFx12 besides it. Seven more of the top's buffers for outlying
sinks (``clock_far_2`` to ``clock_far_8``) were not measured either. The
cause was not read from that run's database, which was lost with the
machine; it was found in the fourth run's placed top (next section).

Late capture without its buffer chain
-------------------------------------

The ECO's trim of late capture chains now has a further step
(``bypass_late_chain`` in ``flow/l1d_quad/eco.tcl``, switch
``late_capture_bypass``). Where no master brings a late capture under its
bound, the SLVT twins of the capture's worst setup path are tried cell by
cell, as for a capture whose setup falls under the margin, and then the
capture's clock pin is moved to the chain's input net. The change is kept
where the capture's registers come earlier, its own setup slack stays at
least the ECO's margin or the block's worst, whichever is lower, and the
block's worst setup and hold stay at their floors; otherwise the chain and
the masters go back.

Run on a copy of the third release run's repaired quadrant
(``5_repair.odb`` with its SPEF; ECO and final stages only):

- With the switch off, the ECO's summary and its late capture report were
  the same as the release run's.
- With the switch on, the step took out the one BUFx12 of
  ``rd_valid_q[0]``. The quadrant's final report gave setup +10.9 ps at
  SS and hold +5.3 ps at SS and +4.1 ps at FF. ``signoff run --only
  electrical,slack,clocks`` passed, with setup +9.9 ps and hold +1.7 ps
  at SS, at the input ``wr_data[24]``: the register nearest the mean clock
  arrival, from which the port budgets count, moved from ``rd_tag_q[54]``
  to ``align_data[434]`` with the change (4.4 ps without the step).
- Flat timing of that quadrant with the top of an earlier ECO trial gave
  skew 89.6 ps at SS (10.4 ps left), setup +10.8 ps at SS and hold
  +4.2 ps at FF.

The switch is on from commit 5e9a1a3.

SRAM arrival: fourth release run
--------------------------------

The release run of commit 5e9a1a3 (run record Release run, section
Release 1.5, fourth run) built both levels from synthesis with the late
capture step on and the top's clock stage measuring a buffer for outlying
sinks whose leaf kept no register against the registers below the leaf's
feed.

The quadrant's clock stage gave the same figures as in the second and
third runs (SRAMs 185.6 to 197.2 ps, mean 190.9 ps, at the stage's
estimate at SS). Its ECO's late capture report::

   latest register outside the late captures at SS: 252.8 ps (rd_tag_q[12]_reg/CLK), bound 251.8 ps
   u_port_gate.u_icg: 1 buffers, latest register 263.4 ps, setup 36.9 ps, no master brings it under the bound, kept
     input455 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL: setup 36.9 to 41.5 ps
     without its chain: latest register 240.4 ps, setup 19.4 ps, block setup -8.4 ps and hold -7.1 ps (floors 10.0 and 6.0 ps), kept
   rd_valid_q[1]_reg: 1 buffers, latest register 267.7 ps, setup 15.6 ps, no master brings it under the bound, kept
     _15742_ AND2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_SL: setup 15.6 to 19.2 ps
     without its chain: latest register 238.5 ps, setup -5.0 ps, block setup -5.0 ps and hold -1.0 ps (floors 10.0 and 5.7 ps), kept
   rd_valid_q[0]_reg: 1 buffers, latest register 282.4 ps, setup 33.3 ps, no master brings it under the bound, kept
     _15244_ AND2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_SL: setup 33.3 to 37.1 ps
     input64 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL: setup 37.1 to 41.1 ps
     chain of 1 buffers taken out: latest register 247.8 ps, setup 12.3 ps, block setup 12.3 ps and hold 5.7 ps

The step kept ``rd_valid_q[0]`` without its buffer, and put the other two
captures back as they were. The quadrant's final report at SS: setup
+10.9 ps, hold +5.3 ps (FF +4.1 ps), as on the copy before; registers
208.0 to 268.3 ps (mean 238.0 ps), SRAMs 191.9 to 203.6 ps (197.7 ps),
spread 76.4 ps (second and third runs 90.4 ps); the latest register is now
``rd_valid_q[1]``, 30.3 ps from the mean.

The top's clock stage added eleven buffers for outlying sinks, and
measured only five of them. Read from the run's ``4_cts.odb``, the others
hung in series: ``u_response.track_replay[0]``, ``[2]``, ``[4]`` and
``[6]`` sat behind ``clock_far_1``, fed by ``clock_far_4``, fed by
``clock_far_5``, fed by ``clock_far_6`` on the tap's own net, and a leaf
buffer of the write-through queue's gated tree behind ``clock_far_10`` and
``clock_far_11``. The stage took every input pin farther than
``clock_wire_length`` from a leaf's driver as an outlying sink, its own
buffers too. A buffer added beside its registers then stood far from the
driver of the net that it was fed from, and was given a buffer in turn.
None in such a chain has a leaf register to be set against, so none was
tried in another place. The later change that measures a buffer against
the registers below its leaf's feed did not reach them. From commit
430ac62 only registers and macro clock pins count as outlying sinks.

Top stages with buffers for outlying sinks not in series
--------------------------------------------------------

The top's stages after placement were run again with the clock stage of
commit 430ac62, on a copy of the fourth release run's placed top
(``3_place.odb``) and with that run's final quadrant, at six threads beside
the release run (clock tree to final, 17:06 to 20:49 UTC). The stage added
six buffers for outlying sinks instead of eleven, none in series; each one
on the core clock was measured, and kept within 6.1 ps of its leaf at the
stage's estimate (``clock_far_2`` is on ``hclk``). The top's final report
at SS: setup +15.5 ps, hold +14.9 ps (FF +5.9 ps); quadrant clock pins at
282.5 to 283.0 ps (fourth run 289.6 to 291.6 ps); registers 479.9 to
524.5 ps (455.6 to 526.6 ps).

Flat timing of that top with the fourth run's quadrant, in the functional
mode only (``func_SS`` and ``func_FF``, 14 of 14 checks passed)::

   PASS func_SS setup: WNS 12.6 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 6.9 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 488.9, mean 538.7, max 568.8 ps at u_quad1/rd_valid_q[1]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_SS skew: 79.9 ps, 488.9 to 568.8 ps (limit 100 ps)
   PASS func_FF hold: WNS 4.2 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF skew: 54.6 ps, 310.3 to 364.9 ps (limit 100 ps)

The SRAM clock pins arrive at 488.9 to 502.8 ps, 495.5 ps on average
(release 1.4: 495.8 ps; fourth run 503.6 ps), and the skew leaves 20.1 ps
of the 100 ps. The latest sinks are each quadrant's ``rd_valid_q[1]``
(568.4 to 568.8 ps), the earliest the data arrays. This is a run on a
copy, not a build from synthesis. ``signoff run signoff/l1d.toml --only
clocks,slack,electrical`` on that top passed all three (16, 36 and 13
items; setup +15.5 ps, hold +5.9 ps), the clock pin slew at TT with it.
Flat timing in the shift mode and the rest of sign-off were not run on it,
and no release run has built this clock stage.

SRAM arrival: release 1.6
-------------------------

The release run of release 1.6 (run record Release run, section Release
1.6) built the top from synthesis with the clock stage of 430ac62 and the
quadrant as in the fourth run. The quadrant's SRAMs stood as in that run.
At the top's clock stage the quadrants' clock pins were estimated at 278.8
to 279.5 ps at SS, earlier than in the trial above, but the top's final
report puts them at 294.2 to 297.1 ps. Flat timing put the SRAM clock pins
at 500.9 to 517.4 ps, 508.9 ps on average, with a skew of 92.9 ps at SS.
The shift of about 16 ps between the clock stage and the final top was not
read. This is the fifth release run to miss the arrival together with
sign-off at both levels, so the target stays in the pending list with
release 1.5's 502.7 ps as the best signed-off figure.

Open
----

- The skew across both levels leaves 2.6 ps of the 100 ps at SS in the
  second release run, not the 5 ps aimed at. Its ends are the earliest
  data array (478.4 ps in flat timing) and each quadrant's
  ``rd_valid_q[0]`` (575.8 ps). Two ways to widen the margin were looked
  at after that run, and the second was built:

  - SRAMs later. Trial 7 above gave the root the masters down to BUFx2
    with ``sram_lead`` 29. Near 30 ps the masters give leads of 33.0 and
    31.4 ps only, the next being 22.6 and 21.4 ps, so the stage took BUFx5
    and put the SRAMs about 1 ps later than trial 6 (mean 191.8 against
    190.9 ps, earliest 186.6 against 185.6 ps). That would leave about
    3.6 ps of skew; the lead stays 33 ps.
  - ``rd_valid_q[0]`` earlier. The ECO step that tries a late capture
    without its buffer chain (``bypass_late_chain``, section Late capture
    without its buffer chain) took out ``rd_valid_q[0]``'s BUFx12 in the
    fourth release run and in release 1.6, and the quadrant's own spread at
    SS fell from 90.4 to 76.4 ps.

- The plan asks for the SRAM clock arrival at SS of release 1.4. Flat
  timing of release 1.5 puts the SRAM clock pins at 502.7 ps on average
  (release 1.4: 495.8 ps), the earliest at 489.5 ps (488.2 ps). In the
  release's routed quadrant at SS, read with its SPEF in a session of its
  own, the tag arrays arrive at 201.2 and 201.8 ps and the data arrays'
  read clocks from 202.5 ps (``u_channel_even/u_way1_bank2``) to 219.2 ps
  (``u_channel_odd/u_way1_bank0``): in each channel the middle banks,
  nearest the channel's driver, come first, and the odd channel trails the
  even one by 3 to 5 ps. The register mean is 238.6 ps. The mean of all
  SRAMs is 208.9 ps against release 1.4's 206.4 ps in the quadrant's own
  report, so by difference most of the shift comes before the quadrant's clock pin.
  In flat timing the earliest sink is an SRAM (489.5 ps) and the latest a
  register of the top (582.9 ps), so moving every SRAM 6.9 ps earlier
  would take the skew at SS from 93.4 to about 100.3 ps. Bringing only the
  data arrays to the earliest data array's arrival (202.5 ps) would lower
  the quadrant's SRAM mean by about 6.5 ps and leave the earliest sink
  where it is; that is the figure worked out here, not a run. No attempt
  to close it has run through route.
- A trial at the clock stage hung each channel's gates in two groups along
  the channel, each from a driver of its own at the group's centre fed
  from the root (``sram_gate_groups`` set to 2 in the block's clock
  settings; unset, the stage wrote a database byte for byte equal to
  release 1.5's from the same placed quadrant). On a copy of
  release 1.5's placed quadrant, the clock stage's estimate at SS put the
  SRAM clock pins at 207.7 to 212.9 ps, against 194.6 to 209.5 ps for
  release 1.5's own clock stage, so the spread fell from 14.9 to 5.2 ps,
  but the mean rose from 203.2 to 210.3 ps: the tag chain put the tag
  arrays 5.4 ps after the data arrays' mean with four delay buffers, and
  the group drivers then took BUFx8, which brought the earliest data array
  (208.6 ps) closest to them. With BUFx12 the data arrays started at
  203.9 ps. The trial was not routed.

- B's second repair round reported 56 cells changed and 0 nets routed
  again, although its router then started from 314 violations and ended
  with 0. The release run's quadrant reported the same for its second
  repair round and its ECO (40 and 117 cells, 0 nets). The count is that
  of nets whose wires ``edit_finish`` (``flow/lib/incremental.tcl``) takes
  off itself; nets that the edits had already left without a wire were
  routed but not counted. The summary now counts them too. Run again on
  release 1.5's routed quadrant (first run) at four threads, the first
  round reported 230 cells, 385 nets routed again and 100 without a wire,
  the second 40 cells, 0 nets routed again and 93 without a wire, with
  slacks equal to the release run's at eight threads.
