# Diamantina-L1D

Diamantina-L1D is the 64 KB L1 data cache of a server core, implemented in the
ASAP7 kit for 900 MHz (1.111 ns) at the slow corner. It is 8-way
set-associative with 128 sets of 64-byte lines and writes through to the L2.
Each cycle it serves two independent loads of up to 32 bytes, one 32-byte
store, one 32-byte reload beat or one direct array access. Four quadrants of
two ways each stand at the corners of the die around a vertical spine, and
the right pair is the same hardened block (`l1d_quad`) placed mirrored. Every
quadrant holds sixteen 128x64 data arrays and two copies of the tag array,
72 SRAMs in all. The spine holds the port registers, the slot logic, the
gather buffer, the link registers and the AHB-Lite register block.

![routed top level, quadrants outlined in black, data arrays in blue and tag arrays in red](doc/images/l1d_macros.png)

The picture shows the routed top of release 1.6 with its signal wiring in
grey. The SRAMs are black boxes without layout, so `scripts/macro_image.py`
(`make top-macro-image`) draws each quadrant and its arrays as outlines
through each copy's own placement.

Release 1.6 (commit f8b73ae) is **SIGNOFF PASS** at both levels, the
quadrant `l1d_quad` (29 checks) and the top `l1d` (30 checks), and every
project check passes: flat timing across both levels at SS and FF in both
modes (28 of 28), the quadrant's timing model against flat timing (160 of
160 port paths within 5 ps), hold read from the top's own models at each
of its 921 outputs at SS, TT and FF, the scan shift flush of both levels,
the SRAM gate check, the four-state simulation, the hand-off checks, the
budget tables and the target scripts. It was built and judged by
`SIGNOFF_RECORD=1 make THREADS=8 signoff` in a fresh clone of commit
dd1e2b1 with `build/` linked to an empty folder under `/var/cache`, which
built both levels from synthesis. The top's sign-off failed on the clock
pin slew at TT behind one leaf, so the clone was moved to f8b73ae, whose
top ECO splits that leaf, and the same command ran the top again from its
ECO stage and every check after it (run record Release run, section
Release 1.6). `signoff run --release` then passed at both levels. One
target of the plan, the SRAM clock arrival below, is missed, so the design
is not signed off against every target. All slacks rest on the typical-only SRAM views, so
they are estimates.

Release 1.6 closes two reset windows of the register block (section RTL
freeze below) and carries the clock and ECO changes made after release 1.5.
The SRAM clock arrival that the plan asks for, release 1.4's at SS, is
still missed: the SRAM clock pins arrive at 508.9 ps on average in flat
timing (release 1.4: 495.8 ps, release 1.5: 502.7 ps). Five release runs
have missed it together with sign-off, so it stays in `tb/pending` with
release 1.5's figure as the best signed off (run record Quadrant with gated
array clocks, sections SRAM arrival).

Release 1.5 (commit 059f1ae) and release 1.4 (commit db00125) are the
releases before; they were not built again for release 1.6.

## Targets and results

