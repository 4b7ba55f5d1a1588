# Lowick-LB

Lowick-LB is the trace-based micro-op loop cache of one server core, one
per core and 32 per die. It sits between the branch predictor and decode,
holds 128 trace lines (4 ways by 32 sets) of 16 micro-ops, matches the
predictor's directions against the directions recorded in a line, and
feeds decode with the matching prefix in 8-wide packets, so that a hot
loop runs at 8 micro-ops per cycle while the front end stops. A fill unit
builds the lines from the retire stream. The block is one flat level,
`lowick_lb`, closed on ASAP7 with the product's yield-approved cell subset
and 24 SRAM macros, for the core's 1 GHz grade. Release 2.2 is the head:
release 2.1's function with six fill unit and register port faults
mended, as a new layout from synthesis with the outline, pins, macros,
cycle timing and spare cells of release 2.0.

![Release 2.2 floorplan after routing, run signoff-11, spare cells framed](runs/lowick_lb_floorplan.png)

The picture shows the routed layout of run `signoff-11`: the macros, the
standard cells coloured by the unit in their instance name, the pins by
edge, and the 48 spare cell groups framed in yellow. The flat netlist keeps
a unit only in register, clock gate and macro names, so most logic is
grey.

## Targets and results

The release 2.2 column is run `signoff-11`: `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `47063f1` with an
empty build folder (record `runs/release_2_2.rst`). The figures are the
sign-off command's and those of the project's own checks on that run's
layout. Release 2.1's column is run `signoff-eco2`, its ECO on release
2.0's layout, which missed setup (record `runs/release_2_1.rst`), and
release 2.0's is run `signoff-9` (record `runs/release_2_0.rst`).

| target (slow corner SS 0.63 V 100 C with OCV; hold also at FF) | limit | release 2.2, `signoff-11` | release 2.1, `signoff-eco2` | release 2.0, `signoff-9` |
|---|---|---|---|---|
| setup slack, functional mode | at least 0 | +28.3 ps (SS) | -241.7 ps (SS), 404 endpoints | +33.9 ps (SS) |
| setup slack, shift mode | at least 0 | +273.2 ps (SS) | +286.0 ps (SS) | +286.0 ps (SS) |
| hold slack, both modes | at least 0 | +12.2 ps (FF), +36.2 ps (SS) | +11.1 ps (FF), +36.8 ps (SS) | +10.8 ps (FF), +35.0 ps (SS) |
| port budgets, north, east, west | their share of the period | 358, 400, 545 ps | 358, 400, 545 ps | 358, 400, 545 ps |
| clock insertion delay, flops and 24 SRAM clock pins | at most 350 ps | 263.6 ps (SS, extracted) | 256.5 ps (SS, hand-off extraction) | 258.4 ps (SS, extracted) |
| clock skew, same sinks | at most 80 ps | 48.6 ps | 40.1 ps | 40.6 ps |
| SLVT share of instances | at most 25% | 11.82% | 13.77% | 13.70% |
| off-list cells after every stage and repair | 0 | 0 | 0, the ECO included | 0 |
| static IR drop per rail | at most 3% | 1.74% (VDD), 1.36% (VSS) | 1.75% (VDD), 1.36% (VSS) | 1.75% (VDD), 1.36% (VSS) |
| fetch address to first packet | at most 6 cycles | 6 cycles | 6 cycles | 6 cycles |
| loop throughput with 16 slots | 8 micro-ops per cycle | 8.0 micro-ops per cycle | 8.0 micro-ops per cycle | 8.0 micro-ops per cycle |
| scan chains | at most 1,000 flops | 824 flops at most, nine chains | 823 flops at most, nine chains | 823 flops at most, nine chains |
| utilization at placement | 52% | 53.9%, within the floorplan check's 2 points | 2.0's placement, then 48 ECO cells in free sites | 53.6%, within the floorplan check's 2 points |
| die area (goal fixed at release 1.0's RTL freeze) | at most 27,189 um2 | 27,188 um2, the same outline | 27,188 um2, the same outline | 27,188 um2 (201.798 x 134.730 um) |
| placed instances (plan) | about 50,000 | 53,083, 576 of them spare cells | 52,328, 576 of them spare cells | 52,280, 576 of them spare cells |
| DRC and LVS | clean | DRC 0 markers beyond a stock block's, LVS clean | DRC 0 markers beyond a stock block's, LVS clean | DRC 0 markers beyond a stock block's, LVS clean |

Release 1.1 met the same targets at 850 MHz in run `signoff-eco1`, with
+6.1 ps of setup at SS (record `runs/release_1_1.rst`).

## Releases

| release | commit | sign-off run | what it closes | open at release |
|---|---|---|---|---|
| 1.0 | `7c65ac7` | `signoff-6`, `release-1.0` (`runs/release_1_0.rst`) | the block to its targets at 850 MHz, hold repair cost, post-route ECO stage, hand-off views | R10 global route overflow; mutants `read_fill` and `chain_hit` |
| 1.1 | `cba9945` | `signoff-eco1` (`runs/release_1_1.rst`) | register 8 `drops` as an ECO on 1.0's layout; fill unit fuzz with fixed seeds; the model's cancelled write and exact lookup edge; `read_fill` proved equivalent on its unit | R10; `chain_hit` undecided; 645 fuzz seeds where the fill unit and the model differ; setup at SS +6.1 ps |
| 2.0 | `eaaf2a6` | `signoff-9`, `release-2.0` (`runs/release_2_0.rst`) | 1 GHz: the fill unit's enable sources and line start cone, the counters, the lookup, path and storage paths restructured with every port event at its cycle; SLVT for setup repair alone; spare cells; routed timing with the hand-off extraction; the release 1.1 patches folded in | R10 (18 tracks over); the bench's two ratio-bound runs at 1.176 ns; 645 fuzz seeds; a new mutant survivor that only the fill unit fuzz catches; the fill unit unproved against 1.1 |
| 2.1 (not signed off) | `0506b2b` for the layout | `signoff-eco2` (`runs/release_2_1.rst`) | the group rest and restart rules in the specification, model and fill unit; the armed state of an ended line; the fuzz and lockstep check per release; every bench run at 1.0 ns; `chain_hit` proved by its block | setup at SS -241.7 ps; the carried-line fault (R21-1) and its bench case; the split-lend drop (R21-4); R10 |
| 2.2 | `47063f1` | `signoff-11` (`runs/release_2_2.rst`) | the six port-level faults of release 2.1: the owed invalidate-all acknowledge after a register reset, instruction starts through the reset walk, the retire group at a redirect, miss or takeover edge, the carried line (R21-1), purge until the handshake ends, the line after a split line (R21-4); setup met again with the fill unit synthesized anew; hold repair at the ports | R10 (23 tracks over); the end place and free buffer mutant survivors, which rule (a) excuses; the unit proofs against 1.1 not reworked; the `reg_clk` arrival spread not measured |

A release is its commit. Release 2.2 rebuilds from `47063f1` with `make
final THREADS=8` and an empty build folder, to a final DEF whose checksum
is `runs/release_2_2_def.sha256`. Later commits on the head change
documents, run records, the pending list and the mutant proofs only, so
the head rebuilds the same DEF. Earlier releases rebuild from their own
commits, each with an empty build folder:

* Release 2.1: check out `a20d991` over a build of release 2.0 and run
  `make eco2-final` (the ECO runs on 4 threads whatever `THREADS` says).
  Its final DEF has the checksum `runs/release_2_1_def.sha256`, and a clean
  checkout of `0506b2b` over a copy of release 2.0's build gave that DEF
  byte for byte.
* Release 2.0: check out `eaaf2a6` and run `make final THREADS=8`, to a
  final DEF whose checksum is `runs/release_2_0_def.sha256`.
* Release 1.0: check out `7c65ac7`, run `make final THREADS=8`, and compare
  `sha256sum build/flow/results/final.def` with
  `runs/release_1_0_def.sha256`. From `cba9945`, `make final THREADS=8 &&
  make release-check` does both. Both were done again in the 2.0 work and
  matched.
* Release 1.1: check out `cba9945`, run `make final THREADS=8`, then `make
  eco1-layout` (the ECO runs on 4 threads whatever `THREADS` says); `make
  eco1-signoff`, `make eco1-handoff` and `make eco1-handoff-check` sign it
  off and write its views. Rebuilt so in the 2.0 work, the ECO's final DEF
  was equal byte for byte to the one that `signoff-eco1` signed off
  (`runs/release_1_1_def.sha256`).

`eco/README.rst` describes the ECO scripts of releases 1.1 and 2.1, which
the head keeps for the next ECO on release 2.2's layout.

## Status

Release 2.2 is signed off. In run `signoff-11` (`make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `47063f1` with an
empty build folder) the sign-off command gave SIGNOFF PASS with 28 checks
passed and six not applicable (frozen, antenna, rebuilt, levels, faults,
record), and the own checks passed: clock, floorplan, scan shift through
all nine chains, reset, and the long fuzz draw at 16 slots inside `make
signoff`, and the long fuzz draw at 12 slots, the long lockstep check
(200 seeds and 120 M core cycles, every difference traced) and the 12-slot bench as the same targets on a second clean
checkout of that commit, because the lockstep check's 200 seeds take over
an hour. `make handoff-check` on the same build found the views within
0.8 ps of the sign-off slack in both modes at both corners.
Release 2.1 was not signed off: its ECO missed setup at SS by 241.7 ps in
`signoff-eco2`. Releases 2.0 (`signoff-9`), 1.0 (`signoff-6`) and 1.1
(`signoff-eco1`) stay signed off.

Closed for release 2.2 (record `runs/release_2_2.rst`, the review table in
`doc/design_review.rst`):

* The invalidate-all acknowledge is owed only while its request is seen,
  so a register reset during the walk no longer lets the next access
  complete on the walk's acknowledge, and no `reg_ack` rises without a
  request (review row R7).
* `purge` holds until the core domain's acknowledge falls, so no line
  built before `reg_ack` rises is valid after it.
* Instruction boundaries are tracked through the groups of the reset
  walk, so no line starts inside an instruction after a core reset.
* The retire group sampled at the edge of a redirect, a taken miss or a
  lookup start is used first with the old state, so a line that it
  finishes is written.
* The carried line keeps its own micro-ops (R21-1), and a line after a
  split line finished by the same group is written (R21-4), at 16 and 12
  slots.
* Setup in functional mode, which release 2.1 missed by 241.7 ps, with the
  fill unit synthesized and laid out again.
* The interface specification closes its open cases where a reader looks
  for them, and the model has release 2.2 (210 tests).
* A testbench case for each fault at the ports, each failing on release
  2.1's RTL, and a 12-slot build of eight directed phases (`make
  bench-12`), two of which fail on the RTL before the 12-slot mends.
* The fill unit fuzz on release 2.2 at 16 and 12 slots, with groups at the
  event edges and core resets inside the stream, and the lockstep check
  of 2.2 against 2.1, every difference traced to a mended case.

Still open, each listed in `signoff/pending` where it has a key:

* Global route (design review R10): 22 gcell edges stay over their
  adjusted capacity by 23 tracks in all after the router's repairs in
  `signoff-11`, each with free tracks nearby, and the detailed router ends
  with no violation.
* Two survivors of the sign-off mutant draw, the end place
  (`slot_ahead[place-1]`) and the inverted free buffer test in
  `next_buffer` (`rtl/lb_fill.sv`), change only which lines are dropped
  while another line waits, which Line write rule (a) allows, so no
  testbench case can catch them. `make mutant-proof-next_buffer` bounds the
  second to such lines. The other two survivors are proved equivalent
  (`read_fill`, and `armed` in `make mutant-proof-armed_idle`).
* The lockstep check against release 2.1 sees the carried-full and
  split-next cases differ on only 317 and 86 of the long draw's 120 M core
  cycles and never in the short draw, and its first-difference probe is
  weak for the open-only case (`tests/lockstep/README.rst`). The fuzz
  seeds and the bench phases of those faults drive them instead.
* `make unit-proofs` is release 2.0's proof against release 1.1. On release
  2.2 the lookup and path units are still proved equal, while the control
  unit and the fill unit's bounded run differ, because the mends change
  both units' function. The proofs were not reworked.
* The interface leaves open the PC that the fill unit waits for when fill
  is enabled again after a line that had ended and waited for its
  finishing group. The block takes neither the latched PC nor the waiting
  line's in every case, so "Lowick-LB interface", section Fill, says that
  it is not specified.
* The spread of the `reg_clk` arrivals was not measured on release 2.2's
  layout; `doc/integration.rst` gives the sign-off command's mean arrival.
* Utilization at placement (53.9%), the SLVT share, power, the hold cells
  at the input ports and the statistics counters' free-running increment
  registers (V2) wait for an area and power release.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, by
default `/opt/orfs/flow`), OpenROAD, Verilator, SymbiYosys, Python 3 and
the sign-off command `signoff`, which the project uses as its sign-off and
does not contain. The synthesis, place-and-route, simulation and
equivalence tools are named only in `tools/`, whose `README.rst` gives
their versions and which tool runs each step.

| command | result |
|---|---|
| `make ci` | the test command: model tests, fill unit fuzz at 16 and 12 slots, cell checks, lockstep check, specification and bench with coverage and mutants, the bench with internal checks, the 12-slot bench, synthesis, the flow through placement with its floorplan, chain count and spare cell checks, the early constraint check, equivalence of the placed netlist, scan shift and reset checks |
| `make synth` | the cell subset and the synthesized netlist in `build/synth`, with its cell report |
| `make chain-budget` | the registers of the netlist divided over the scan chains, checked against 1,000 flops before the floorplan |
| `make place-global`, `make place` | the layout through global and detailed placement, spare cells placed at the floorplan |
| `make final` | the layout to GDS through the post-route ECO stage, with the cell and spare cell report after every stage and repair, and the clock check |
| `make hold-report` | the hold cells of each stage by path class |
| `make floorplan-picture` | `runs/lowick_lb_floorplan.png` from the routed DEF |
| `make signoff` | the whole rebuild to GDS, `signoff run` on `signoff/lowick_lb.toml` (`SIGNOFF_FLAGS` is passed to it), then the own checks: clock, floorplan, scan shift, reset, the long fuzz draw at 16 and 12 slots, the long lockstep check and the 12-slot bench |
| `make handoff`, `make handoff-check` | the views for integration in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner, cell table, spare cell table), and their check in a fresh timing session; `doc/integration.rst` describes them |
| `make fill-fuzz`, `make fill-fuzz-long` | the fill unit against the reference model with fixed seeds: the short draw (CI) and the long one (sign-off); `FUZZ_SLOTS=12` runs the 12-slot unit, `FUZZ_RELEASE` another release's model and list |
| `make lockstep`, `make lockstep-long`, `make lockstep-cases` | the RTL against release 2.1's, port by port and cycle by cycle under random traffic, with every difference traced to a mended case, and the check's bad cases |
| `make bench-verilator` | every testbench run in the two-state simulator, as the sign-off command runs it; `tools/README.rst` names the four-state target |
| `make bench-probes` | every run with the fill unit's internal checks |
| `make bench-12` | the directed phases of the mended faults on a 12-slot build of the block |
| `make unit-proofs` | release 2.0's unit proofs of the restructured RTL against release 1.1's (see Status for what they give on release 2.2) |
| `make mutant-proofs` | the unit proofs of the surviving mutants; `tests/mutant_proofs/proofs.mk` has each target |

`build/` can be a link to a folder outside the checkout. A stage reruns
only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `doc/` | the design specification, the interface specification, the microarchitecture, the integration notes, the review table and the reference model's guide |
| `rtl/`, `sim/` | the SystemVerilog RTL, one module per file, and the SRAM simulation models |
| `tb/`, `model/`, `tests/` | the self-checking testbench, the Python reference model, the fill unit fuzz, the lockstep check, the unit and mutant proofs, the own checks' benches and bad cases |
| `eco/` | the ECO scripts of releases 1.1 and 2.1 and their description |
| `constraints/` | the SDC of the functional and the scan shift mode |
| `flow/` | the layout flow settings and hooks |
| `scripts/` | cell subset, cell report, chain count, path classes, floorplan, clock, scan shift and reset checks, CI steps |
| `signoff/` | the sign-off configuration, its settings, the locked limits and the pending list |
| `runs/` | the run table, the run records and the layout pictures |
| `tools/` | everything that names the tools |
