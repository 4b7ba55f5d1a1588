# Lowick-LB

Lowick-LB is the trace-based micro-op loop cache of one server core, one
per core and 32 per die. It sits between the branch predictor and decode,
holds 128 trace lines (4 ways by 32 sets) of 16 micro-ops, matches the
predictor's directions against the directions recorded in a line, and
feeds decode with the matching prefix in 8-wide packets, so that a hot
loop runs at 8 micro-ops per cycle while the front end stops. A fill unit
builds the lines from the retire stream. The block is one flat level,
`lowick_lb`, closed on ASAP7 with the product's yield-approved cell subset
at 850 MHz, with 24 SRAM macros.

![Routed layout of lowick_lb](runs/lowick_lb_routed.png)

**The block is not signed off.** The last whole sign-off run still has the
misses listed under Status, and each stands in `signoff/pending`.

## Targets and results

Figures are from run `full-3` of the frozen RTL (commit db3cfa6 and
later, which change no RTL) and its sign-off run `signoff-3`, unless
another run is named. `runs/runs.rst` lists every layout run.

| target (slow corner SS 0.63 V 100 C with OCV; hold also at FF) | limit | measured | source |
|---|---|---|---|
| setup slack, functional and shift modes | at least 0 | +57.0 ps (functional, SS); +515.5 ps (shift) | `signoff-3` slack check |
| hold slack, every mode and corner | at least 0 | +8.1 ps (FF); +25.5 ps (SS) | `signoff-3` slack check |
| clock insertion delay, flops and 24 SRAM clock pins | at most 350 ps | 155 ps | `full-3`, clock check |
| clock skew, same sinks | at most 80 ps | 47 ps | `full-3`, clock check |
| SLVT share of instances | at most 25% | 0.54% | `full-3`, cell report after routing |
| off-list cells after every stage | 0 | 0 | `full-3`, cell report at each stage |
| static IR drop per rail | at most 3% | 1.48% (VDD), 1.16% (VSS) | `signoff-3` ir check |
| fetch address to first packet | at most 6 cycles | 6 (5 after a takeover) | testbench `workload` run |
| loop throughput | 8 micro-ops per cycle with 16 slots | 8.0 | testbench `workload` run |
| utilization at placement | 52% | 51.9% | `full-3`, floorplan check |
| outline | 1.5:1, long east to west | core 195.318 x 130.410 um, die 201.798 x 134.730 um | `full-3` |
| placed instances (plan) | about 50,000 | 50,632 after routing, plus fill and taps | `full-3` |
| DRC and LVS | clean | DRC 0 markers beyond a stock block's, LVS clean | `signoff-3` drc and lvs checks |

## Status

The RTL is frozen, and the outline was derived from its measured area
(`runs/rtl_freeze.rst`). All twelve testbench runs pass, with 99.8% of
lines and 99.7% of branches covered and 28 of 30 mutants caught. The
sign-off run `signoff-3` on `full-3` (`make final`, then `signoff run
signoff/lowick_lb.toml -D build=build/r3 --record`) ended SIGNOFF FAIL
with 26 checks passed, among them slack, clocks, sdc, constrained,
electrical, crossings, equiv, rtl, power, ir, routing, drc, lvs, bench,
coverage and goals. It failed gatesim, now listed below, and mutants only
on a pending row of an earlier draw that had already been removed (28 of
30 and 15 of 17 decided mutants caught). The sign-off command wrote
`runs/signoff.csv` for its record check in that run.

Still open, in `signoff/pending`:

* gatesim: the `random` run fails from the all-ones start on both
  netlists and on the RTL. That start changes the testbench's own random
  choices, and its retire stream then restarts at a redirect PC without a
  branch while old-path instructions still retire, so the fill unit
  builds a line from a stream that is not in program order. The RTL
  follows the fill rules; the run's stimulus has to be corrected.
* The global router ends with six gcell edges one track over their
  adjusted capacity (each with free tracks); the detailed router finishes
  with no violation.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, by
default `/opt/orfs/flow`), OpenROAD, Verilator, Python 3 and the sign-off
command `signoff`, which the project uses as its sign-off and does not
contain. The synthesis, place-and-route, simulation and equivalence tools
are named only in `tools/`, whose `README.rst` gives their versions and
which tool runs each step.

| command | result |
|---|---|
| `make ci` | the test command: model tests, cell checks, specification and bench with coverage and mutants, synthesis, the flow through placement with its floorplan check, the early constraint check, equivalence of the placed netlist, scan shift and reset checks |
| `make synth` | the cell subset and the synthesized netlist in `build/synth`, with its cell report |
| `make place-global`, `make place` | the layout through global and detailed placement |
| `make final` | the layout to GDS, with the cell report after every stage and the clock check |
| `make signoff` | the whole rebuild and `signoff run signoff/lowick_lb.toml`, then the clock, floorplan, scan shift and reset checks |
| `make handoff` | the views for integration in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, cell report) |
| `make bench-verilator` | every testbench run in the two-state simulator, as the sign-off command runs it; `tools/README.rst` names the four-state target |

`build/` can be a link to a folder outside the checkout. A stage reruns
only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `doc/` | the design specification, the interface specification, the microarchitecture, the integration notes, the review table and the reference model's guide |
| `rtl/`, `sim/` | the SystemVerilog RTL, one module per file, and the SRAM simulation models |
| `tb/`, `model/`, `tests/` | the self-checking testbench, the Python reference model, the own checks' benches and bad cases |
| `constraints/` | the SDC of the functional and the scan shift mode |
| `flow/` | the layout flow settings and hooks |
| `scripts/` | cell subset, cell report, floorplan, clock, scan shift and reset checks, CI steps |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, the run records and the layout pictures |
| `tools/` | everything that names the tools |
