# Lowick-LB

Lowick-LB is the trace-based micro-op loop cache of one server core, one
per core and 32 per die. It sits between the branch predictor and decode,
holds 128 trace lines (4 ways by 32 sets) of 16 micro-ops, matches the
predictor's directions against the directions recorded in a line, and
feeds decode with the matching prefix in 8-wide packets, so that a hot
loop runs at 8 micro-ops per cycle while the front end stops. A fill unit
builds the lines from the retire stream. The block is one flat level,
`lowick_lb`, closed on ASAP7 with the product's yield-approved cell subset
at 850 MHz, with 24 SRAM macros. Release 1.1 adds a dropped-line counter
(register 8, `drops`), made as a functional ECO on the release 1.0 layout.

![Release 1.1 layout, run eco1-6, new cells marked](runs/lowick_lb_eco1.png)

The picture shows release 1.1's routed layout with the cells that its ECO
added in magenta: the copied logic of the fill unit's drop count and of the
control unit's counter and read select, beside the released cells. The
release 1.0 floorplan, with the units coloured and the pins by edge, is
`runs/lowick_lb_floorplan.png`.

## Targets and results

The targets stand against run `signoff-eco1`: `make final`, then `make
eco1-signoff SIGNOFF_FLAGS=--record`, on a clean checkout of commit
`cba9945` with an empty build folder, which signs off release 1.1 (record
`runs/release_1_1.rst`). The figures are the sign-off command's and those
of the project's clock check and cell report on that run's layout. For
comparison, the release 1.0 column is run `signoff-7` (`make signoff
SIGNOFF_FLAGS=--record` on commit `fb5d7d0`, whose release 1.0 files are
the same), which equals `signoff-6` (`runs/signoff_6.rst`).

| target (slow corner SS 0.63 V 100 C with OCV; hold also at FF) | limit | release 1.1, `signoff-eco1` | release 1.0, `signoff-7` |
|---|---|---|---|
| setup slack, functional mode | at least 0 | +6.1 ps (SS) | +49.9 ps (SS) |
| setup slack, shift mode | at least 0 | +355.4 ps (SS) | +523.4 ps (SS) |
| hold slack, both modes | at least 0 | +11.4 ps (FF), +37.5 ps (SS) | +11.0 ps (FF), +35.6 ps (SS) |
| clock insertion delay, flops and 24 SRAM clock pins | at most 350 ps | 253.8 ps (SS, extracted) | 248.8 ps (SS, extracted) |
| clock skew, same sinks | at most 80 ps | 48.0 ps | 45.0 ps |
| SLVT share of instances | at most 25% | 1.53% | 0.71% |
| off-list cells after every stage and repair | 0 | 0, the ECO included | 0 |
| static IR drop per rail | at most 3% | 1.49% (VDD), 1.16% (VSS) | 1.49% (VDD), 1.16% (VSS) |
| fetch address to first packet | at most 6 cycles | 6 cycles | 6 cycles |
| loop throughput with 16 slots | 8 micro-ops per cycle | 8.0 micro-ops per cycle | 8.0 micro-ops per cycle |
| utilization at placement | 52% | 52.2% at placement, then 2,929 ECO cells in free sites | 52.2% |
| die area (goal fixed at RTL freeze) | at most 27,189 um2 | 27,188 um2, the same outline | 27,188 um2 (201.798 x 134.730 um) |
| placed instances (plan) | about 50,000 | 50,670 | 47,867 after routing, taps and fill aside |
| DRC and LVS | clean | DRC 0 markers beyond a stock block's, LVS clean | DRC 0 markers beyond a stock block's, LVS clean |

## Releases

| release | commit | sign-off run | what it closes | open at release |
|---|---|---|---|---|
| 1.0 | `7c65ac7` | `signoff-6`, `release-1.0` (`runs/release_1_0.rst`) | the block to its targets, hold repair cost, post-route ECO stage, hand-off views | R10 global route overflow; mutants `read_fill` and `chain_hit` |
| 1.1 | `cba9945` | `signoff-eco1` (`runs/release_1_1.rst`) | register 8 `drops` as an ECO on 1.0's layout; fill unit fuzz with fixed seeds; the model's cancelled write and exact lookup edge; `read_fill` proved equivalent on its unit | R10; `chain_hit` undecided; 645 fuzz seeds where the released fill unit and the model differ; setup margin at SS down to +6.1 ps |

No release has a tag in the repository: a release is its commit. To check
a build against release 1.0, check out `7c65ac7` or a later commit, run
`make final`, and run `make release-check`, which compares the final DEF's
checksum with `runs/release_1_0_def.sha256` (8 threads, as release 1.0 was
built). Release 1.1 is that database with the ECO of `make eco1-layout`,
which runs on 4 threads whatever `THREADS` says. Commits after `cba9945`
change the ECO's timing report, which now reads the hand-off extraction,
the name of the ECO's stage in the hand-off cell table, and records and
documents; the ECO's database is the same.

### Release 1.0

From a clean checkout of `7c65ac7`, `make signoff SIGNOFF_FLAGS=--record`
gave `signoff-6` (SIGNOFF PASS), `signoff run signoff/lowick_lb.toml
--release` gave `release-1.0` (SIGNOFF PASS, 29 checks), and `make
handoff` with `make handoff-check` matched the views to `signoff-6` within
1.2 ps. `signoff-7` rebuilt the same final DEF in this release's work and
passed the sign-off command again (SIGNOFF PASS, 28 checks), with the release, clock, floorplan, scan shift and reset checks and the long fill unit fuzz run by hand after it, because the make recipe around it had been stopped.