The figures below come from release 1.6 (commit f8b73ae), the run of
`make signoff` described above. All slacks rest on the typical-only SRAM
views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.111 ns | quadrant +9.9 ps; top +12.9 ps with the quadrant models; flat across both levels +9.6 ps | sign-off of each level, flat timing |
| hold | closed at every corner | quadrant +1.7 ps (at SS; +4.1 ps at FF), top +1.1 ps (at FF), flat +9.8 ps at SS and +1.1 ps at FF | sign-off of each level, flat timing |
| fabric clock | 500 MHz | met in the top's sign-off | top sign-off |
| clock insertion delay | at most 600 ps | 593.8 ps at SS, 379.7 ps at FF, corner pin to every flop and SRAM | flat timing |
| clock skew across both levels | at most 100 ps | 92.9 ps at SS (7.1 ps left), 61.5 ps at FF, both modes | flat timing |
| SRAM clock arrival at SS | as in release 1.4 | not met: 500.9 to 517.4 ps, mean 508.9 ps (release 1.4: 488.2 to 504.1 ps, mean 495.8 ps; release 1.5: mean 502.7 ps), listed in `tb/pending` | flat timing |
| port registers' clock skew | 5% of the period (55.5 ps) | quadrant 30.3 ps at SS (`rd_valid_q[1]_reg`), top 30.9 ps (`u_store_queue.input_be[19]_reg`) | sign-off of each level |
| clock pin slew at typical | at most 60 ps | quadrant 37.3 ps, top 45.0 ps | sign-off of each level |
| clock gating checks | met at SS and FF | setup and hold at every array gate's enable are among the quadrant's endpoints, which all pass at SS, TT and FF in both modes | quadrant sign-off (slack) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | clean at both levels; worst slew at SS 318.5 ps in the quadrant and 315.9 ps at the top (limit 320) | sign-off of each level |
| load latency | at most 7 cycles, identical in every quadrant | 6 cycles in quadrants 0 to 3 | workload run, bench of each level |
| load bandwidth | 64 bytes per cycle | 64.0 | workload run |
| store throughput | 1 per cycle at every gather depth | 1.000 at depths 1, 2, 3 and 4 | `scripts/gather_depths.py` |
| gather buffer depth | 1 to 4, set by trial synthesis | 1 (top 15,739 cells at depth 1, 16,495 at 2, 17,380 at 3, 17,816 at 4, before commit dd1e2b1) | trial synthesis, Design Specification |
| cells | quadrant about 22,000, top about 14,000 | quadrant 14,313 synthesized, 16,095 in the final database; top 15,646 synthesized, 22,162 in the final database; 86,542 cells at both levels (four quadrants and the top) | sign-off of each level |
| die area | quadrant at most 14,100 um2, top at most 82,200 um2 | 14,071.4 and 82,101.5 um2 | sign-off goals of each level |
| starting utilization | 54% | quadrant 55.0% with its SRAMs (28.3% of the rows outside them at placement); top 73.0% with the quadrants (12.4% of the spine's rows) | sign-off of each level, `make utilization` |
| channels between quadrants | at most 12 um | 8.02 um between the stacked quadrants, spine 55.3 um | `make channels` |
| layers | quadrant M1 to M6, top M1 to M7, M8 and M9 power | as set, checked by sign-off's routing check | sign-off of each level |
| SLVT share | at most 32% of cells | quadrant 1.4%, top 0.1% | `make slvt` |
| static IR drop | at most 3% per rail (1% quadrant, 2% top), at 3 mW for each SRAM | quadrant 0.37% on VDD, 0.36% on VSS; top 1.56% and 1.23%; sum 1.92% and 1.59% | sign-off of each level, `make ir-sum` |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels; LVS by trace passes at both levels | sign-off of each level |
| coverage | 90% of lines and branches | top bench 99.0% of lines, 97.2% of branches; quadrant 100% and 100% | sign-off of each level |
| mutants | 85% of 30, 70% of 20 in control logic | top 93.3% and 100%; quadrant 96.7% and 95% | sign-off of each level |
| scan | every chain shifts | quadrant 8 chains, flattened top with its quadrants 40 chains, all flushed | `make scan-shift`, `make scan-shift-top` |
| power | top at most 200 mW without the 3 mW for each SRAM that sign-off adds (at most 416 mW as counted) | top 359.6 mW as counted, 143.6 mW without the 216 mW added; quadrant 87.8 mW, 33.8 mW without its 54 mW; typical corner, workload run | sign-off of each level |
| quadrant timing model against flat timing | within 5 ps on the worst 20 port paths of each direction and check at SS and FF | 160 of 160, differences -2.1 to +3.3 ps | `make model-vs-flat` |
| top's models, hold at its outputs | never more optimistic than the top's own timing | 2,763 of 2,763 output checks (921 outputs at SS, TT and FF) | `make top-model-hold` |

## Release 1.6

Release 1.6 is commit f8b73ae. Its quadrant and the top up to its ECO
stage were built from commit dd1e2b1, and the top's ECO, final stages and
every check from f8b73ae (run record Release run, section Release 1.6).
Changes from release 1.5, each with its run record or section:

- The register block raises no core-domain request, and ends a waiting one
  with ERROR, while its own synchronizer of `rst_n` or the core's ready
  flag reads the core in reset, and a fabric reset aborts a WAY_DISABLE
  write in its data phase (run record Register block resets). The bench's
  `test=core_reset` and `test=fabric_reset` runs cut such accesses.
- The quadrant's data arrays take the channel driver with the earliest
  mean arrival, and the tag arrays are brought to the earliest data array.
  The quadrant's ECO trims a late capture without its buffer chain where
  the block's worst setup and hold hold (it took `rd_valid_q[0]`'s buffer).
- The top's clock stage takes only registers and macro clock pins as
  outlying sinks, so its buffers for them no longer hang in series.
