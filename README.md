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

![placed top level with the four quadrants as abstracts](doc/images/l1d_place.png)

The design is **not signed off**. The RTL, its testbench and the protocol
models are complete and pass, and both levels are synthesized at full size
and placed at 1.111 ns at the slow corner. The quadrant has a clock tree, and
its routing, the top's clock trunk and routing, the hand-off views and the
sign-off run at each level are the next work.

## Targets and results

Slacks before the clock tree use ideal clocks and rest on the typical-only
SRAM views, so they are estimates. Every figure names the run that made it
(records in `runs/`, table in `runs/runs.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.111 ns | quadrant placed WNS +57.5 ps, top placed WNS +7.2 ps (estimates, ideal clocks) | placement runs, `runs/runs.rst` |
| hold at FF | closed | -4.9 ps quadrant, -1.3 ps top before the clock tree (hold repair follows the tree) | placement runs |
| fabric clock | 500 MHz | constrained, not yet timed after placement | |
| clock insertion delay | at most 600 ps | quadrant alone 183 to 236 ps at SS (300 ps share); top trunk not built | quadrant clock tree stage, commit 7e20f1a |
| clock skew across both levels | at most 100 ps | 83 ps inside the quadrant over flops and SRAMs at SS; across levels not measured | quadrant clock tree stage |
| load latency | at most 7 cycles, identical in every quadrant | 6 cycles in quadrants 0 to 3 | `signoff run --only bench`, workload run |
| load bandwidth | 64 bytes per cycle | 64.0 | workload run |
| store throughput | 1 per cycle at every gather depth | 1.000 at depths 1, 2, 3 and 4 | `scripts/gather_depths.py` |
| gather buffer depth | 1 to 4, set by trial synthesis | 1 (top 15,739 cells at depth 1, 16,495 at 2, 17,380 at 3, 17,816 at 4) | trial synthesis, Design Specification |
| cells | quadrant about 22,000, top about 14,000 | quadrant 14,277 synthesized, 14,808 placed; top 15,666 synthesized | `make quad-synth`, `make top-synth` |
| starting utilization | 54% | quadrant 53.7% | `make quad-check-floorplan` |
| channels between quadrants | at most 12 um | 8.0 um horizontal channel | top floorplan |
| layers | quadrant M1 to M6, top M1 to M7, M8 and M9 power | as set in the flow, quadrant checked | `make quad-check-floorplan` |
| SLVT share | at most 32% of cells | 0% at placement at both levels | placement runs |
| static IR drop | at most 3% per rail (1% quadrant, 2% top) | quadrant 0.51% on VDD, 0.50% on VSS (placement estimate, 3 mW per SRAM) | quadrant placement |
| coverage | 90% of lines and branches | 99.0% of lines, 97.2% of branches | `signoff run --only coverage`, commit 8707e70 |
| mutants | 85% of 30, 70% of 20 in control logic | caught 28 of 30 (93.3%) and 19 of 20 (95%) | `signoff run --only mutants`, commit 5916964 |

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
flush of the placed quadrant, and the top's synthesis with its early
sign-off run. It ends with a line `N passed, N failed`.

Other targets:

| target | result |
|---|---|
| `make quad-place`, `make top-place` | synthesis, floorplan, scan, placement of each level under `build/` |
| `make quad-views` | the quadrant abstract and its timing model at each corner, for the top |
| `make model` | the Murphi models of the links and the slot pipeline, outside CI |
| `make four-state`, `make scan-shift BLOCK=... DB=...` | the project's own simulations |

## Open items

- Clock trees, routing, GDS, the hand-off views (LEF, Liberty, netlist, SPEF,
  SDC) and `make signoff` do not exist yet, so no `signoff run` has covered
  timing, layout, power, IR drop, DRC or LVS.
- The way-disable mask is also cleared by a fabric reset asserted within
  about four `hclk` cycles after a core reset ends, because the fabric sees
  the core reset through a synchronizer with a hold time (Interface
  Specification, section Resets).
- Three mutants survive: two make tag copy 0 read in idle cycles, one
  inverts a term that is never true. The analysis that none changes an
  output rests on reading the RTL, not on a proof.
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
