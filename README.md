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

![routed top level with the four quadrants](doc/images/l1d_route.png)

The design is **not signed off**. Both levels are routed to GDS with their
hand-off views, and the whole sign-off has run at each level. The quadrant
misses the clock pin slew limit on 49 pins and the slew limit on 13 pins.
The top misses IR drop, hold at FF by 9.8 ps on five load inputs and slew
on 13 pins, and flat timing across both levels misses setup at SS by
25.3 ps, hold at FF by 2.3 ps and skew by 20 ps. Each miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

All slacks rest on the typical-only SRAM views, so they are estimates.
Figures come from the whole sign-off run of each level (`signoff run
signoff/l1d_quad.toml`, `signoff run signoff/l1d.toml`) and from `make
flat-timing` and `make targets` (records in `runs/`, table in
`runs/runs.rst`). The quadrant was built by make from commit 9bbc4ae. The
top was built with the stage scripts of commit 9c6a100, run by hand from its
clock tree on, on a placement made with the quadrant's first routed timing
models; `make top-gds` reruns those stages on the final models, so its
figures can differ slightly.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.111 ns | quadrant +25.3 ps, top +1.9 ps with the quadrant models; flat across both levels -25.3 ps on 16 endpoints | sign-off of each level, flat timing |
| hold at FF | closed | quadrant +6.1 ps; top -9.8 ps on 5 load inputs; flat -2.3 ps on 1 | sign-off of each level, flat timing |
| fabric clock | 500 MHz | met in the top's sign-off | top sign-off |
| clock insertion delay | at most 600 ps | 573 ps at SS, 377 ps at FF, corner pin to every flop and SRAM | flat timing |
| clock skew across both levels | at most 100 ps | 120.1 ps at SS (about 117 ps inside each quadrant), 88.0 ps at FF | flat timing |
| port registers' clock skew | 5% of the period (55.5 ps) | quadrant 40.8 ps, top 33.8 ps | sign-off of each level |
| load latency | at most 7 cycles, identical in every quadrant | 6 cycles in quadrants 0 to 3 | workload run, bench of each level |
| load bandwidth | 64 bytes per cycle | 64.0 | workload run |
| store throughput | 1 per cycle at every gather depth | 1.000 at depths 1, 2, 3 and 4 | `scripts/gather_depths.py` |
| gather buffer depth | 1 to 4, set by trial synthesis | 1 (top 15,739 cells at depth 1, 16,495 at 2, 17,380 at 3, 17,816 at 4) | trial synthesis, Design Specification |
| cells | quadrant about 22,000, top about 14,000 | quadrant 14,259 synthesized, 16,088 placed; top 21,467 placed; 65,070 logic cells at both levels | sign-off of each level |
| starting utilization | 54% | quadrant 54.9% with its SRAMs (30.1% of the rows outside them); top 73.0% with the quadrants (13.5% of the spine's rows) | sign-off of each level, `make utilization` |
| channels between quadrants | at most 12 um | 8.02 um between the stacked quadrants, spine 55.3 um | `make channels` |
| layers | quadrant M1 to M6, top M1 to M7, M8 and M9 power | as set, checked by sign-off's routing check | sign-off of each level |
| SLVT share | at most 32% of cells | quadrant 0.2%, top 0.1% | `make slvt` |
| static IR drop | at most 3% per rail (1% quadrant, 2% top) | quadrant 0.42% on VDD, 0.43% on VSS; top 3.38% and 2.97%; sum 3.80% and 3.40%, with the SRAMs at the kit view's 7.7 mW each | sign-off of each level, `make ir-sum` |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels (the top's deck ran on 172 of 858 windows); LVS by trace passes at both levels | sign-off of each level |
| coverage | 90% of lines and branches | 99.0% of lines, 97.2% of branches (top bench) | top sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | top 100% and 100%; quadrant 93.3% and 80% | sign-off of each level |
| clock pin slew at typical | at most 60 ps | quadrant 152.3 ps on 49 pins; top 43.8 ps | sign-off of each level |
| power | reported | quadrant 144.9 mW, top 588.0 mW with the quadrants, typical corner, workload run | sign-off of each level |

## RTL freeze

The RTL is frozen at commit cc057a4, the last change to `rtl/`. From here on
an RTL change needs a reason from a report, a review row or a failing test.
Areas at freeze, from `make quad-place` and `make top-place`:

| level | synthesized cells | standard-cell area (um2) | macro area (um2) | die (um) | utilization at placement |
|---|---|---|---|---|---|
| `l1d_quad` | 14,277 | 1,757.9 synthesized, 2,068.8 placed with scan, taps and repair | 5,216.6 (16 data arrays, 2 tag arrays) | 100.224 x 140.400 | 53.7% with the SRAMs |
| `l1d` | 15,666 | 2,163.5 synthesized, 2,890.5 placed | 56,285.8 (four quadrants) | 255.744 x 321.030 | 72.6% with the quadrants |

The top's outline follows from the quadrants and the spine, whose width is
set by the 256-bit result wires, not by its cells.

One RTL change was made after the freeze, in the register block of the spine
(`rtl/l1d_regs.sv`, commit 29c3fbf). The way-disable mask was also cleared by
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
timing, the scan shift flush of both routed levels, the four-state
simulation and the target scripts. It has not yet run as one command, and
its stages took about three hours in all on 8 threads when run one by one.

| target | result |
|---|---|
| `make quad-place`, `make top-place` | synthesis, floorplan, scan and placement of each level under `build/` |
| `make quad-gds`, `make top-gds` | clock tree, global and detailed route, post-route repair, final database and GDS (the top's GDS holds the quadrant's) |
| `make quad-views`, `make top-views` | hand-off views of each level: abstract LEF, Liberty at the slow, typical and fast corners (one session each, written without the port driver), SDC, netlist `6_final.v`, SPEF `6_final.spef` and GDS |
| `make flat-timing` | setup, hold, insertion and skew across both levels with each level's SPEF, at SS and FF in both modes |
| `make targets` | utilization, channel widths, SLVT share and the sum of both levels' IR drops |
| `make scan-shift BLOCK=... DB=...`, `make scan-shift-top` | scan shift flush of one level, or of the flattened routed top with its quadrants (40 chains) |
| `make four-state` | four-state simulation of the RTL after reset |
| `make model` | the Murphi models of the links and the slot pipeline, outside CI |

## Open items

Every miss of the last whole run stands in `signoff/pending`. The causes
known so far:

- Setup across both levels (flat timing, -25.3 ps at SS) fails on paths from
  the spine into the input registers of the lower quadrants. They pass
  through the HB4xp67 hold cells that the quadrant puts behind its inputs,
  whose minimum input delay is only 20 ps, and the quadrant captures about
  40 ps before the spine launches. The top's own run, with the quadrant's
  timing model, passes them.
- Hold at FF fails on five load inputs of the top (-9.8 ps from
  `ld0_addr[3]`), whose minimum input delay is 0. The top's first build, with
  its trunk at double width and no buffers for outlying clock sinks, passed
  them at +6.2 ps.
- Skew across both levels (120.1 ps at SS) is mostly the quadrant's own
  spread, from its tag SRAM clock pins to its result registers.
- The top's IR drop counts each SRAM at 7.7 mW, the typical-only kit view's
  figure on the workload, against the 3 mW that the specification states.
  The top's grid over the quadrants is not yet sized for either.
- Clock pin slew at the typical corner fails on five long leaves of the
  quadrant's gated trees, which the clock stage must split. Slew fails on
  13 quadrant pins behind post-route repeaters and on 13 long spine nets of
  the top. An ECO stage on the routed databases is the next work.
- The top's database was not rebuilt by make after its last clock stage
  change (see above).
- Mutant survivors: none at the top; the quadrant's own bench leaves six
  (a forwarding bit, the fill's row-ready term, the tag's held-valid term, a
  port-1 bank select and two data read enables), four of them in control
  logic.
- The four-state simulation is X-optimistic in RTL and starts checking at the
  release of reset.

## Repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAMs and of the clock gate cell |
| `tb/`, `model/` | the top-level testbench, its reference model and the Murphi models |
| `doc/` | Design Specification, Interface Specification, Integration Notes, Design Review |
| `flow/` | the Tcl flow: `lib/` stages, `l1d_quad/` and `l1d/` block files and constraints |
| `signoff/` | sign-off configuration of each level and the specification's limits |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `runs/` | the table of runs and a record of each run that decided something |