- Both ECOs buffer a net that their own repair left with its driver far
  from its loads (`buffer_far_loads`), and the top's ECO gives the far
  group of a clock leaf over the clock pin slew limit a buffer of its own.
- Repair and ECO summaries count the nets that their edits left without a
  wire.

| check | release 1.5 (059f1ae) | release 1.6 (f8b73ae) |
|---|---|---|
| top power at TT, workload run, as sign-off counts it | 359.7 mW | 359.6 mW |
| the same without the added 216 mW (target 200 mW) | 143.7 mW | 143.6 mW |
| top: macro power (the four quadrants) | 351.2 mW | 351.1 mW |
| top: its own clock power | 1.95 mW | 1.95 mW |
| top: the rest | 6.6 mW | 6.6 mW |
| quadrant power | 87.8 mW | 87.8 mW |
| quadrant: macro, clock, the rest | 81.8, 1.22 and 4.8 mW | 81.8, 1.21 and 4.8 mW |
| setup at SS: quadrant, top, flat | +10.4, +12.4, +6.9 ps | +9.9, +12.9, +9.6 ps |
| hold: quadrant, top, flat at FF | +5.6 (at SS), +6.1, +6.1 ps | +1.7 (at SS), +1.1, +1.1 ps |
| insertion, flat, at SS and FF | 582.9 and 382.2 ps | 593.8 and 379.7 ps |
| skew across both levels at SS and FF, margin at SS | 93.4 and 65.9 ps, 6.6 ps left | 92.9 and 61.5 ps, 7.1 ps left |
| SRAM clock pins at SS, flat, mean | 502.7 ps | 508.9 ps |
| quadrant's own spread at SS (final report) | 73.5 ps | 76.4 ps |
| static drop, quadrant VDD and VSS | 0.37% and 0.36% | 0.37% and 0.36% |
| static drop, top VDD and VSS | 1.33% and 1.19% | 1.56% and 1.23% |
| static drop, sum of both levels, VDD and VSS (at most 3%) | 1.70% and 1.54% | 1.92% and 1.59% |
| cells: quadrant, top (final database), both levels | 16,116, 22,345, 86,809 | 16,095, 22,162, 86,542 |
| cell area: quadrant, top | 2,138.9 and 3,182.7 um2 | 2,139.9 and 3,165.4 um2 |
| die area: quadrant, top | 14,071.4 and 82,101.5 um2 | 14,071.4 and 82,101.5 um2 |

The top's latest sinks and its worst hold at FF are the nine registers of
the clock leaf that the ECO split, which its new buffer made about 20 ps
later at SS; the ECO times that net without parasitics. After the run,
`signoff run --release` of each level, in the same clone and on the same
build, with the figures that the run had just recorded, ended:

    SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

## Release 1.5

Release 1.5 is commit 059f1ae. Its design and flow files are those of
commit 9c96d07, from which the run below was cloned; commit 059f1ae, to
which the clone was moved before its sign-off step, changes only a run
record and the pending list. Changes from release 1.4, each with its run
record or section:

- A clock gate (ICGx5, `scan_en` as test enable) on each data array's
  `rclk`, enabled by that array's read enable, and on its `wclk`, enabled by
  the registered decode of a write to its bank (Design Specification,
  Clocking and Power; design review record, findings G1 to G5). The tag
  arrays and the channel flops that record writes stay on the free-running
  tree. `make sram-gates` shows on the routed quadrant that each array
  clock pin has a gate of its own and that no flop is clocked through one,
  and fails on a netlist with a channel flop behind a gate.
- The gates take the place of the SRAM tree's leaf buffers, and the two
  channel drivers take the master that brings the earliest data array
  closest to the tag arrays (run record Quadrant with gated array clocks).
- The quadrant's ECO buffers long wires on paths under its margin, steps
  delay cells down, swaps late leaves and trims late captures only while
  the block's worst setup and hold hold, and splits a wire that no stronger
  driver brings under the slew limit (run record Quadrant with gated array
  clocks, sections Second builds and Long wire split in the ECO).
- The sessions after route read the constraints again on the routed
  wires; a stage that edits a routed block runs again in a new session when
  the router stops on DRT-1231; setup repair after route keeps a net as
  routed where the resizer stops on RSZ-0074, and repairs again.
- The top's hand-off views add an early library for each corner, with
  each output's early clock-to-output arc, so that hold read from the
  models at each output is never more optimistic than the top's own timing
  (`make top-model-hold`, Integration Notes).