### Release 1.1

Register 8, `drops`, counts the finished lines that the fill unit drops
under Line write (a), (b) or (c) ("Lowick-LB interface"). The RTL and
testbench change is the pair of patches in `eco/`, which make applies to a
copy under the build folder, so `rtl/`, `tb/` and the released scripts are
unchanged and `make signoff` still rebuilds release 1.0 exactly. The ECO
copies the fan-in cones of the new and changed registers from the
resynthesized patched RTL onto release 1.0's routed database, sweeps the
old read select, places the new cells in free sites with every released
cell locked, clocks the new flops from leaf nets of the tree, stitches
them into scan chain 7, routes and repairs only new and touched nets, and
writes the views (`runs/release_1_1.rst`, `doc/integration.rst`).
In `signoff-eco1` the ECO added 2,929 cells and swept 126, moved no
released cell, routed without violation, and the sign-off command gave
SIGNOFF PASS with 29 checks, the frozen check and the ECO's goals among
them. The ECO's scan shift, reset, clock and picture checks passed;
its timing report failed on the router's own extraction (-15.2 ps on
four ends), and passes on the hand-off extraction since commit `52a8696`
(+6.0 ps, record `runs/release_1_1.rst`).

## Status

Release 1.0 is signed off (`signoff-6`, and again in `signoff-7`), and
so is release 1.1 (`signoff-eco1`, SIGNOFF PASS). Both have the pending
row below.

Closed for release 1.1 (records in `runs/` and the review table in
`doc/design_review.rst`):

* Register 8, `drops`, specified in "Lowick-LB interface" (Line write and
  Register port), counted first by the reference model (141 tests), and
  reviewed as a change of the architecture (findings E1 to E12).
* The RTL and testbench patches in `eco/`: the bench checks `fills +
  drops` against its own count of finished lines, with directed cases for
  (a), (b), (c), two drops at one edge, a clear swept over the counting
  edge, and each reset. The mutants of the patched RTL leave only release
  1.0's two survivors.
* The ECO on release 1.0's routed database, its sign-off configuration
  with a frozen table and its own goals, and release 1.1's hand-off views
  (`make eco1-handoff-check` passed, the hand-off GDS equal to the
  signed-off one by checksum).
* The fill unit fuzz against the model, committed with fixed seeds and
  redirects, takeovers, invalidate-all and fill disable in its traffic:
  600 seeds in CI, 5,000 in `make signoff`.
* The model now cancels a write that a redirect stops under invalidate-all,
  and checks the exact first lookup edge after a reset.
* The `read_fill` mutant is proved equivalent on the lookup unit by the
  open prover, under an assumption that a second proof checks.

Still open:

* Global route (design review R10): three gcell edges one track over after
  release 1.0's repairs, and three after the ECO's incremental route; the
  detailed router ends clean. Listed in `signoff/pending`.
* Mutant `chain_hit` survives, and its unit proofs end without an answer;
  `read_fill` still counts as a survivor in the sign-off draw.
* The fill unit fuzz finds 645 seeds where the released fill unit and the
  model differ (`tests/fill_fuzz/known_misses.txt`): the unit does not let
  an instruction that continues into the next group end the rest of a
  finishing group (a defect against the Line end rules, for a later
  release), the restart PC after invalidate-all is not specified, and 8
  seeds have no cause yet.
* The patched bench checks `fills + drops` only where no line waits, not
  over random traffic with lookups, invalidate-all or resets; its armed
  line case is armed by a redirect, and nothing at the ports shows that
  the line was dropped, so that case rests on the mutant run.
* Release 1.1 keeps +6.1 ps of setup at SS (release 1.0 had +49.9), on a
  released path into a clock gate's enable in the fill unit.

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
| `make signoff` | the whole rebuild and `signoff run signoff/lowick_lb.toml`, then the release check, the clock, floorplan, scan shift and reset checks and the long fill unit fuzz; release 1.1's `make eco1-signoff` runs beside it |
| `make release-check` | the final DEF's checksum against release 1.0's |
| `make eco1-bench`, `make eco1-synth` | the patched sources' bench and synthesis, in `build/eco1` |
| `make eco1-layout` | release 1.1's ECO on release 1.0's routed database (run `make final` first), with the cell report |
| `make eco1-signoff` | the ECO, `signoff run signoff/lowick_lb_eco1.toml`, and the ECO's timing, clock, scan shift, reset and picture targets |
| `make eco1-handoff`, `make eco1-handoff-check` | release 1.1's views in `build/eco1/handoff`, and their check |
| `make fill-fuzz`, `make fill-fuzz-long` | the fill unit against the reference model with fixed seeds: the short draw (CI) and the long one (sign-off) |
| `make mutant-proof-read_fill` | the unit proof of the `read_fill` mutant with the open prover; `tests/mutant_proofs/proofs.mk` has the others |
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
| `tb/`, `model/`, `tests/` | the self-checking testbench, the Python reference model, the fill unit fuzz, the mutant proofs, the own checks' benches and bad cases |
| `eco/` | release 1.1: the RTL and testbench patches, the ECO's layout scripts and its make targets |
| `constraints/` | the SDC of the functional and the scan shift mode |
| `flow/` | the layout flow settings and hooks |
| `scripts/` | cell subset, cell report, floorplan, clock, scan shift and reset checks, CI steps |
| `signoff/` | the sign-off configurations of both releases, their shared settings, the locked limits and the pending list |
| `runs/` | the run table, the run records and the layout pictures |
| `tools/` | everything that names the tools |
