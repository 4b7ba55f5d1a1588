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

![Floorplan of lowick_lb, run full-8](runs/lowick_lb_floorplan.png)

The picture shows the 16 slot banks and 4 metadata banks (128x64) and the
4 tag arrays (32x46), the placed cells coloured by unit, and the pins by
edge. The routed layout is in `runs/lowick_lb_routed.png`.

## Targets and results

All figures are from the closing run `signoff-6`, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `7c65ac7` with an
empty build folder: the sign-off command's figures, and the clock check,
floorplan check and cell report that the run made on its layout, which
is run `full-8` (record `runs/signoff_6.rst`).

| target (slow corner SS 0.63 V 100 C with OCV; hold also at FF) | limit | measured |
|---|---|---|
| setup slack, functional mode | at least 0 | +49.9 ps (SS) |
| setup slack, shift mode | at least 0 | +523.4 ps (SS) |
| hold slack, both modes | at least 0 | +11.0 ps (FF), +35.6 ps (SS) |
| clock insertion delay, flops and 24 SRAM clock pins | at most 350 ps | 248.8 ps (SS, extracted) |
| clock skew, same sinks | at most 80 ps | 45.0 ps |
| SLVT share of instances | at most 25% | 0.71% |
| off-list cells after every stage and repair | 0 | 0 |
| static IR drop per rail | at most 3% | 1.49% (VDD), 1.16% (VSS) |
| fetch address to first packet | at most 6 cycles | 6 cycles |
| loop throughput with 16 slots | 8 micro-ops per cycle | 8.0 micro-ops per cycle |
| utilization at placement | 52% | 52.2% |
| die area (goal fixed at RTL freeze) | at most 27,189 um2 | 27,188 um2 (201.798 x 134.730 um) |
| placed instances (plan) | about 50,000 | 47,837 after routing, taps and fill aside |
| DRC and LVS | clean | DRC 0 markers beyond a stock block's (59 of 294 windows), LVS clean |

## Status

The block is signed off. Run `signoff-6` ended SIGNOFF PASS with 28
checks passed, the die area goal included, and the project's clock,
floorplan, scan shift and reset checks passed after it. The RTL was
frozen and the outline derived from its measured area
(`runs/rtl_freeze.rst`), and two reviews of the plan followed, with their
cases closed in `doc/design_review.rst`.

Closed in this round (records in `runs/`):

* Hold repair cost: 2,593 hold cells in place of 7,341 (200 um2 in place
  of 608), from the library's hold cells, one hold repair at global
  route, and scan chains stitched by clock gate (`hold_repair.rst`).
* A post-route ECO stage between routing and the final stage
  (`eco_stage.rst`). In `full-8` it resized one cell for a slew violator.
* The fill rules now state what the fill unit does (which lines it may
  drop, the group that finishes a line, one conditional branch per
  instruction), and the model and testbench follow (`closure.rst`).
* Directed phases for the second review's survivors and thin checks, and
  fixed replay programs in `tests/cases` (`closure_directed.rst`).
* The clock check now times the routed tree with its extracted wires; it
  had timed it with pin loads alone, about 90 ps low.
* Hand-off views that stand alone, checked in a fresh timing session
  against the sign-off figures (`handoff_views.rst`, `make handoff-check`),
  and the integration notes in `doc/integration.rst`.

Still open:

* Global route (design review R10): three gcell edges one track over
  their adjusted capacity after the repairs (three after the first
  route), each with free tracks; the detailed router ends with no
  violation. Ten attempts are listed in `signoff/pending` and
  `runs/global_route_congestion.rst`.
* Mutants `read_fill` and `chain_hit` survive; both are believed
  unobservable, and their equivalence proofs ended without an answer
  within the budget (mutant proofs in `tools/`).
* The bench's Line write check is weak in practice: the ports do not show
  when a line waits, so most lines after the first two of a case are
  excused. The fill unit fuzz that compared the unit with the model runs
  outside the repository.

## Release 1.0

Version 1.0 is commit `7c65ac7`, tagged `v1.0`. From a clean checkout of
it with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` gave
`signoff-6` (SIGNOFF PASS), `signoff run signoff/lowick_lb.toml
--release` gave `release-1.0` (SIGNOFF PASS, 29 checks, the record check
included), and `make handoff` with `make handoff-check` wrote the views and
matched them to `signoff-6` within 1.2 ps (`runs/release_1_0.rst`). The
figures above come from those runs and from run `full-8`. The commits
after the tag change only records, this README, the design review's
results and the hand-off cell table's stage order. What stays open at
release is listed under Status.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, by
default `/opt/orfs/flow`), OpenROAD, Verilator, Python 3 and the sign-off
command `signoff`, which the project uses as its sign-off and does not
contain. The synthesis, place-and-route, simulation and equivalence tools
are named only in `tools/`, whose `README.rst` gives their versions and
which tool runs each step.

| command | result |
|---|---|
| `make ci` | the test command: model tests, cell checks, specification and bench with coverage and mutants, the bench with internal checks, synthesis, the flow through placement with its floorplan check, the early constraint check, equivalence of the placed netlist, scan shift and reset checks |
| `make synth` | the cell subset and the synthesized netlist in `build/synth`, with its cell report |
| `make place-global`, `make place` | the layout through global and detailed placement |
| `make final` | the layout to GDS through the post-route ECO stage, with the cell report after every stage and repair and the clock check |
| `make eco` | the layout through the post-route ECO stage |
| `make hold-report` | the hold cells of each stage by path class, with their area, power and worst endpoints |
| `make floorplan-picture` | `runs/lowick_lb_floorplan.png` from the routed DEF |
| `make signoff` | the whole rebuild and `signoff run signoff/lowick_lb.toml`, then the clock, floorplan, scan shift and reset checks |
| `make handoff` | the views for integration in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner, cell table); `doc/integration.rst` describes them |
| `make handoff-check` | the views timed in a fresh session against the committed SDCs and the sign-off command's slack |
| `make bench-verilator` | every testbench run in the two-state simulator, as the sign-off command runs it; `tools/README.rst` names the four-state target |
| `make bench-probes` | every run with the fill unit's internal checks (line buffer stability and write timing), which the sign-off bench may not hold |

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