One `SIGNOFF_RECORD=1 make THREADS=8 signoff` in a fresh clone of 9c96d07,
with `build/` linked to an empty folder under `/var/cache`, an empty
`HOME` and the locked limits beside the clone, built both levels from
synthesis and judged them, from 00:16 to 03:37 UTC on 2026-12-24 (201
minutes). Before its sign-off step began, the clone was moved to commit
059f1ae, whose pending list no longer holds the rows of the quadrant's
slew pin, its recorded figures and the top; no file that make reads
changed. All 16 steps passed. Its figures were recorded in `runs/signoff.csv` at that commit.

| check | release 1.4 (db00125) | release 1.5 (059f1ae) |
|---|---|---|
| top power at TT, workload run, as sign-off counts it | 372.4 mW, no SRAM power added | 359.7 mW, with 216 mW added for the drop |
| the same without the added 216 mW (target 200 mW) | 372.4 mW | 143.7 mW |
| top: macro power (the four quadrants) | 363.9 mW | 351.2 mW (135.2 mW without the added power) |
| top: its own clock power | 1.96 mW | 1.95 mW |
| top: the rest | 6.5 mW | 6.6 mW |
| quadrant power | 91.0 mW | 87.8 mW (33.8 mW without its 54 mW added) |
| quadrant: macro, clock, the rest | 84.7, 1.46 and 4.8 mW | 81.8 (27.8 without the added power), 1.22 and 4.8 mW |
| setup at SS: quadrant, top, flat | +3.9, +23.8, +20.3 ps | +10.4, +12.4, +6.9 ps |
| hold: quadrant, top, flat at FF | +6.1, +6.1, +5.8 ps | +5.6 (at SS; +6.3 at FF), +6.1, +6.1 ps |
| insertion, flat, at SS and FF | 585.0 and 395.4 ps | 582.9 and 382.2 ps |
| skew across both levels at SS and FF, margin at SS | 99.1 and 84.6 ps, 0.9 ps left | 93.4 and 65.9 ps, 6.6 ps left |
| quadrant's own spread at SS (final report) | 84.9 ps | 73.5 ps |
| static drop, quadrant VDD and VSS | 0.43% and 0.44% | 0.37% and 0.36% |
| static drop, top VDD and VSS | 1.34% and 1.20% | 1.33% and 1.19% |
| static drop, sum of both levels, VDD and VSS (at most 3%) | 1.78% and 1.64% | 1.70% and 1.54% |
| cells: quadrant, top (final database), both levels | 16,197, 22,239, 87,027 | 16,116, 22,345, 86,809 |
| cell area: quadrant, top | 2,137.4 and 3,162.5 um2 | 2,138.9 and 3,182.7 um2 |
| die area: quadrant, top | 14,071.4 and 82,101.5 um2 | 14,071.4 and 82,101.5 um2 |

The drop of release 1.5 is judged with 3 mW added to each SRAM's own power
and that of release 1.4 without it. After the run, `signoff run --release`
of each level, in the same clone and on the same build, with the figures
that the run had just recorded, ended:

    SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

## Release 1.4

Release 1.4 is commit db00125. Its quadrant is release 1.3's up to the
repair stages. The quadrant's ECO stage now trims the clock buffers of the
registers that capture its tight inputs (`rd0_valid`, `rd1_valid`), which
the clock stage adds whole and which after route stood 6.7 and 4.3 ps after
the quadrant's latest other register at SS (run record Quadrant closure:
late captures trimmed after route). The quadrant's spread at SS went from
92.1 to 84.9 ps in its own report, and flat skew at SS from 100.2 to
99.1 ps. One `SIGNOFF_RECORD=1 make THREADS=8 signoff` in a fresh clone of
db00125, with `build/` linked to a copy of release 1.3's build folder, an
empty `HOME` and the locked limits beside the clone, rebuilt the quadrant
from its ECO stage and the top from synthesis and judged both, from 05:13
to 07:44 UTC on 2026-12-23 (151 minutes). Its figures were recorded in
`runs/signoff.csv` at that commit.

| check | release 1.4 |
|---|---|
| quadrant sign-off | SIGNOFF PASS: 28 passed; setup at SS +3.9 ps, hold +6.1 ps |
| top sign-off | SIGNOFF PASS: 29 passed; setup at SS +23.8 ps, hold +6.1 ps, clock pin slew at TT 53.4 ps |
| flat timing | 28 of 28 checks pass; setup at SS +20.3 ps, hold at FF +5.8 ps, insertion 585.0 and 395.4 ps, skew 99.1 and 84.6 ps at SS and FF |
| timing model against flat | passes: 160 of 160 port paths within 5 ps (-2.2 to +2.8 ps) |
| scan shift flush of both levels, four-state simulation, hand-off SDC check and self-test, budget tables, target scripts | pass |

