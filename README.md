# Lowick-LB

Lowick-LB is the trace-based micro-op loop cache of one server core, one
per core and 32 per die. It sits between the branch predictor and decode,
holds 128 trace lines (4 ways by 32 sets) of 16 micro-ops, matches the
predictor's directions against the directions recorded in a line, and
feeds decode with the matching prefix in 8-wide packets, so that a hot
loop runs at 8 micro-ops per cycle while the front end stops. A fill unit
builds the lines from the retire stream. The block is one flat level,
`lowick_lb`, closed on ASAP7 with the product's yield-approved cell subset
and 24 SRAM macros. Release 2.0 is the core's 1 GHz grade: the same
function, cycle timing, outline and pins as release 1.1 at 850 MHz, whose
dropped-line counter (register 8, `drops`) is now part of the RTL, with
spare cells for metal-only ECOs.

![Release 2.0 floorplan after routing, run signoff-9, spare cells framed](runs/lowick_lb_floorplan.png)

The picture shows the routed layout of run `signoff-9`: the macros, the
standard cells coloured by the unit in their instance name, the pins by
edge, and the 48 spare cell groups framed in yellow. The flat netlist keeps
a unit only in register, clock gate and macro names, so most logic is
grey.

## Targets and results

The release 2.0 column is run `signoff-9`: `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `eaaf2a6` with an
empty build folder (record `runs/release_2_0.rst`). The figures are the
sign-off command's and those of the project's own checks on that run's
layout. Release 1.1's column is run `signoff-eco1` at 850 MHz.

| target (slow corner SS 0.63 V 100 C with OCV; hold also at FF) | limit | release 2.0, `signoff-9` (1 GHz) | release 1.1, `signoff-eco1` (850 MHz) |
|---|---|---|---|
| setup slack, functional mode | at least 0 | +33.9 ps (SS) | +6.1 ps (SS) |
| setup slack, shift mode | at least 0 | +286.0 ps (SS) | +355.4 ps (SS) |
| hold slack, both modes | at least 0 | +10.8 ps (FF), +35.0 ps (SS) | +11.4 ps (FF), +37.5 ps (SS) |
| port budgets, north, east, west | their share of the period | 358, 400, 545 ps | 420, 470, 640 ps |
| clock insertion delay, flops and 24 SRAM clock pins | at most 350 ps | 258.4 ps (SS, extracted) | 253.8 ps (SS, extracted) |
| clock skew, same sinks | at most 80 ps | 40.6 ps | 48.0 ps |
| SLVT share of instances | at most 25% | 13.70% | 1.53% |
| off-list cells after every stage and repair | 0 | 0 | 0, the ECO included |
| static IR drop per rail | at most 3% | 1.75% (VDD), 1.36% (VSS), macros at 2.36 and 1.18 mW | 1.49% (VDD), 1.16% (VSS), macros at 2.0 and 1.0 mW |
| fetch address to first packet | at most 6 cycles | 6 cycles | 6 cycles |
| loop throughput with 16 slots | 8 micro-ops per cycle | 8.0 micro-ops per cycle | 8.0 micro-ops per cycle |
| scan chains | at most 1,000 flops | 823 flops at most, nine chains | 816 flops at most |
| utilization at placement | 52% | 53.6%, within the floorplan check's 2 points | 52.2%, then 2,929 ECO cells in free sites |
| die area (goal fixed at release 1.0's RTL freeze) | at most 27,189 um2 | 27,188 um2, the same outline | 27,188 um2 (201.798 x 134.730 um) |
| placed instances (plan) | about 50,000 | 52,280, 576 of them spare cells | 50,670 |
| DRC and LVS | clean | DRC 0 markers beyond a stock block's, LVS clean | DRC 0 markers beyond a stock block's, LVS clean |

## Releases

| release | commit | sign-off run | what it closes | open at release |
|---|---|---|---|---|
| 1.0 | `7c65ac7` | `signoff-6`, `release-1.0` (`runs/release_1_0.rst`) | the block to its targets at 850 MHz, hold repair cost, post-route ECO stage, hand-off views | R10 global route overflow; mutants `read_fill` and `chain_hit` |
| 1.1 | `cba9945` | `signoff-eco1` (`runs/release_1_1.rst`) | register 8 `drops` as an ECO on 1.0's layout; fill unit fuzz with fixed seeds; the model's cancelled write and exact lookup edge; `read_fill` proved equivalent on its unit | R10; `chain_hit` undecided; 645 fuzz seeds where the fill unit and the model differ; setup at SS +6.1 ps |
| 2.0 | `eaaf2a6` | `signoff-9`, `release-2.0` (`runs/release_2_0.rst`) | 1 GHz: the fill unit's enable sources and line start cone, the counters, the lookup, path and storage paths restructured with every port event at its cycle; SLVT for setup repair alone; spare cells; routed timing with the hand-off extraction; the release 1.1 patches folded in | R10 (18 tracks over); the bench's two ratio-bound runs at 1.176 ns; 645 fuzz seeds; a new mutant survivor that only the fill unit fuzz catches; the fill unit unproved against 1.1 |

A release is its commit. Release 2.0 rebuilds from `eaaf2a6` with `make
final THREADS=8` and an empty build folder, to a final DEF whose checksum
is `runs/release_2_0_def.sha256`. The releases at 850 MHz rebuild from
theirs:

* Release 1.0: check out `7c65ac7`, run `make final THREADS=8` with an
  empty build folder, and compare `sha256sum build/flow/results/final.def`
  with `runs/release_1_0_def.sha256`. From `cba9945`, `make final
  THREADS=8 && make release-check` does both. Both were done again in the
  2.0 work and matched.
* Release 1.1: check out `cba9945`, run `make final THREADS=8`, then `make
  eco1-layout` (the ECO runs on 4 threads whatever `THREADS` says); `make
  eco1-signoff`, `make eco1-handoff` and `make eco1-handoff-check` sign it
  off and write its views. Rebuilt so in the 2.0 work, the ECO's final DEF
  was equal byte for byte to the one that `signoff-eco1` signed off
  (`runs/release_1_1_def.sha256`).
  `eco/README.rst` describes the ECO's scripts, which the head keeps for
  the next ECO.

## Status

Release 2.0 is signed off: `signoff-9` gave SIGNOFF PASS with 28 checks
on commit `eaaf2a6`, the project's own checks passed after it, and the
release run `release-2.0` on the same build gave SIGNOFF PASS with 29
checks, the record check among them.
Commits after it change records and documents only. Releases 1.0
(`signoff-6`, again in `signoff-7`) and 1.1 (`signoff-eco1`) are signed
off at 850 MHz.

Closed for release 2.0 (records in `runs/`, the review table in
`doc/design_review.rst`):

* The baseline at 1 GHz by path class before any change (`runs/baseline_1ghz.rst`).
* The fill unit restructure, with per-source slack tables for the slot
  clock-gate enables (`runs/rtl_1ghz_fill.rst`), and the control, lookup,
  path and storage restructure (`runs/rtl_1ghz_control.rst`). The locked
  bench, the model, the fill unit fuzz (same known misses), a lockstep
  check against release 1.1's RTL (`runs/lockstep.rst`) and unit proofs of
  the control, lookup and path units against release 1.1's
  (`runs/unit_proofs.rst`) show every port event at its cycle.
* The design review of the changes (V1 to V3) and rows for the plan
  review's findings G1 to G4.
* SLVT offered to setup repair alone, after a pass without it; the share
  by stage is in "Lowick-LB design specification" (Threshold voltages).
* 48 spare groups, 576 cells, kept through the flow and listed in the
  hand-off (`runs/spare_cells.rst`); the chains counted before the
  floorplan and balanced again (823 flops at most).
* The flow's routed timing reports read the hand-off's extraction.
* Release 1.1's patches folded into `rtl/` and `tb/`, and its ECO flow
  taken out of the head.

Still open, each listed in `signoff/pending` where it has a key:

* Global route (design review R10): 18 gcell edges one track over after
  the router's repairs in `signoff-9` (release 1.0 ended with 3). The
  count moves between 5 and 28 with every change of the placement, always
  at the edges of the slot bank columns, and every detailed route ends
  clean; keeping the spare cells out of the slot array's channels made it
  28. Listed in `signoff/pending`.
* The locked bench's `mismatch` and `random` runs hold only at the 850
  MHz clock ratio and run at 1.176 ns; the other ten run at 1.0 ns
  (`runs/bench_clock_ratio.rst`, pending key `bench_ratio_checks`). The
  two fixed replay programs have not run at 1.0 ns.
* The fill unit fuzz keeps its 645 seeds where the fill unit and the model
  differ, the same as release 1.1's: the `group-rest` defect against the
  Line end rules and the unspecified restart PC after invalidate-all, both
  function changes for a later release, and 8 seeds with no cause yet.
* The sign-off draw of `signoff-9` leaves two survivors (28 of 30 caught,
  20 of 20 in control): `read_fill`, whose unit proof passes, as in
  release 1.1, and a new one in the fill unit's end place index
  (`rtl/lb_fill.sv`, `slot_ahead[place-1]`), which the fill unit fuzz
  catches and the locked bench does not. Release 1.1's survivor
  `chain_hit` is no longer drawn; its unit proof stays undecided, and its
  harness's clock may not toggle as its comment says (an undriven global
  clock wire turns into a free signal).
* The fill unit is not proved equal to release 1.1's: the lockstep check
  and the fuzz find no difference, and tying its `end_pick[LANES]` low
  shows only in `line_meta` while `line_valid` is low in the shortest
  trace, bounded to six steps otherwise. The storage unit is in no proof.
* Utilization at placement is 53.6% in the fixed outline, against 52% at
  release 1.0's freeze.
* The statistics counters' 140 increment registers run on the free clock
  (review finding V2, kept with its reason).

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, by
default `/opt/orfs/flow`), OpenROAD, Verilator, SymbiYosys, Python 3 and
the sign-off command `signoff`, which the project uses as its sign-off and
does not contain. The synthesis, place-and-route, simulation and
equivalence tools are named only in `tools/`, whose `README.rst` gives
their versions and which tool runs each step.

| command | result |
|---|---|
| `make ci` | the test command: model tests, fill unit fuzz, cell checks, lockstep check, specification and bench with coverage and mutants, the bench with internal checks, synthesis, the flow through placement with its floorplan, chain count and spare cell checks, the early constraint check, equivalence of the placed netlist, scan shift and reset checks |
| `make synth` | the cell subset and the synthesized netlist in `build/synth`, with its cell report |
| `make chain-budget` | the registers of the netlist divided over the scan chains, checked against 1,000 flops before the floorplan |
| `make place-global`, `make place` | the layout through global and detailed placement, spare cells placed at the floorplan |
| `make final` | the layout to GDS through the post-route ECO stage, with the cell and spare cell report after every stage and repair, and the clock check |
| `make hold-report` | the hold cells of each stage by path class |
| `make floorplan-picture` | `runs/lowick_lb_floorplan.png` from the routed DEF |
| `make signoff` | the whole rebuild and `signoff run signoff/lowick_lb.toml`, then the clock, floorplan, scan shift and reset checks, the long fill unit fuzz and the lockstep check |
| `make handoff`, `make handoff-check` | the views for integration in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner, cell table, spare cell table), and their check in a fresh timing session; `doc/integration.rst` describes them |
| `make fill-fuzz`, `make fill-fuzz-long` | the fill unit against the reference model with fixed seeds: the short draw (CI) and the long one (sign-off) |
| `make lockstep`, `make lockstep-long` | the RTL against release 1.1's, port by port and cycle by cycle, under random traffic |
| `make unit-proofs` | the unit proofs of the restructured RTL against release 1.1's |
| `make mutant-proof-read_fill` | the unit proof of the `read_fill` mutant; `tests/mutant_proofs/proofs.mk` has the others |
| `make bench-verilator` | every testbench run in the two-state simulator, as the sign-off command runs it; `tools/README.rst` names the four-state target |
| `make bench-probes` | every run with the fill unit's internal checks |

`build/` can be a link to a folder outside the checkout. A stage reruns
only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `doc/` | the design specification, the interface specification, the microarchitecture, the integration notes, the review table and the reference model's guide |
| `rtl/`, `sim/` | the SystemVerilog RTL, one module per file, and the SRAM simulation models |
| `tb/`, `model/`, `tests/` | the self-checking testbench, the Python reference model, the fill unit fuzz, the lockstep check, the unit and mutant proofs, the own checks' benches and bad cases |
| `eco/` | the functional ECO scripts of release 1.1, kept for the next ECO |
| `constraints/` | the SDC of the functional and the scan shift mode |
| `flow/` | the layout flow settings and hooks |
| `scripts/` | cell subset, cell report, chain count, path classes, floorplan, clock, scan shift and reset checks, CI steps |
| `signoff/` | the sign-off configuration, its settings, the locked limits and the pending list |
| `runs/` | the run table, the run records and the layout pictures |
| `tools/` | everything that names the tools |
