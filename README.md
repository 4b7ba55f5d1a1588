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

The block passed sign-off in run `signoff-5`: `make signoff` on a clean
checkout gave SIGNOFF PASS and the project's own checks passed. One item
of the design review stays open in `signoff/pending` (see Status).

## Targets and results

Figures are from run `full-5` of the current RTL and its sign-off run
`signoff-5`, unless another run is named. `runs/runs.rst` lists every
layout run.

| target (slow corner SS 0.63 V 100 C with OCV; hold also at FF) | limit | measured | source |
|---|---|---|---|
| setup slack, functional and shift modes | at least 0 | +45.5 ps (functional, SS); +519.8 ps (shift) | `signoff-5` slack check |
| hold slack, every mode and corner | at least 0 | +9.7 ps (FF); +34.1 ps (SS) | `signoff-5` slack check |
| clock insertion delay, flops and 24 SRAM clock pins | at most 350 ps | 175 ps | `full-5`, clock check |
| clock skew, same sinks | at most 80 ps | 46 ps | `full-5`, clock check |
| SLVT share of instances | at most 25% | 0.61% | `full-5`, cell report after routing |
| off-list cells after every stage | 0 | 0 | `full-5`, cell report at each stage |
| static IR drop per rail | at most 3% | 1.49% (VDD), 1.16% (VSS) | `signoff-5` ir check |
| fetch address to first packet | at most 6 cycles | 6 (5 after a takeover) | testbench `workload` run |
| loop throughput | 8 micro-ops per cycle with 16 slots | 8.0 | testbench `workload` run |
| utilization at placement | 52% | 52.2% | `full-5`, floorplan check |
| outline | 1.5:1, long east to west | core 195.318 x 130.410 um, die 201.798 x 134.730 um | `full-5` |
| placed instances (plan) | about 50,000 | 53,552 after routing, plus fill and taps | `full-5` |
| DRC and LVS | clean | DRC 0 markers beyond a stock block's, LVS clean | `signoff-5` drc and lvs checks |

## Status

The RTL was frozen and the outline derived from its measured area
(`runs/rtl_freeze.rst`). A second review of the plan then found five
cases, and the RTL changed for four of them (`runs/second_review.rst`):
direct jumps end lines so that decode can recover every micro-op's PC,
every start PC arms the fill unit until its line is written,
invalidate-all purges the line buffers and is acknowledged after its
walk, and a disabled lookup answers with `dec_miss`. Further random
programs then found two fill unit faults that put another line's
micro-op into a line, both fixed. The outline was kept, and utilization
is 52.2%.

All twelve testbench runs pass in both simulators, and the random run
passes for 60 program seeds. The sign-off run `signoff-5` (`make
signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit fd82320,
`runs/signoff_5.rst`) ended SIGNOFF PASS with 28 checks passed, and the
clock, floorplan, scan shift and reset checks passed after it. Mutants:
26 of 30 caught over all modules and 17 of 20 in control. One testbench
phase was added after that run, and the bench, coverage, mutants and
gatesim checks passed again on it (27 of 30 mutants caught over all
modules).

Still open, in `signoff/pending`:

* The global router ends with one gcell edge one track over its adjusted
  capacity after the repairs (it has free tracks), and the detailed
  router finishes with no violation.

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