After the run, `signoff run --release` of each level, in the same clone
and on the same build, with the figures that the run had just recorded (the
pending list of db00125 holds no row of either level, only flat timing's,
which commit d657c27 removes), ended:

    SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

## Release 1.3

Release 1.3 is commit ee7e37c. Its quadrant is release 1.2's: make found
every stage of it up to date by content and wrote only its views again,
with the new timing models. The top was built by make from synthesis on
those models, in a copy of release 1.2's build folder under `/var/cache`,
at 8 threads, and its ECO stage and everything after it twice more while
the row balance of the ECO was worked out (three further tries were
stopped within the ECO) (run record Top closure:
the quadrant rows balanced after route). One `SIGNOFF_RECORD=1 make
THREADS=8 signoff` in a fresh clone of ee7e37c, with `build/` linked to
that folder, an empty `HOME` and the locked limits beside the clone, judged
it from 03:16 to 04:11 UTC on 2026-12-23. Make wrote the quadrant's models
again (their script had changed since they were written, their content
had not), ran the top's synthesis again with the same netlist, and found
every other stage up to date by content. Its figures were recorded in
`runs/signoff.csv` at that commit.

| check | release 1.3 |
|---|---|
| quadrant sign-off | SIGNOFF PASS: 28 passed; setup at SS +3.8 ps, hold +6.1 ps |
| top sign-off | SIGNOFF PASS: 29 passed; setup at SS +8.0 ps, hold +5.9 ps, clock pin slew at TT 49.3 ps |
| flat timing | 26 of 28 checks pass; skew at SS 100.2 ps fails in both modes; setup at SS +8.8 ps, hold at FF +5.9 ps, insertion 592.1 and 396.2 ps, skew at FF 79.4 ps |
| timing model against flat | passes: 160 of 160 port paths within 5 ps |
| scan shift flush of both levels, four-state simulation, hand-off SDC check and self-test, budget tables, target scripts | pass |

Changes from release 1.2, each with its run record:

- The quadrant's models measure each input's setup and hold arcs at twelve
  port slews and write them as tables over the slew, so each copy of the
  quadrant is timed at the slew of its own spine wire (Quadrant timing
  model against flat timing).
- Beside each model, the views give the lowest ratio of early to late
  arrival at the quadrant's outputs (0.8605 at SS), and the top's
  constraints give the quadrant's copies an early derate of 1.05 times it
  where the quadrant is read as a model. The kit's input pins take the low
  end of their capacitance range on early paths, so the early path inside
  the quadrant is shorter than the derates alone make it; with one
  clock-to-output arc the top had read hold on the quadrant's outputs 15
  to 18.6 ps optimistic at SS.
- The port context in `flow/lib/context/` comes from release 1.2's top.
- The top's ECO balances the two rows of quadrants by swapping their
  trunk buffers or taps (Top closure: the quadrant rows balanced after
  route). It left the rows 1.4 ps apart, and flat skew at SS 0.2 ps over.

After the run, `signoff run --release` of each level, in the same clone
and on the same build, with the figures that the run had just recorded
(the pending list holds no row of either level), ended:

    SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commit b9cd826, after the release, changes the top's constraints only in how
they recognise the quadrant's models (by their library names), since the
early sign-off run of the test command, which reads a stand-in for the
unbuilt quadrant, stopped on the missing ratio file. The release's build
was not redone with it; for the built top the constraints resolve the
same, but make will build the top again from its floorplan.

## Release 1.2

Release 1.2 is commit 8762bc8. Make built both levels in one build folder
under `/var/cache` from committed scripts (the quadrant at 7 threads, the
top at 7 and, after one ECO change, its ECO stage onwards at 8), and one
`SIGNOFF_RECORD=1 make THREADS=8 signoff` in a fresh clone of 8762bc8, with
`build/` linked to that folder, an empty `HOME` and the locked limits beside
the clone, judged it from 21:44 to 22:22 UTC on 2026-12-22. Make found every
build stage up to date by content and wrote only the stand-alone SDCs
again. Release 1.1 had shown the whole build from an empty folder in one
command (321 minutes); release 1.2 was not rebuilt so. Its figures were recorded in
`runs/signoff.csv` at that commit.

