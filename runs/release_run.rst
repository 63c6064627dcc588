Release run
===========

Release 1.0 is commit 9262536. It was built and judged by one
``make THREADS=8 signoff`` in a fresh clone of that commit, with ``build/``
linked to an empty folder outside the checkout and an empty ``HOME``. The
command rebuilt the quadrant and the top from synthesis to GDS, ECO stage
included, wrote the hand-off views, and then ran ``scripts/ci_checks.sh
signoff``. It started at 01:30 and ended at 04:51 UTC, 201 minutes in all. Every
slack rests on the typical-only SRAM views, so all figures are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to placement
     - clock tree and global route
     - detailed route
     - repair rounds and ECO
     - final, GDS and views
   * - ``l1d_quad``
     - 2 min
     - 5 min
     - 18 min
     - 24 min
     - 4 min
   * - ``l1d``
     - 4 min
     - 6 min
     - 22 min
     - 46 min
     - 13 min

The quadrant's ECO added 65 hold cells (``cells added or resized 65, nets
routed again 0, detailed route violations 0``). The top's ECO found 204
endpoints under its hold margin against the core inputs' earlier delay and
inserted 184 hold buffers (``cells added or resized 211, nets routed again
0, detailed route violations 0``).

Verdicts of the run
-------------------

::

   FAIL signoff_quad (579 s)
   FAIL signoff_top (1167 s)
   PASS flat_timing (315 s)
   PASS flat_excerpts (1 s)
   PASS handoff_sdc (74 s)
   PASS handoff_check (137 s)
   PASS handoff_check_selftest (92 s)
   FAIL model_vs_flat (168 s)
   PASS budgets (146 s)
   PASS scan_shift_quad (90 s)
   PASS scan_shift_top (643 s)
   PASS four_state (1 s)
   PASS targets (16 s)
   failed: signoff_quad signoff_top model_vs_flat
   10 passed, 3 failed

   SIGNOFF FAIL l1d_quad (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL l1d (not signed off): 25 passed; failed: ir, slack, record; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults
   SCAN-SHIFT PASS: 8 chains, 566 shift cycles
   SCAN-SHIFT PASS: 40 chains, 1140 shift cycles
   PASS ir VDD: 0.44% in l1d_quad + 1.39% in l1d = 1.83% (limit 3%)
   PASS ir VSS: 0.42% in l1d_quad + 1.34% in l1d = 1.76% (limit 3%)

Both whole sign-off runs failed in the release run only on rows of
``signoff/pending`` that nothing fails under any more (the quadrant's clock
pin slew and slew rows, the top's IR drop and hold rows) and on the figures
recorded from the first pass. The whole sign-off of each level was then
repeated with ``--record`` on the same build folder, in a checkout of commit
8ae0f9e (which differs from 9262536 only in documents and run records) with
the sign-off rows of the pending list as commit 2c199f9 holds them:

::

   SIGNOFF OPEN l1d_quad (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN l1d (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The open items:

::

   fail setup/func/SS: -0.002821 ns (at least 0), wr_valid to u_port_gate.u_icg/ENA; 1 of 6459 endpoints miss
   fail slew/func/SS: 7 pins over; worst _20618_/Y 0.345 ns (at most 0.32), _20646_/Y 0.3421 ns (at most 0.32)

Flat timing passed all 28 checks, and the model comparison failed:

::

   FLAT TIMING PASS: 28 checks in 4 sessions
   SS setup input: 20 paths, difference from -32.3 to 8.5 ps, 15 beyond 5 ps
   SS hold output: 20 paths, difference from 15.0 to 18.4 ps, 20 beyond 5 ps
   MODEL VS FLAT FAIL: 76 of 160 paths within 5 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (quadrant 9bbc4ae, top second build)
     - release 1.0
   * - quadrant setup at SS, hold at FF
     - +25.3 ps, +6.1 ps
     - -2.8 ps, +6.0 ps
   * - quadrant clock pin slew at TT
     - 152.3 ps on 49 pins
     - 48.0 ps
   * - quadrant pins over the slew limit
     - 13
     - 0
   * - top setup at SS, hold at FF
     - +1.9 ps, -9.8 ps
     - +15.6 ps, +6.1 ps
   * - top pins over the slew limit
     - 13, worst 349.3 ps
     - 7, worst 345.0 ps
   * - top IR drop, VDD and VSS
     - 3.38%, 2.97% (SRAMs at 7.7 mW)
     - 1.39%, 1.34%
   * - flat setup at SS, hold at FF
     - -25.3 ps, -2.3 ps
     - +15.7 ps, +6.0 ps
   * - flat skew at SS and FF
     - 120.1 ps, 88.0 ps
     - 65.7 ps, 50.5 ps
   * - flat insertion at SS and FF
     - 573 ps, 377 ps
     - 560.2 ps, 368.0 ps
   * - power at TT, quadrant and top
     - 144.9 mW, 588.0 mW
     - 90.9 mW, 372.2 mW

The quadrant's setup figure is not comparable with the first pass: its
inputs are now timed against the spine's real arrivals, which the former
budgets of 20 and 778 ps hid. The power figures fell because sign-off no
longer adds 3 mW to each SRAM's own figure.

Not run or not judged
---------------------

* ``signoff run --release`` was not run, since neither level passes.
* The DRC deck ran on 36 of the quadrant's 165 windows and 172 of the top's
  858, as sign-off samples them.
* The typical-only SRAM views serve every corner, with a 10% derate.
* While the run's own sign-off steps went on, the whole sign-off of each
  level, flat timing, the top's scan flush and the target scripts were also
  run once on the same build folder from the second checkout, with output
  folders of their own, to write the documents early. Their figures equal
  the run's own (the flat timing summaries are identical line for line).

Release 1.1
-----------

Release 1.1 is commit c04f82e, built and judged by one ``make THREADS=7
signoff`` in a fresh clone with ``build/`` linked to an empty folder outside
the checkout and an empty ``HOME``, from 11:40 to 17:02 UTC, 321 minutes.
The step verdicts of ``scripts/ci_checks.sh signoff``:

::

   FAIL flat_timing (524 s)
   PASS flat_excerpts (2 s)
   PASS handoff_sdc (104 s)
   PASS handoff_check (212 s)
   PASS handoff_check_selftest (98 s)
   FAIL model_vs_flat (224 s)
   FAIL budgets (288 s)
   PASS scan_shift_quad (214 s)
   PASS scan_shift_top (1570 s)
   PASS four_state (2 s)
   FAIL signoff_quad (557 s)
   FAIL signoff_top (2072 s)
   PASS targets (41 s)
   SIGNOFF FAIL l1d_quad (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL l1d (not signed off): 27 passed; failed: electrical; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The budget tables failed only because they started before the top's
sign-off run had written its report (fixed in commit 3cb2e8e). ``make budgets`` was run
again on the same build after both sign-off runs had ended and passed; the
tables in Diamantina-L1D Budgets and the flat timing excerpts now come from
this release. Both sign-off runs failed in part on pending rows that nothing
fails under any more, and were not repeated with the updated list.

Release 1.6
-----------

Release 1.6 carries the register block's reset change (run record Register
block resets) and the clock and ECO changes made after release 1.5 (run
record Quadrant with gated array clocks). It was built by one
``SIGNOFF_RECORD=1 make THREADS=8 signoff`` in a fresh clone of commit
dd1e2b1 with an empty ``HOME``, its ``build/`` linked to an empty folder
under ``/var/cache``, from 03:23 to 06:50 UTC on 2026-12-25 (207 minutes),
with no other flow beside it. Make built both levels from synthesis. Only
the top's sign-off failed, on the clock pin slew at TT. The clone was then
moved to commit f8b73ae, whose top ECO splits the leaf behind that failure,
and the same command, run again in the same build folder from 07:00 to
07:51, ran the top again from its ECO stage and every check after it. The
quadrant's stamps were unchanged, so its databases are those of the first
pass. Commits a38d89a, 329bc72 and b160e5e, also in the second pass,
change only documents, the reason of a crossing entry in the top's sign-off
configuration, the bench and the README. All slacks rest on the
typical-only SRAM views and are estimates.

Stages of the first pass, from the times at which each stage's log was last
written:

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to placement
     - clock tree and global route
     - detailed route
     - repair rounds and ECO
     - final, GDS and views
   * - ``l1d_quad``
     - 2 min
     - 6 min
     - 23 min
     - 35 min
     - 16 min
   * - ``l1d``
     - 3 min
     - 27 min
     - 25 min
     - 31 min
     - 8 min

The checks took 31 minutes. The quadrant came out exactly as in the fourth
run of release 1.5 (setup +10.9 ps, hold +5.3 ps at SS and +4.1 ps at FF in
its final report), since none of its inputs had changed. Both global
routes had no overflow and every detailed route ended with no violation.

First pass
~~~~~~~~~~

15 of 16 steps passed. Flat timing passed 28 of 28 checks, with a skew of
82.5 ps at SS. The top's sign-off failed on one item::

   fail slew/func/TT: 63.226 ps (at most 60), u_write_through_queue.tail_be[5]_reg/CLK; 9 of 3993 pins over
   SIGNOFF FAIL l1d (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The nine pins are on the leaf ``clknet_leaf_4_u_write_through_queue.tail_clk``.
Read from the routed top with sign-off's TT parasitics, its driver stands
at (136.1, 274.1) um beside 11 of its 20 registers, and the other nine
stand about 43 um above it, at y = 316 to 318 um. The ECO's clock slew step
had found a pin over 60 ps at SS and made the BUFx8 a BUFx12
(``eco clock slew: clkbuf_leaf_4_u_write_through_queue.tail_clk
BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L``). On that wire a BUFx16f gives
60.7 ps and a BUFx24 59.9 ps, so no driver clears it.

Commit f8b73ae gives the nine registers a BUFx12 of their own at their
centre, for any leaf whose slow registers stand more than 20 um from its
driver::

   eco clock split: clkbuf_leaf_4_u_write_through_queue.tail_clk, 9 of 20 loads farther than 20 um, buffered at (136.4, 316.7)
   eco clock split: 1 clock nets split
   eco clock slew: 0 clock drivers swapped

Second pass
~~~~~~~~~~~

The step verdicts::

   PASS flat_timing (273 s)
   PASS flat_excerpts (1 s)
   PASS handoff_sdc (59 s)
   PASS handoff_check (125 s)
   PASS handoff_check_selftest (63 s)
   PASS model_vs_flat (145 s)
   PASS top_model_hold (80 s)
   PASS top_model_hold_selftest (72 s)
   PASS scan_shift_quad (104 s)
   PASS sram_gates (6 s)
   PASS scan_shift_top (689 s)
   PASS four_state (1 s)
   PASS signoff_quad (290 s)
   PASS signoff_top (880 s)
   PASS budgets (113 s)
   PASS targets (19 s)
   16 passed, 0 failed
   SIGNOFF PASS l1d_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS: 28 checks in 4 sessions
   MODEL VS FLAT PASS: 160 of 160 paths within 5 ps
   TOP MODEL HOLD PASS: 2763 of 2763 outputs no later than the top's timing
   SCAN-SHIFT PASS: 8 chains, 566 shift cycles
   PASS ir VDD: 0.37% in l1d_quad + 1.56% in l1d = 1.92% (limit 3%)
   PASS ir VSS: 0.36% in l1d_quad + 1.23% in l1d = 1.59% (limit 3%)

The self-tests failed on their bad inputs, as they must (``TOP MODEL HOLD
FAIL: 0 of 2763 outputs no later than the top's timing``, ``SRAM GATES
FAIL: 1 faults in build/checks/sram_gates/flop_behind_gate.v``). The
figures of the two sign-off runs::

   l1d_quad: synth_cells=14313 die_area_um2=14071 cell_area_um2=2139.9 power_mw=87.785 period_ns=1.111 setup_slack_ns=0.009892 hold_slack_ns=0.001667 timed_endpoints=14038
   l1d: synth_cells=15646 die_area_um2=82101 cell_area_um2=3165.4 power_mw=359.65 period_ns=1.111 setup_slack_ns=0.012916 hold_slack_ns=0.001085 timed_endpoints=21498

The top's clock pin slew at TT is now 45.0 ps. Flat timing at SS and FF
in the functional mode (the shift mode gives the same insertion, skew and
hold)::

   PASS func_SS setup: WNS 9.6 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 9.8 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 500.9, mean 550.5, max 593.8 ps at u_write_through_queue.tail_be[5]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_SS skew: 92.9 ps, 500.9 to 593.8 ps (limit 100 ps)
   PASS func_FF hold: WNS 1.1 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF skew: 61.5 ps, 318.2 to 379.7 ps (limit 100 ps)

The split buffer put the nine registers about 20 ps later at SS: they are
now the latest sinks across both levels (593.1 to 593.8 ps), 6.2 ps under
the insertion limit, the skew leaves 7.1 ps of the 100 ps (first pass:
82.5 ps), and the worst hold at FF, 1.1 ps, is the path from
``u_gather_buffer`` into ``u_write_through_queue.tail_data[221]_reg``. The
ECO times the new net without parasitics, so it saw neither. Feeding the
far group from the leaf's own feed, beside the leaf buffer, would keep them
near the other registers; that was not built.

The SRAM clock pins arrive at 500.9 to 517.4 ps at SS, 508.9 ps on average,
which misses the arrival of release 1.4 (495.8 ps) that the plan asks for.
Inside each quadrant they stand as in the fourth run. The quadrants' clock
pins arrive at 294.2 to 297.1 ps at SS in the top's final report, against
279.2 ps at its clock stage's estimate, so most of the shift comes from the
top's tree after its clock stage; the cause was not read.

After the run, ``signoff run --release`` of each level ran in the same
clone on the same build, with the figures that the run had just recorded
and the locked limits beside the clone (07:51 UTC, both at once, each with
an ``--out`` of its own):

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.5, fourth run
-----------------------

A fourth release run, of commit 5e9a1a3, in the same way: one
``SIGNOFF_RECORD=1 make THREADS=8 signoff`` in a fresh clone with an empty
``HOME``, its ``build/`` linked to an empty folder under ``/var/cache`` and
the locked limits beside the clone, from 14:18 UTC on 2026-12-24. The
machine had been replaced, so no earlier build was at hand. It adds the
quadrant ECO's step that takes a late capture's buffer out (run record
Quadrant with gated array clocks, section Late capture without its buffer
chain) and a top clock stage that measures a buffer for outlying sinks
whose leaf kept no register against the registers below the leaf's feed.
A CI dry run and, from 17:06, a trial of the top's stages after placement
on a copy of this run's placed top ran beside it at six threads, so its
stage times are longer than those of the runs before (the top's detailed
route took about 60 minutes against 25).

The quadrant came out as described in the run record Quadrant with gated
array clocks, section SRAM arrival: fourth release run: setup +10.9 ps and
hold +5.3 ps at SS in its final report, ``rd_valid_q[0]`` without its
buffer, its own spread 76.4 ps at SS. The top's clock stage hung its
buffers for outlying sinks in series, and did not measure five of them.

Flat timing of the run passed 28 of 28 checks; at SS in both modes::

   PASS func_SS setup: WNS 13.0 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 21.3 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 486.8, mean 542.9, max 577.9 ps at u_quad3/rd_valid_q[1]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_SS skew: 91.1 ps, 486.8 to 577.9 ps (limit 100 ps)
   PASS func_FF hold: WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF skew: 59.1 ps, 311.1 to 370.2 ps (limit 100 ps)

The skew leaves 8.9 ps of the 100 ps at SS. Its ends are the top's
``u_write_through_queue.tail_data`` registers (486.8 ps) and each
quadrant's ``rd_valid_q[1]`` (575.7 to 577.9 ps). The SRAM clock pins
(the 136 macro pins of the flat clock report) arrive at 496.1 to 511.7 ps,
503.6 ps on average: later than in the third run (482.0 ps) and than
release 1.4 (495.8 ps), so this run misses the SRAM arrival that the plan
asks for. Inside each quadrant the SRAMs stand as in the third run (197.7 ps
on average in the final report), so the shift comes before the quadrants'
clock pins, from the top's tree; why the top's tree put those pins later
was not read before this record was written. In the top's own final
report at SS the quadrant clock pins arrive at 289.6 to 291.6 ps.

The run ended at 20:54 UTC (396 minutes, with the other jobs beside it).
The step verdicts::

   PASS flat_timing (586 s)
   PASS flat_excerpts (2 s)
   PASS handoff_sdc (141 s)
   PASS handoff_check (227 s)
   PASS handoff_check_selftest (119 s)
   PASS model_vs_flat (237 s)
   PASS top_model_hold (99 s)
   PASS top_model_hold_selftest (157 s)
   PASS scan_shift_quad (300 s)
   PASS sram_gates (16 s)
   PASS scan_shift_top (1724 s)
   PASS four_state (1 s)
   PASS signoff_quad (703 s)
   FAIL signoff_top (2167 s)
   PASS budgets (184 s)
   PASS targets (27 s)
   15 passed, 1 failed
   SIGNOFF PASS l1d_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL l1d (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   MODEL VS FLAT PASS: 160 of 160 paths within 5 ps
   TOP MODEL HOLD PASS: 2763 of 2763 outputs no later than the top's timing
   PASS ir VDD: 0.37% in l1d_quad + 1.28% in l1d = 1.65% (limit 3%)
   PASS ir VSS: 0.36% in l1d_quad + 1.27% in l1d = 1.63% (limit 3%)

The top failed its clock check on the clock pin slew at TT::

   fail slew/func/TT: 60.81 ps (at most 60), u_response.track_replay[6]_reg/CLK; 4 of 3993 pins over
   fail slew/shift/TT: 60.81 ps (at most 60), u_response.track_replay[6]_reg/CLK; 4 of 3993 pins over

These four pins are the sinks of ``clock_far_1``, the last of the four
buffers in series, which the clock stage had kept beside the leaf, at the
far end of the wire from its registers (sink slew 40.7 ps at the stage's
estimate). The figures of the two sign-off runs::

   l1d_quad: synth_cells=14313 die_area_um2=14071 cell_area_um2=2139.9 power_mw=87.785 period_ns=1.111 setup_slack_ns=0.009892 hold_slack_ns=0.001667 timed_endpoints=14038
   l1d: synth_cells=15733 die_area_um2=82101 cell_area_um2=3149 power_mw=359.57 period_ns=1.111 setup_slack_ns=0.022725 hold_slack_ns=0.005186 timed_endpoints=21498

``signoff run --release`` was not run, since the top failed. Release 1.5
stays the first run's commit 059f1ae; the figures of ``runs/signoff.csv``
stay the first run's, and the clone's regenerated budgets and excerpts were
not copied.

Release 1.5, third run (no release)
-----------------------------------

A third release run, of commit 5b0c9ad, in the same way: one
``SIGNOFF_RECORD=1 make THREADS=8 signoff`` in a fresh clone with an empty
``HOME``, its ``build/`` linked to an empty folder under ``/var/cache`` and
the locked limits beside the clone, from 10:33 to 13:42 UTC on 2026-12-24
(189 minutes). It adds to the second run's trees the ECO step that buffers
nets that repair re-buffers (run record Quadrant with gated array clocks,
section ECO for nets that repair re-buffers). Make built both levels from
synthesis. No file of the clone changed during the run and no other make
ran in its build folder; the machine ran trials on copies in folders of
their own beside it. All slacks rest on the typical-only SRAM views and
are estimates.

Stages, from the times at which each stage's log was last written:

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to placement
     - clock tree and global route
     - detailed route
     - repair rounds and ECO
     - final, GDS and views
   * - ``l1d_quad``
     - 2 min
     - 7 min
     - 23 min
     - 38 min
     - 15 min
   * - ``l1d``
     - 4 min
     - 6 min
     - 25 min
     - 33 min
     - 7 min

The quadrant came out as the copy of the second run's repaired quadrant
that was run through the new ECO before (its final netlist is the same to
the byte). The step verdicts::

   FAIL flat_timing (280 s)
   PASS flat_excerpts (0 s)
   PASS handoff_sdc (57 s)
   PASS handoff_check (118 s)
   PASS handoff_check_selftest (61 s)
   PASS model_vs_flat (128 s)
   PASS top_model_hold (82 s)
   PASS top_model_hold_selftest (80 s)
   PASS scan_shift_quad (99 s)
   PASS sram_gates (6 s)
   PASS scan_shift_top (593 s)
   PASS four_state (1 s)
   PASS signoff_quad (295 s)
   PASS signoff_top (894 s)
   PASS budgets (99 s)
   PASS targets (14 s)
   15 passed, 1 failed
   SIGNOFF PASS l1d_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING FAIL: 2 of 28 checks failed, 28 expected
   MODEL VS FLAT PASS: 160 of 160 paths within 5 ps
   TOP MODEL HOLD PASS: 2763 of 2763 outputs no later than the top's timing
   PASS ir VDD: 0.37% in l1d_quad + 1.39% in l1d = 1.76% (limit 3%)
   PASS ir VSS: 0.36% in l1d_quad + 1.29% in l1d = 1.64% (limit 3%)

Both levels passed sign-off. Flat timing failed on the skew at SS, in both
modes:

::

   PASS func_SS setup: WNS 11.7 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 15.1 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 474.3, mean 528.5, max 575.4 ps at u_response.parity_event[1]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   FAIL func_SS skew: 101.1 ps, 474.3 to 575.4 ps (limit 100 ps)
   PASS func_FF hold: WNS 1.2 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF insertion: min 299.4, mean 340.3, max 373.3 ps at u_response.parity_event[1]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_FF skew: 73.9 ps, 299.4 to 373.3 ps (limit 100 ps)

The SRAM clock pins arrive at 474.3 to 490.4 ps at SS, 482.0 ps on average
(release 1.4: 495.8 ps; the second run: 486.2 ps), and each quadrant's own
sinks span 94.5 ps. The latest sinks are now registers of the top again,
``u_response.parity_event[1]`` at 575.4 ps and ``track_replay[0]`` to
``[6]`` at 574.0 to 574.2 ps, six registers behind one buffer for
outlying clock sinks (``clock_far_10``). The top's clock stage never
measured that buffer and left it beside its registers; the cause was read
only in the fourth run's placed top, where such buffers hung in series
(run record Quadrant with gated array clocks, sections SRAM arrival:
third release run and SRAM arrival: fourth release run). In the top's own final report at SS its
registers arrive at 473.4 to 540.9 ps (second run: to 532.1 ps).

The figures of the two sign-off runs:

::

   l1d_quad: synth_cells=14313 die_area_um2=14071 cell_area_um2=2140.1 power_mw=87.792 period_ns=1.111 setup_slack_ns=0.012775 hold_slack_ns=0.003917 timed_endpoints=14038
   l1d: synth_cells=15733 die_area_um2=82101 cell_area_um2=3143.3 power_mw=359.59 period_ns=1.111 setup_slack_ns=0.014743 hold_slack_ns=0.00116 timed_endpoints=21498

The worst slew at SS is 318.4 ps in the quadrant
(``u_channel_even/_3120_/B3``) and 317.4 ps at the top (limit 320); the
top's clock pin slew at TT is 50.0 ps. The top's hold at FF is 1.2 ps in
its own sign-off and in flat timing. ``signoff run --release`` was not
run, since flat timing failed. Release 1.5 stays the first run's commit
059f1ae; the figures of ``runs/signoff.csv`` stay the first run's.

Release 1.5, second run (not signed off)
----------------------------------------

A second release run, of commit 751b89a, in the same way as the first
(below): one ``SIGNOFF_RECORD=1 make THREADS=8 signoff`` in a fresh clone
with an empty ``HOME``, its ``build/`` linked to an empty folder under
``/var/cache`` and the locked limits beside the clone, from 05:29 to
08:45 UTC on 2026-12-24 (196 minutes). It builds the clock trees that
bring the SRAMs to release 1.4's arrival (run record Quadrant with gated
array clocks, sections SRAM arrival). Make built both levels from
synthesis. No file of the clone changed during the run, and no other make
ran in its build folder. All slacks rest on the typical-only SRAM views and
are estimates.

Stages, from the times at which each stage's log was last written:

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to placement
     - clock tree and global route
     - detailed route
     - repair rounds and ECO
     - final, GDS and views
   * - ``l1d_quad``
     - 2 min
     - 8 min
     - 26 min
     - 38 min
     - 16 min
   * - ``l1d``
     - 3 min
     - 6 min
     - 22 min
     - 37 min
     - 8 min

The step verdicts::

   PASS flat_timing (262 s)
   PASS flat_excerpts (1 s)
   PASS handoff_sdc (57 s)
   PASS handoff_check (105 s)
   PASS handoff_check_selftest (62 s)
   PASS model_vs_flat (137 s)
   PASS top_model_hold (75 s)
   PASS top_model_hold_selftest (77 s)
   PASS scan_shift_quad (105 s)
   PASS sram_gates (5 s)
   PASS scan_shift_top (706 s)
   PASS four_state (1 s)
   FAIL signoff_quad (319 s)
   FAIL signoff_top (842 s)
   PASS budgets (128 s)
   PASS targets (17 s)
   SIGNOFF FAIL l1d_quad (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL l1d (not signed off): 27 passed; failed: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing passed 28 of 28 checks, with the SRAM clock pins at 486.2 ps on
average at SS (release 1.4: 495.8 ps; the first run: 502.7 ps) and a skew
of 97.4 ps at SS and 67.3 ps at FF. The quadrant's model against flat
timing passed 160 of 160 paths, and hold read from the top's models 2,763
of 2,763 outputs. Sign-off failed on slew at both levels: in the quadrant
96 pins of two way select nets that its ECO re-buffered without
parasitics (478.1 ps at SS), at the top 23 scan enable pins at FF only
(336.7 ps); the top's levels check failed with the quadrant. The top's
power at TT on the workload run was 359.6 mW as counted (the first run:
359.7 mW). ``signoff run --release`` was not run. Release 1.5 stays the
first run's commit 059f1ae; the figures of ``runs/signoff.csv`` stay
the first run's.

Release 1.5
-----------

Release 1.5 is commit 059f1ae. It gates the data arrays' clocks (Design
Specification, Clocking and Power; run record Quadrant with gated array
clocks). Its design and flow files are those of commit 9c96d07. It was
built and judged by one ``SIGNOFF_RECORD=1 make THREADS=8 signoff`` in a
fresh clone of 9c96d07 with an empty ``HOME``, its ``build/`` linked to an
empty folder under ``/var/cache`` and the locked limits beside the clone,
from 00:16 to 03:37 UTC on 2026-12-24 (201 minutes). Make built both levels
from synthesis. At 02:57, while the top's ECO ran and before the sign-off
step began, the clone was moved to commit 059f1ae, which changes only a run
record and the pending list (the rows of the quadrant's slew pin, of its
recorded figures and of the top); no file that make reads changed. No
other make ran in the build folder during the run. All slacks rest on the
typical-only SRAM views and are estimates.

An earlier release run of commit 7323d85, in the same way, was stopped in
the quadrant's ECO at 00:10, since the quadrant before its ECO had the pin
over the slew limit that the ECO of that commit could not clear (run record
Quadrant with gated array clocks, section Long wire split in the ECO).

Stages, from the times at which each stage's log was last written:

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to placement
     - clock tree and global route
     - detailed route
     - repair rounds and ECO
     - final, GDS and views
   * - ``l1d_quad``
     - 2 min
     - 7 min
     - 19 min
     - 33 min
     - 15 min
   * - ``l1d``
     - 3 min
     - 5 min
     - 21 min
     - 52 min
     - 9 min

The project's checks and the two sign-off runs then took 33 minutes. Both
global routes had no overflow and every detailed route ended with no
violation. The quadrant's ECO patched 108 inputs under its hold margin,
split two long wires (``_08878_/B`` at 422.0 ps and ``_10375_/B`` at
354.4 ps before it) and swapped one register in its slew rounds (``cells
added or resized 117``). The top's first repair round stopped on DRT-1231
at ``u_response.g_port[0].data[218]_reg`` and passed when
``flow/lib/route_retry.sh`` ran it again in a new session. The top's ECO
added or resized 176 cells.

The step verdicts:

::

   PASS flat_timing (293 s)
   PASS flat_excerpts (1 s)
   PASS handoff_sdc (61 s)
   PASS handoff_check (119 s)
   PASS handoff_check_selftest (68 s)
   PASS model_vs_flat (153 s)
   PASS top_model_hold (88 s)
   PASS top_model_hold_selftest (100 s)
   PASS scan_shift_quad (124 s)
   PASS sram_gates (4 s)
   PASS scan_shift_top (814 s)
   PASS four_state (1 s)
   PASS signoff_quad (298 s)
   PASS signoff_top (1033 s)
   PASS budgets (137 s)
   PASS targets (20 s)
   16 passed, 0 failed
   SIGNOFF PASS l1d_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS: 28 checks in 4 sessions
   MODEL VS FLAT PASS: 160 of 160 paths within 5 ps
   TOP MODEL HOLD PASS: 2763 of 2763 outputs no later than the top's timing
   SRAM GATES PASS: every data array clock pin has its own gate, and the gates clock nothing else
   SCAN-SHIFT PASS: 8 chains, 566 shift cycles
   SCAN-SHIFT PASS: 40 chains, 1140 shift cycles
   FOUR-STATE PASS: 32 control outputs known for 528 clk and 294 hclk cycles after reset
   PASS ir VDD: 0.37% in l1d_quad + 1.33% in l1d = 1.70% (limit 3%)
   PASS ir VSS: 0.36% in l1d_quad + 1.19% in l1d = 1.54% (limit 3%)

The self-tests in the list each failed on their bad input, as they must:
``SRAM GATES FAIL: 1 faults in build/checks/sram_gates/flop_behind_gate.v``
and ``TOP MODEL HOLD FAIL: 0 of 2763 outputs no later than the top's
timing`` on the late model read as its own early library.

The figures of the two sign-off runs:

::

   l1d_quad: synth_cells=14313 die_area_um2=14071 cell_area_um2=2138.9 power_mw=87.793 period_ns=1.111 setup_slack_ns=0.010359 hold_slack_ns=0.005572 timed_endpoints=14038
   l1d: synth_cells=15733 die_area_um2=82101 cell_area_um2=3182.7 power_mw=359.72 period_ns=1.111 setup_slack_ns=0.01242 hold_slack_ns=0.006064 timed_endpoints=21498

Power at the typical corner on the workload run, from the two runs'
reports (``macro_power_mw`` and ``clock_power_mw``):

::

   l1d_quad  power 87.793 mW   macro 81.762 mW (54 mW of it added for the drop)   clock 1.221 mW   rest 4.810 mW
   l1d       power 359.721 mW  macro 351.170 mW (four quadrants, 216 mW added)   clock 1.953 mW   rest 6.597 mW

Without the 216 mW that sign-off adds for the drop, the cache draws
143.7 mW (target 200 mW; release 1.4 372.4 mW, counted without any power
added). The quadrant's clock pin slew at TT is 37.5 ps, its skew 66.4 ps,
its port registers' skew 36.1 ps and its worst slew at SS 315.7 ps. The
top's clock pin slew at TT is 50.3 ps, its port registers' skew 22.0 ps
and its worst slew at SS 317.9 ps.

Flat timing passes all 28 checks:

::

   PASS func_SS setup: WNS 6.9 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 6.8 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 489.5, mean 537.1, max 582.9 ps at u_response.track_replay[1]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_SS skew: 93.4 ps, 489.5 to 582.9 ps (limit 100 ps)
   PASS func_FF hold: WNS 6.1 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF insertion: min 316.3, mean 347.2, max 382.2 ps at u_response.track_replay[1]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_FF skew: 65.9 ps, 316.3 to 382.2 ps (limit 100 ps)

The skew at SS leaves 6.6 ps of the 100 ps. The SRAM clock pins arrive at
489.5 to 514.8 ps at SS, 502.7 ps on average (release 1.4: 488.2 to 504.1
ps, 495.8 ps). The latest sink is now a register of the top's own
(``u_response.track_replay[1]_reg``), and each quadrant's sinks span 489.5
to 569.9 ps. The model comparison passes with differences of -2.7 to
+3.6 ps. Read from the top's models with their early libraries, hold at
the top's 921 outputs is 8.4 to 29.3 ps earlier than the top's own timing
at SS and 4.2 to 15.9 ps earlier at FF.

After the run, ``signoff run --release`` of each level ran in the same
clone on the same build (03:40 to 04:00 UTC, both at once, each with an
``--out`` of its own), with the figures that the run had just recorded, so
the record check compared them:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The pending list of 059f1ae still held rows of the project's own (flat
timing, the model comparison, scan shift and hold of the top's models, the
power target and the release) that neither run reads; the commit after the
release takes them out, since the run passed each of them.

Release 1.4
-----------

Release 1.4 is commit db00125. It adds the trim of the quadrant's late
captures to the quadrant's ECO stage (run record Quadrant closure: late
captures trimmed after route). It was built and judged by one
``SIGNOFF_RECORD=1 make THREADS=8 signoff`` in a fresh clone of db00125
with an empty ``HOME``, its ``build/`` linked to a copy of release 1.3's
build folder under ``/var/cache`` and the locked limits beside the clone,
from 05:13 to 07:44 UTC on 2026-12-23 (151 minutes). Make found the
quadrant up to date by content up to its repair stages, ran its ECO stage
and every later stage, and then built the top from synthesis, since the
quadrant's models and the top's constraints (commit b9cd826) had changed.
No other make ran in the build folder during the run. All slacks rest on
the typical-only SRAM views and are estimates.

The step verdicts:

::

   PASS flat_timing (352 s)
   PASS flat_excerpts (1 s)
   PASS handoff_sdc (94 s)
   PASS handoff_check (156 s)
   PASS handoff_check_selftest (93 s)
   PASS model_vs_flat (204 s)
   PASS scan_shift_quad (135 s)
   PASS scan_shift_top (875 s)
   PASS four_state (1 s)
   PASS signoff_quad (338 s)
   PASS signoff_top (1186 s)
   PASS budgets (117 s)
   PASS targets (17 s)
   13 passed, 0 failed
   SIGNOFF PASS l1d_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS: 28 checks in 4 sessions
   MODEL VS FLAT PASS: 160 of 160 paths within 5 ps
   SCAN-SHIFT PASS: 8 chains, 566 shift cycles
   SCAN-SHIFT PASS: 40 chains, 1140 shift cycles
   FOUR-STATE PASS: 32 control outputs known for 528 clk and 294 hclk cycles after reset
   PASS ir VDD: 0.43% in l1d_quad + 1.34% in l1d = 1.78% (limit 3%)
   PASS ir VSS: 0.44% in l1d_quad + 1.20% in l1d = 1.64% (limit 3%)

The figures of the two sign-off runs:

::

   l1d_quad: synth_cells=14259 die_area_um2=14071 power_mw=90.984 period_ns=1.111 setup_slack_ns=0.003938 hold_slack_ns=0.00609 timed_endpoints=13974
   l1d: synth_cells=15733 die_area_um2=82101 power_mw=372.40 period_ns=1.111 setup_slack_ns=0.023761 hold_slack_ns=0.006103 timed_endpoints=21498

The quadrant's port registers stand at most 54.6 ps from their mean at SS
(limit 55.5). The top's clock pin slew at TT is 53.4 ps, its port
registers' skew 25.1 ps and its worst slew at SS 314.8 ps. The top's
global route had no overflow and its detailed route no marker; its ECO
added or resized 94 cells, among them the upper row's quadrant trunk
buffer, now ``BUFx10``.

Flat timing passes all 28 checks:

::

   PASS func_SS setup: WNS 20.3 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 15.2 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 485.9, mean 546.7, max 585.0 ps at u_quad3/align_data[377]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_SS skew: 99.1 ps, 485.9 to 585.0 ps (limit 100 ps)
   PASS func_FF hold: WNS 5.8 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF insertion: min 310.7, mean 351.5, max 395.4 ps at u_quad3/align_data[364]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_FF skew: 84.6 ps, 310.7 to 395.4 ps (limit 100 ps)

The model comparison passes with differences of -2.2 to +2.8 ps. Commit
d657c27 removes the one row of ``signoff/pending``, flat timing's, and
with it the list.

After the run, ``signoff run --release`` of each level ran in the same
clone on the same build (07:45 to 08:03 UTC, both at once, each with an
``--out`` of its own), with the figures that the run had just recorded,
so the record check compared them:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3
-----------

Release 1.3 is commit ee7e37c. It changes the quadrant's timing models and
the top built on them; the quadrant's layout is release 1.2's. The builds
were made by make in a copy of release 1.2's build folder under
``/var/cache``, all with committed scripts (the commits named are the
state of the flow at each run, the working tree having matched it):

- the quadrant: ``make THREADS=8 signoff-builds`` found every stage up to
  date by content and wrote its views again with commit 368699b's models
  (input arcs as tables over the port slew, and the ratio of early to late
  arrival at the outputs beside each model; run record Quadrant timing
  model against flat timing);
- the top, from synthesis on those views, in the same command. Its first
  views stopped on the ratio of early to late arrival, which
  ``views.tcl`` then measured at the top too (0.47); commit 9996505
  measures it only for a block that another level reads as a black box;
- the top's ECO stage and everything after it twice more, with commits
  e878527 and 77d3587, while the ECO's balance of the two rows of
  quadrants was worked out (three further tries, at c14d12a and between,
  were stopped within the ECO; run record Top closure: the quadrant rows
  balanced after route). The top's views of the last one were written with
  commit ee7e37c, which gives the top's input arcs as scalars again (tables
  took over 15 minutes a corner there).

It was then judged by one ``SIGNOFF_RECORD=1 make THREADS=8 signoff`` in a
fresh clone of commit ee7e37c with an empty ``HOME``, its ``build/``
linked to that folder and the locked limits beside the clone, from 03:16 to
04:11 UTC on 2026-12-23 (55 minutes). Make wrote the quadrant's three
models again, since their script had changed since they were written; the
models came out the same to the byte. A second make
in the same build folder, ``make top-macro-image`` started a minute into
the run, disturbed it twice. It recorded the stamp of the top's synthesis
while the run's slow model was being written, and the model's temporary
file (``l1d_quad_slow.raw.lib``) matched the pattern of the hardened
block's views, so it synthesized the top again and started a slow model of
its own. The run's slow model was written whole (the same bytes as
before), and only its log was overwritten. The run then found that stamp
changed and synthesized the top once more, with the same netlist, and
found every later stage up to date by content. Make now lists the views
by corner (commit 6284984). All slacks rest on the
typical-only SRAM views and are estimates.

The step verdicts:

::

   FAIL flat_timing (334 s)
   PASS flat_excerpts (1 s)
   PASS handoff_sdc (71 s)
   PASS handoff_check (156 s)
   PASS handoff_check_selftest (75 s)
   PASS model_vs_flat (158 s)
   PASS scan_shift_quad (135 s)
   PASS scan_shift_top (965 s)
   PASS four_state (2 s)
   PASS signoff_quad (344 s)
   PASS signoff_top (1137 s)
   PASS budgets (173 s)
   PASS targets (22 s)
   12 passed, 1 failed
   SIGNOFF PASS l1d_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING FAIL: 2 of 28 checks failed, 28 expected
   MODEL VS FLAT PASS: 160 of 160 paths within 5 ps
   SCAN-SHIFT PASS: 8 chains, 566 shift cycles
   SCAN-SHIFT PASS: 40 chains, 1140 shift cycles
   PASS ir VDD: 0.43% in l1d_quad + 1.39% in l1d = 1.82% (limit 3%)
   PASS ir VSS: 0.44% in l1d_quad + 1.29% in l1d = 1.73% (limit 3%)

The figures of the two sign-off runs:

::

   l1d_quad: synth_cells=14259 die_area_um2=14071 power_mw=90.991 period_ns=1.111 setup_slack_ns=0.003797 hold_slack_ns=0.00609 timed_endpoints=13974
   l1d: synth_cells=15733 die_area_um2=82101 power_mw=372.37 period_ns=1.111 setup_slack_ns=0.008 hold_slack_ns=0.005924 timed_endpoints=21498

The top's clock pin slew at TT is 49.3 ps (58.5 in release 1.2), its port
registers' skew 25.4 ps, its worst slew at SS 304.5 ps. Its global route
had no overflow and its detailed route no marker; the ECO added or resized
63 cells, among them the lower row's quadrant trunk buffer, now
``BUFx10``.

Flat timing fails on one figure, in both modes:

::

   PASS func_SS setup: WNS 8.8 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS hold: WNS 17.6 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_SS insertion: min 491.9, mean 553.4, max 592.1 ps at u_quad1/rd_valid_q[0]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   FAIL func_SS skew: 100.2 ps, 491.9 to 592.1 ps (limit 100 ps)
   PASS func_FF hold: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints (limit 0 ps)
   PASS func_FF insertion: min 316.7, mean 357.2, max 396.2 ps at u_quad0/align_data[364]_reg/CLK, 11787 flops and 136 sram clock pins, 0 unclocked (limit 600 ps)
   PASS func_FF skew: 79.4 ps, 316.7 to 396.2 ps (limit 100 ps)

It replaces the model comparison as the one row of ``signoff/pending``.
The comparison itself passes, with differences of -2.9 to +3.1 ps (run
record Quadrant timing model against flat timing, section Release 1.3).

After the run, ``signoff run --release`` of each level ran in the same
clone on the same build (04:11 to 04:32 UTC, both at once, each with an
``--out`` of its own), with the figures that the run had just recorded,
so the record check compared them:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2
-----------

Release 1.2 is commit 8762bc8. Its builds were made by make in one build
folder under ``/var/cache``, all with committed scripts:

- the quadrant by ``make THREADS=7 quad-gds quad-views`` from synthesis, on
  the scripts of commit 0ee37f6 (release 1.1 with the ECO's register swap;
  run record Quadrant closure: register drivers over the slew limit, build
  A);
- the top by ``make THREADS=7 top-gds top-views`` from synthesis on that
  quadrant's views, with the quadrants' own row tap of commit b43912c (run
  record Top closure: a row tap for the quadrants);
- the top's ECO stage and everything after it again by ``make THREADS=8
  top-gds top-views`` with commit 8762bc8's clock buffer swap, after a
  first judging run at commit ecb2dc9 had failed the top only on clock pin
  slew at TT (see below).

It was then judged by one ``SIGNOFF_RECORD=1 make THREADS=8 signoff`` in a
fresh clone of commit 8762bc8 with an empty ``HOME``, its ``build/`` linked
to that folder and the locked limits beside the clone, from 21:44 to 22:22 UTC (38 minutes).
Make found every build stage up to date by content and wrote again only the
stand-alone SDCs, whose rules also follow the scripts' dates; the rest of the
run was ``scripts/ci_checks.sh signoff``. ``SIGNOFF_RECORD=1`` has both
sign-off runs write their figures to ``runs/signoff.csv`` (committed from
that clone), so their record check is not applicable. All slacks rest on the
typical-only SRAM views and are estimates.

The same command at commit ecb2dc9, on the top before the clock buffer
swap (20:37 to 21:08 UTC), gave the same verdicts except:

::

   FAIL signoff_top (918 s)
       FAIL  clocks       14 of 16 items passed, 448 s
               fail slew/func/TT: 60.64 ps (at most 60), u_write_through_queue.tail_data[216]_reg/CLK; 7 of 3993 pins over
       SIGNOFF FAIL l1d (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

All 7 pins hang on one leaf buffer, ``clkbuf_leaf_3_u_write_through_queue.tail_clk``
(``BUFx8``, 20 registers, 69.6 ps at SS where the next leaf gives 55.5 ps).
The top's ECO now swaps a clock buffer whose register clock pins see more
than 60 ps at SS for the next stronger one; it swapped this one to
``BUFx12`` and nothing else, and added or resized 60 cells in all.

The step verdicts of release 1.2's run:

::

   PASS flat_timing (400 s)
   PASS flat_excerpts (1 s)
   PASS handoff_sdc (79 s)
   PASS handoff_check (132 s)
   PASS handoff_check_selftest (77 s)
   FAIL model_vs_flat (154 s)
   PASS scan_shift_quad (124 s)
   PASS scan_shift_top (1048 s)
   PASS four_state (1 s)
   PASS signoff_quad (401 s)
   PASS signoff_top (1162 s)
   PASS budgets (167 s)
   PASS targets (26 s)
   12 passed, 1 failed
   SIGNOFF PASS l1d_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS: 28 checks in 4 sessions
   MODEL VS FLAT FAIL: 76 of 160 paths within 5 ps
   SCAN-SHIFT PASS: 8 chains, 566 shift cycles
   SCAN-SHIFT PASS: 40 chains, 1140 shift cycles
   PASS ir VDD: 0.43% in l1d_quad + 1.39% in l1d = 1.82% (limit 3%)
   PASS ir VSS: 0.44% in l1d_quad + 1.27% in l1d = 1.71% (limit 3%)

Both levels are SIGNOFF PASS, the first time for either. The figures of the
two runs:

::

   l1d_quad: synth_cells=14259 die_area_um2=14071 power_mw=90.991 period_ns=1.111 setup_slack_ns=0.003797 hold_slack_ns=0.00609 timed_endpoints=13974
   l1d: synth_cells=15733 die_area_um2=82101 power_mw=372.39 period_ns=1.111 setup_slack_ns=0.005429 hold_slack_ns=0.005939 timed_endpoints=21498

Flat timing at SS: setup +6.4 ps, insertion 586.6 ps, skew 99.4 ps; at FF:
hold +5.9 ps, insertion 393.1 ps, skew 79.3 ps; the same in both modes. The
skew passes by 0.6 ps.

The comparison of the quadrant's timing model with flat timing is the one
failed step, and stays in ``signoff/pending``:

::

   SS setup input: 20 paths, difference from -67.0 to 25.7 ps, 15 beyond 5 ps
   SS hold input: 20 paths, difference from -19.7 to 4.3 ps, 8 beyond 5 ps
   SS setup output: 20 paths, difference from -0.1 to 2.8 ps, 0 beyond 5 ps
   SS hold output: 20 paths, difference from 13.1 to 16.5 ps, 20 beyond 5 ps
   FF setup input: 20 paths, difference from -49.9 to 20.2 ps, 16 beyond 5 ps
   FF hold input: 20 paths, difference from -11.9 to 4.1 ps, 5 beyond 5 ps
   FF setup output: 20 paths, difference from 0.1 to 2.0 ps, 0 beyond 5 ps
   FF hold output: 20 paths, difference from 6.1 to 7.9 ps, 20 beyond 5 ps

A positive difference is a model more optimistic than flat timing. Flat
timing passes every one of these paths.

After the run, ``signoff run --release`` of each level ran in the same clone
on the same build (22:24 to 22:54 UTC), with the figures that the run had
just recorded, so the record check compared them:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults
