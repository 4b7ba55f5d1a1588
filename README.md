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
spare cells for metal-only ECOs. Release 2.1 corrects the fill unit's line
end rules as a functional ECO on 2.0's layout, and is not signed off: its
layout misses setup at SS by 241.7 ps.

![Release 2.0 floorplan after routing, run signoff-9, spare cells framed](runs/lowick_lb_floorplan.png)

The picture shows the routed layout of run `signoff-9`: the macros, the
standard cells coloured by the unit in their instance name, the pins by
edge, and the 48 spare cell groups framed in yellow. The flat netlist keeps
a unit only in register, clock gate and macro names, so most logic is
grey.

## Targets and results

The release 2.1 column is run `signoff-eco2`, the sign-off command on
`signoff/lowick_lb_eco2.toml`, on the ECO of run `eco2-4` over a build of
release 2.0 whose final DEF matches `runs/release_2_0_def.sha256` (record
`runs/release_2_1.rst`). Release 2.1 does not meet the setup target. The
release 2.0 column is run `signoff-9`: `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `eaaf2a6` with an
empty build folder (record `runs/release_2_0.rst`). The figures are the
sign-off command's and those of the project's own checks on that run's
layout. Release 1.1's column is run `signoff-eco1` at 850 MHz.

| target (slow corner SS 0.63 V 100 C with OCV; hold also at FF) | limit | release 2.1, `signoff-eco2` (1 GHz) | release 2.0, `signoff-9` (1 GHz) | release 1.1, `signoff-eco1` (850 MHz) |
|---|---|---|---|---|
| setup slack, functional mode | at least 0 | -241.7 ps (SS), 404 endpoints, listed | +33.9 ps (SS) | +6.1 ps (SS) |
| setup slack, shift mode | at least 0 | +286.0 ps (SS) | +286.0 ps (SS) | +355.4 ps (SS) |
| hold slack, both modes | at least 0 | +11.1 ps (FF), +36.8 ps (SS) | +10.8 ps (FF), +35.0 ps (SS) | +11.4 ps (FF), +37.5 ps (SS) |
| port budgets, north, east, west | their share of the period | 358, 400, 545 ps | 358, 400, 545 ps | 420, 470, 640 ps |
| clock insertion delay, flops and 24 SRAM clock pins | at most 350 ps | 256.5 ps (SS, hand-off extraction) | 258.4 ps (SS, extracted) | 253.8 ps (SS, extracted) |
| clock skew, same sinks | at most 80 ps | 40.1 ps | 40.6 ps | 48.0 ps |
| SLVT share of instances | at most 25% | 13.77% | 13.70% | 1.53% |
| off-list cells after every stage and repair | 0 | 0, the ECO included | 0 | 0, the ECO included |
| static IR drop per rail | at most 3% | 1.75% (VDD), 1.36% (VSS), macros at 2.36 and 1.18 mW | 1.75% (VDD), 1.36% (VSS), macros at 2.36 and 1.18 mW | 1.49% (VDD), 1.16% (VSS), macros at 2.0 and 1.0 mW |
| fetch address to first packet | at most 6 cycles | 6 cycles | 6 cycles | 6 cycles |
| loop throughput with 16 slots | 8 micro-ops per cycle | 8.0 micro-ops per cycle | 8.0 micro-ops per cycle | 8.0 micro-ops per cycle |
| scan chains | at most 1,000 flops | 823 flops at most, nine chains | 823 flops at most, nine chains | 816 flops at most |
| utilization at placement | 52% | 2.0's placement, then 48 ECO cells in free sites | 53.6%, within the floorplan check's 2 points | 52.2%, then 2,929 ECO cells in free sites |
| die area (goal fixed at release 1.0's RTL freeze) | at most 27,189 um2 | 27,188 um2, the same outline | 27,188 um2, the same outline | 27,188 um2 (201.798 x 134.730 um) |
| placed instances (plan) | about 50,000 | 52,328, 576 of them spare cells | 52,280, 576 of them spare cells | 50,670 |
| DRC and LVS | clean | DRC 0 markers beyond a stock block's, LVS clean | DRC 0 markers beyond a stock block's, LVS clean | DRC 0 markers beyond a stock block's, LVS clean |

## Releases

| release | commit | sign-off run | what it closes | open at release |
|---|---|---|---|---|
| 1.0 | `7c65ac7` | `signoff-6`, `release-1.0` (`runs/release_1_0.rst`) | the block to its targets at 850 MHz, hold repair cost, post-route ECO stage, hand-off views | R10 global route overflow; mutants `read_fill` and `chain_hit` |
| 1.1 | `cba9945` | `signoff-eco1` (`runs/release_1_1.rst`) | register 8 `drops` as an ECO on 1.0's layout; fill unit fuzz with fixed seeds; the model's cancelled write and exact lookup edge; `read_fill` proved equivalent on its unit | R10; `chain_hit` undecided; 645 fuzz seeds where the fill unit and the model differ; setup at SS +6.1 ps |
| 2.0 | `eaaf2a6` | `signoff-9`, `release-2.0` (`runs/release_2_0.rst`) | 1 GHz: the fill unit's enable sources and line start cone, the counters, the lookup, path and storage paths restructured with every port event at its cycle; SLVT for setup repair alone; spare cells; routed timing with the hand-off extraction; the release 1.1 patches folded in | R10 (18 tracks over); the bench's two ratio-bound runs at 1.176 ns; 645 fuzz seeds; a new mutant survivor that only the fill unit fuzz catches; the fill unit unproved against 1.1 |
| 2.1 (not signed off) | `0506b2b` for the layout | `signoff-eco2` (`runs/release_2_1.rst`) | the group rest and restart rules in the specification, model and fill unit; the armed state of an ended line; the fuzz and lockstep check per release; every bench run at 1.0 ns; `chain_hit` proved by its block | setup at SS -241.7 ps; the carried-line fault (R21-1) and its bench case; the split-lend drop (R21-4); R10 |

A release is its commit. Release 2.0 rebuilds from `eaaf2a6` with `make
final THREADS=8` and an empty build folder, to a final DEF whose checksum
is `runs/release_2_0_def.sha256`. The head still rebuilds release 2.0 so,
because `rtl/`, `tb/`, `sim/` and `design.json` stay as released. Release
2.1 is release 2.0's build followed by `make eco2-final` (the ECO runs on 4
threads whatever `THREADS` says), whose final DEF has the checksum
`runs/release_2_1_def.sha256`; a clean checkout of `0506b2b` over a copy of
release 2.0's build gave that DEF byte for byte. The releases at 850 MHz
rebuild from theirs:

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

Release 2.1 is not signed off. Run `signoff-eco2` (the sign-off command on
`signoff/lowick_lb_eco2.toml`, on the ECO of run `eco2-4` over a build of
release 2.0 whose final DEF matches `runs/release_2_0_def.sha256`) gave
SIGNOFF FAIL with 23 checks passed. Slack (setup at SS), bench, gatesim
and mutants stayed open on the pending list. Coverage failed, because the
bench's failing `fill_rate` run stops it too, and is listed since.
Equivalence failed against a synthesized netlist left from an earlier
state of the patch, and passed against the netlist of the final patch in
`signoff-eco2-synth`, on the same ECO database. The own checks on the
ECO's netlist passed: scan shift through all nine chains, the four-state
reset check, and the clock check on the hand-off extraction. The long
fuzz draw of release 2.1 had no miss on the final patch, and the lockstep
check of 2.1 against 2.0 traced every difference in 60 long seeds of the
final patch and in all 200 of the patch before the carried-line guard
came out. The ECO's final DEF rebuilt byte for byte from commit `0506b2b`
(`runs/release_2_1_def.sha256`). Release 2.0 stays signed off: `signoff-9`
gave SIGNOFF PASS with 28 checks on commit `eaaf2a6`, the release run
`release-2.0` passed with 29, and `signoff-10` passed its configuration
again with 29 checks on the head during the 2.1 work. Releases 1.0
(`signoff-6`, again in `signoff-7`) and 1.1 (`signoff-eco1`) are signed
off at 850 MHz.

Closed for release 2.1 (records in `runs/`, the review table in
`doc/design_review.rst`):

* The interface specification's rest rule for a rest that ends inside an
  instruction, with an example, the restart PC after invalidate-all (the
  latched miss or redirect PC, which the start mux already holds), and
  the armed state of an ended line, each marked as release 2.1's with
  release 2.0's reading beside it.
* The model by release (`release="2.0"` or `"2.1"`), 164 model tests.
* The RTL patch `eco/fill_line_end_rtl.patch`: the group rest, and the
  armed state of a line that ends with its group, running or stopped.
  The eight open fuzz seeds of release 2.0 have causes: three RTL faults
  fixed by the patch, five model faults fixed in 2.1's model.
* The fill unit fuzz and the lockstep check per release, each with its own
  list: on 2.1 the long draw has no miss, and `group-rest` and `restart`
  are empty; the lockstep check against 2.0 traces every difference to a
  fixed case (200 seeds, 120 M cycles).
* The testbench patch `eco/fill_line_end_bench.patch`: a directed case for
  each fixed rule, each failing on 2.0, and `mismatch` and `random` correct
  at any clock ratio, so every run goes at 1.0 ns and `bench_ratio_checks`
  closes for 2.1 (`runs/bench_2_1.rst`).
* The design review of the change (R21-1 to R21-6) and rows for the plan
  review's F1 to F5.
* The metal-only method tried first, with its pre-route hop table; the
  all-layer method taken when the rewired spares missed setup by 509 ps,
  as the plan allows (F1); both frozen tables, the all-layer one used.
* The ECO's timing and the clock check on the hand-off extraction, and
  release 2.1's hand-off views, within 0.84 ps of the sign-off slack
  (`make eco2-handoff-check`). Their GDS is that of a second make of the
  signed DEF, whose merge wrote different bytes than the one that
  `signoff-eco2` read.
* `chain_hit` proved by its block from the first clock edge on, with a
  harness whose clock is shown to toggle; `read_fill`'s unit proof mended
  for 2.0's lookup (`runs/unit_proofs.rst`).

Still open, each listed in `signoff/pending` where it has a key:

* Setup of release 2.1 in functional mode at SS: -241.7 ps on 404
  endpoints in `signoff-eco2`. The patch adds six to eight gate levels
  after the latest signals of the fill unit's control cone, which had
  30 to 40 ps to spare in 2.0. Rewired spares missed by 509.3 ps, new LVT
  cells by 270.6 ps and new SLVT cells by 228.8 ps (runs `eco2-1` to
  `eco2-3`). Closing it needs that cone synthesized again, in a new
  layout.
* A carried line written with another line's micro-ops (review finding
  R21-1, in release 2.0 too): the one-gate RTL fix needs about 190 patch
  points in the routed netlist and is not in the ECO. The testbench's
  case in `fill_rate` fails on 2.1, which also stops its gate-level runs
  and its mutant draw; three fuzz seeds outside the draws stay listed.
* A line dropped after a split line finished by the same group (R21-4,
  two seeds outside the draws, both releases).
* `make signoff` has not run from a clean checkout for release 2.1, and
  `--release` has not run on it.
* Global route (design review R10): 18 gcell edges one track over in
  `signoff-9`, unchanged by the ECO's incremental route.
* The locked bench's `mismatch` and `random` runs hold only at the 850
  MHz ratio for release 2.0 (`bench_ratio_checks`).
* The end place survivor of release 2.0's draw (`rtl/lb_fill.sv`,
  `slot_ahead[place-1]`) survives the patched bench too, and neither the
  fill unit fuzz nor the lockstep check catches it, because Line write
  rule (a) allows the drop that it causes (`runs/bench_2_1.rst`). The
  `chain_hit` block proof leaves the first edge after power-up.
* Utilization at placement (53.6%), the SLVT share, power, the hold cells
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
| `make ci` | the test command: model tests, fill unit fuzz, cell checks, lockstep check, specification and bench with coverage and mutants, the bench with internal checks, synthesis, the flow through placement with its floorplan, chain count and spare cell checks, the early constraint check, equivalence of the placed netlist, scan shift and reset checks; beside them release 2.1's bench, coverage, mutants, fuzz, lockstep check, synthesis and early check on the patched copy |
| `make synth` | the cell subset and the synthesized netlist in `build/synth`, with its cell report |
| `make chain-budget` | the registers of the netlist divided over the scan chains, checked against 1,000 flops before the floorplan |
| `make place-global`, `make place` | the layout through global and detailed placement, spare cells placed at the floorplan |
| `make final` | the layout to GDS through the post-route ECO stage, with the cell and spare cell report after every stage and repair, and the clock check |
| `make hold-report` | the hold cells of each stage by path class |
| `make floorplan-picture` | `runs/lowick_lb_floorplan.png` from the routed DEF |
| `make signoff` | the whole rebuild of release 2.0 and release 2.1's ECO on it, `signoff run` on both configurations side by side (`SIGNOFF_FLAGS` goes to 2.1's), then each release's own checks: clock, floorplan, scan shift, reset, fuzz and lockstep for 2.0; timing, clock, scan shift and reset on the ECO's netlist, fuzz and lockstep for 2.1 |
| `make handoff`, `make handoff-check` | the views for integration in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner, cell table, spare cell table), and their check in a fresh timing session; `doc/integration.rst` describes them |
| `make fill-fuzz`, `make fill-fuzz-long` | the fill unit against the reference model with fixed seeds: the short draw (CI) and the long one (sign-off) |
| `make lockstep`, `make lockstep-long` | the RTL against release 1.1's, port by port and cycle by cycle, under random traffic |
| `make unit-proofs` | the unit proofs of the restructured RTL against release 1.1's |
| `make mutant-proof-read_fill` | the unit proof of the `read_fill` mutant; `tests/mutant_proofs/proofs.mk` has the others |
| `make bench-verilator` | every testbench run in the two-state simulator, as the sign-off command runs it; `tools/README.rst` names the four-state target |
| `make bench-probes` | every run with the fill unit's internal checks |
| `make eco2-src`, `make eco2-synth` | release 2.1's patched copy of the sources in `build/eco2/src`, and its synthesis |
| `make eco2-final`, `make eco2-cells` | release 2.1's ECO on release 2.0's final database, to its DEF and GDS, with the cell and spare report (`eco/README.rst`) |
| `make eco2-timing`, `make eco2-clock-check` | the ECO's timing in both modes at SS and FF, and its clock check, on the hand-off extraction |
| `make eco2-scan-shift`, `make eco2-reset-xcheck` | the scan shift and four-state reset checks on the ECO's netlist |
| `make eco2-handoff`, `make eco2-handoff-check`, `make eco2-picture` | release 2.1's views and their check, and `runs/lowick_lb_eco2.png` |
| `make eco2-logic-patch` | the patch point search on release 2.0's hand-off netlist, which wrote `eco/fill_line_end_spares.tsv` |
| `make fill-fuzz-2.1`, `make fill-fuzz-2.1-long` | the fuzz on release 2.1's fill unit with its model and list |
| `make lockstep-2.1`, `make lockstep-2.1-long`, `make lockstep-2.1-cases` | release 2.1 against release 2.0, every difference traced to a fixed case, and the check's bad cases |

`build/` can be a link to a folder outside the checkout. A stage reruns
only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `doc/` | the design specification, the interface specification, the microarchitecture, the integration notes, the review table and the reference model's guide |
| `rtl/`, `sim/` | the SystemVerilog RTL, one module per file, and the SRAM simulation models |
| `tb/`, `model/`, `tests/` | the self-checking testbench, the Python reference model, the fill unit fuzz, the lockstep check, the unit and mutant proofs, the own checks' benches and bad cases |
| `eco/` | release 2.1's patches, connection list and ECO scripts, and release 1.1's ECO scripts |
| `constraints/` | the SDC of the functional and the scan shift mode |
| `flow/` | the layout flow settings and hooks |
| `scripts/` | cell subset, cell report, chain count, path classes, floorplan, clock, scan shift and reset checks, CI steps |
| `signoff/` | the sign-off configuration, its settings, the locked limits and the pending list |
| `runs/` | the run table, the run records and the layout pictures |
| `tools/` | everything that names the tools |