| check | release 1.2 |
|---|---|
| quadrant sign-off | SIGNOFF PASS: 28 passed; setup at SS +3.8 ps, hold +6.1 ps, no pin over a slew limit |
| top sign-off | SIGNOFF PASS: 29 passed; setup at SS +5.4 ps, hold +5.9 ps, clock pin slew at TT 58.5 ps |
| flat timing | 28 of 28 checks pass; setup at SS +6.4 ps, hold at FF +5.9 ps; insertion 586.6 and 393.1 ps, skew 99.4 and 79.3 ps at SS and FF |
| timing model against flat | fails: 76 of 160 port paths within 5 ps |
| scan shift flush of both levels, four-state simulation, hand-off SDC check and self-test, budget tables, target scripts | pass |

Changes from release 1.1, each with its run record:

- The quadrant's ECO swaps a register whose output is over the slew limit
  for the next stronger scan flop (two swaps; Quadrant closure: register
  drivers over the slew limit).
- The top's quadrants of each row hang on a tap of their own, which brings
  the four quadrants' clocks within 0.8 ps of each other at SS, from 12.1 ps
  (Top closure: a row tap for the quadrants).
- The top's ECO swaps a clock buffer whose register clock pins see more than
  60 ps at SS for the next stronger one. A first judging run at commit
  ecb2dc9 had failed the top only on 7 clock pins at 60.64 ps at TT.

After the run, `signoff run --release` of each level, in the same clone
and on the same build (the pending list holds no row of either level),
ended:

    SIGNOFF PASS l1d_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Thin margins: flat skew at SS passes by 0.6 ps, the quadrant's port
register skew by 0.4 ps (55.1 of 55.5 ps) and the top's clock pin slew at TT
by 1.5 ps.

## Release 1.1

Release 1.1 is commit c04f82e, built and judged by one `make THREADS=7
signoff` in a fresh clone with `build/` linked outside the checkout and an
empty `HOME`, from 11:40 to 17:02 UTC (321 minutes; the quadrant's build took
114 minutes, the top's 100, the checks the rest). All slacks rest on the
typical-only SRAM views and are estimates. The lock was not compared in this
run, since the clone had no locked limits beside it.

| check | release 1.1 |
|---|---|
| quadrant sign-off | SIGNOFF FAIL: 26 passed; failed: electrical (6 pins over 320 ps at SS, worst `_14538_/A` 371.1 ps) and slack, the latter only on the stale pending row of its former setup miss; setup at SS +3.9 ps, hold +6.1 ps |
| top sign-off | SIGNOFF FAIL: 27 passed; failed: electrical, only on the stale pending row of its former slew miss; open: levels; setup at SS +10.0 ps, hold +6.0 ps, 142 spine repeaters |
| flat timing | 24 of 28 checks pass; setup at SS +11.8 ps, hold at FF +5.4 ps; SS insertion 603.0 ps and skew 110.7 ps fail in both modes; FF insertion 401.9 ps and skew 88.4 ps pass |
| timing model against flat | 66 of 160 port paths within 5 ps |
| budget tables | failed in the run: they started before the top's sign-off run had written its report (commit 3cb2e8e makes them wait); `make budgets` on the same build afterwards passed and wrote the committed tables |
| scan shift flush, four-state simulation, hand-off SDC check and self-test, target scripts | pass |

The pending list of the following commits removes the two stale rows and
adds the quadrant's slew and flat timing. The whole sign-off of each level
was not repeated with that list, nor with `--record`.

## Release 1.0

Release 1.0 is commit 9262536, built and judged by one `make signoff` from a
clean checkout in 3 hours 21 minutes on 8 threads. It contains the RTL and its
testbenches, the flow of both levels from synthesis to GDS with the ECO
stage, the sign-off configuration, and the hand-off views that make
rebuilds: GDS (the top's with the quadrants merged), abstract LEF, Liberty at
SS, TT and FF, netlist, SPEF and stand-alone SDC of each level and mode. The
budgets between the levels are in Diamantina-L1D Budgets, the flat timing
excerpts in `runs/flat_timing_excerpts.rst`, and integration in the
Integration Notes.

Its sign-off state is open. In the run itself both whole sign-off runs ended
SIGNOFF FAIL, only on rows of `signoff/pending` that nothing failed under any
more and on the figures recorded from the first pass. Repeated with the updated list, the
quadrant is SIGNOFF OPEN (27 checks passed; open: slack) and the top is
SIGNOFF OPEN (27 passed; open: electrical, levels). Of the project's own
scripts, flat timing (28 checks), the hand-off SDC check and its self-test,
the budget tables, the scan shift flush of both levels, the four-state
simulation and all four target scripts pass, and the comparison of the
quadrant's timing model with flat timing fails.

Open items of `signoff/pending`, with their figures:

| item | figure | cause |
|---|---|---|
| `l1d_quad:slack:setup/func/SS` | -2.8 ps at SS, 1 of 6,459 endpoints | `wr_valid` to the port clock gate's enable; the gate's clock pin hangs near the root of the tree |
| `l1d:electrical:slew/*` | 7 pins over 320 ps at SS, worst 345.0 ps | inverters driving the load ports' address nets along the spine to all four quadrants |
| `l1d:levels:l1d_quad` | the quadrant's run is OPEN | its setup miss above |
| `model_vs_flat` | 76 of 160 port paths within 5 ps | port slews of an earlier top, and one clock-to-output arc for both checks |

`signoff run --release` was not run, because neither level passes.

## RTL freeze

The RTL was frozen at commit cc057a4. From there on
an RTL change needs a reason from a report, a review row or a failing test.
Areas at freeze, from `make quad-place` and `make top-place`:

| level | synthesized cells | standard-cell area (um2) | macro area (um2) | die (um) | utilization at placement |
|---|---|---|---|---|---|
| `l1d_quad` | 14,277 | 1,757.9 synthesized, 2,068.8 placed with scan, taps and repair | 5,216.6 (16 data arrays, 2 tag arrays) | 100.224 x 140.400 | 53.7% with the SRAMs |
| `l1d` | 15,666 | 2,163.5 synthesized, 2,890.5 placed | 56,285.8 (four quadrants) | 255.744 x 321.030 | 72.6% with the quadrants |

The top's outline follows from the quadrants and the spine, whose width is
set by the 256-bit result wires, not by its cells.

Two RTL changes were made after the freeze, both in the register block of
the spine (`rtl/l1d_regs.sv`). The first is commit 29c3fbf. The way-disable mask was also cleared by
a fabric reset asserted within about four `hclk` cycles after a core reset
ended, because the fabric saw the core reset only through the core's ready
flag, which lags the reset's release. A fabric reset alone must keep the mask,
since repair by way disable has to survive it. The register block now brings
`rst_n` through a reset synchronizer of its own on `hclk` and clears the mask
only at the fourth `hclk` edge in a row at which both domains are in reset,
more than the synchronizer's release can ever show. The quadrant's RTL is
unchanged. The bench's `test=fabric_reset` run asserts `hresetn` 0 to 5
`hclk` cycles after `rst_n` rises with a way disabled, and checks that both
resets seen at three edges keep the mask and at four clear it (Interface
Specification, section Resets).

The second, commit dd1e2b1, closes two reset windows. A core-domain access
whose address phase came in the two or three `hclk` edges before the core's
ready flag was seen low after a short core reset was answered ERROR but
still carried out after the reset, and a fabric reset inside the data phase
of a WAY_DISABLE write let the write land and start a walk. The register
block now raises no core-domain request, and ends a waiting one with ERROR,
while its own synchronizer of `rst_n` or the ready flag reads the core in
reset, and it qualifies the WAY_DISABLE write with the fabric reset. The
`test=core_reset` and `test=fabric_reset` runs cut such accesses at
offsets across the window (run record Register block resets).

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools on the chip machine: Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
`make model` also needs Debian's `rumur`. Make `build/` a link to a folder
outside the checkout before a long run.

The test command, which CI runs, is:

    make test

It runs the sign-off groups that need only the sources (lock, design, bench,
mutants, coverage), the gather depth script, the four-state simulation and its
self-test, the quadrant flow through placement with its floorplan and scan
target check, the early sign-off run on the placed quadrant, the scan shift
flush of the placed quadrant, the self-tests of the target scripts, and the
top's synthesis with its early sign-off run. It ends with a line
`N passed, N failed`.

`make signoff` builds both levels from synthesis to GDS with their hand-off
views, then runs the whole sign-off of the quadrant and of the top, flat
timing with its excerpts, the hand-off SDC check, the timing model against
flat timing, hold from the top's models, the SRAM gate check, the budget
tables, the scan shift flush of both routed levels, the four-state
simulation and the target scripts. Release 1.6 took 3 hours 27 minutes on 8
threads, from an empty build folder, and 51 minutes more to run the top
again from its ECO stage with every check. With `SIGNOFF_RECORD=1` in the environment, both sign-off runs
also write their figures to `runs/signoff.csv`, which the command's record
check compares later runs with.

| target | result |
|---|---|
| `make quad-place`, `make top-place` | synthesis, floorplan, scan and placement of each level under `build/` |
| `make quad-gds`, `make top-gds` | clock tree, global and detailed route, post-route repair, final database and GDS (the top's GDS holds the quadrant's) |
| `make quad-eco`, `make top-eco` | the ECO stage on the repaired database, with each level's edits in `flow/BLOCK/eco.tcl` |
| `make quad-views`, `make top-views` | hand-off views of each level: abstract LEF, Liberty at the slow, typical and fast corners (one session each, written without the port driver and with the clock pin slew of `flow/lib/context/`; the quadrant's input arcs as tables over the port slew, and beside each of its models the early derate ratio that the top applies), stand-alone SDC of each mode, netlist `6_final.v`, SPEF `6_final.spef` and GDS |
| `make handoff-check`, `make model-vs-flat`, `make budgets`, `make flat-excerpts` | the hand-off SDCs read back with the views, the quadrant model against flat timing, the budget tables of Diamantina-L1D Budgets, and the committed flat timing excerpts |
| `make top-macro-image` | the picture above |
| `make flat-timing` | setup, hold, insertion and skew across both levels with each level's SPEF, at SS and FF in both modes |
| `make targets` | utilization, channel widths, SLVT share and the sum of both levels' IR drops |
| `make scan-shift BLOCK=... DB=...`, `make scan-shift-top` | scan shift flush of one level, or of the flattened routed top with its quadrants (40 chains) |
| `make four-state` | four-state simulation of the RTL after reset |
| `make sram-clock`, `make sram-gates` | every data array clock edge against the operations, on the RTL; each array clock pin behind its own gate and nothing else behind one, on the routed quadrant |
| `make top-model-hold` | hold at every output of `l1d` read from the top's models with their early libraries, against the top's own timing |
| `make model` | the Murphi models of the links and the slot pipeline, outside CI |

## Open items

- The SRAM clock arrival of release 1.4 at SS, which the plan asks for, is
  missed: 508.9 ps on average in flat timing of release 1.6 against
  495.8 ps. Five release runs have missed it together with sign-off at
  both levels, and the best signed-off figure is release 1.5's 502.7 ps.
  In release 1.6 the top's final report puts the quadrants' clock pins
  16 ps later at SS than its clock stage estimated, which was not read
  further (`tb/pending`, run record Release run, section Release 1.6).
- The top's ECO buffers the far group of a clock leaf from the leaf's own
  output, which made those nine registers the latest sinks (593.8 ps at SS,
  6.2 ps under the insertion limit) and left 1.1 ps of hold at FF on one of
  them. Feeding the group beside the leaf buffer was not built.
- Two mutants that hold a write gate open survive the testbench, since
  they change no array access; `make sram-clock` fails on both edits.
- The quadrant mutant 94 changes only reads that no output uses; mutants 28,
  95, 108 and 109 are caught only by the quadrant's port bench, which
  sign-off does not count at a release.
- A PARITY_CLEAR that a short core reset cuts is checked only by its answer
  and the next count read, since one carried out late cannot be seen at
  the ports (run record Register block resets).
- The worst slew at SS is within 5 ps of the 320 ps limit at both levels
  (318.5 ps in the quadrant, 315.9 ps at the top).
- A first `make top-model-hold` call in a development build folder
  reported a Liberty file missing that existed; a second call passed. The
  cause was not traced; in the release runs the check passed at its first
  call.
- The four-state simulation is X-optimistic in RTL and starts checking at the
  release of reset.
- Every slack rests on the SRAMs' typical-only timing views (with a derate of their own on the SRAM cells in the SDC, at SS
  and FF), so all timing figures are estimates.

## Repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAMs and of the clock gate cell |
| `tb/`, `model/` | the top-level testbench, its reference model and the Murphi models |
| `doc/` | Design Specification, Interface Specification, Integration Notes, Budgets, Design Review |
| `flow/` | the Tcl flow: `lib/` stages, `l1d_quad/` and `l1d/` block files and constraints |
| `signoff/` | sign-off configuration of each level and the specification's limits |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `runs/` | the table of runs and a record of each run that decided something |
