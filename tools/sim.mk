# Simulator commands for the testbench

BUILD ?= build
BENCH_OUT ?= $(BUILD)/bench
BENCH_PERIOD_NS ?= 1.0
BENCH_THREADS ?= 4
BENCH_SEED ?= 1

# Sources as the design file lists them
DESIGN_JSON ?= design.json
BENCH_JSON := python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(eval(sys.argv[1])))'
BENCH_RTL := $(shell $(BENCH_JSON) 'd["files"]')
BENCH_TB := $(shell $(BENCH_JSON) 'd["bench"]["files"]')
BENCH_INC := $(shell $(BENCH_JSON) '["-I" + i for i in d["bench"]["inc"]]')
BENCH_TOP := $(shell $(BENCH_JSON) '[d["bench"]["top"]]')

# Sign-off brings its own cell models, so the clock gate model is listed here only
BENCH_SRC ?= .
BENCH_MODELS := $(BENCH_SRC)/sim/fakeram_32x46.v $(BENCH_SRC)/sim/fakeram7_128x64.v $(BENCH_SRC)/tb/lb_tb_cells.sv

# One run per line: the name, then its plusargs
BENCH_RUNS := python3 -c 'import json; [print(",".join(a[1:] for a in p.split()), p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]'

# A run passes when it ends with BENCH PASS and reports no error
BENCH_VERDICT = if tail -n 12 $$log | grep -q '^BENCH PASS$$' && ! grep -q -e '%Error' -e '^ERROR' $$log; then \
	  echo "PASS  $$name"; else echo "FAIL  $$name (see $$log)"; failed=1; fi

.PHONY: bench bench-verilator bench-poppy bench-poppy-random

bench: bench-verilator bench-poppy

$(BENCH_OUT)/verilator/bench: $(BENCH_TB) $(wildcard $(BENCH_SRC)/tb/*.svh) $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_OUT)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(BENCH_INC) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_OUT)/verilator/obj -o ../bench -j $(BENCH_THREADS) \
	  $(BENCH_TB) $(BENCH_MODELS) $(BENCH_RTL) > $(BENCH_OUT)/verilator/build.log 2>&1

# Every run in the two-state simulator
bench-verilator: $(BENCH_OUT)/verilator/bench
	@$(BENCH_RUNS) | { failed=0; \
	while read -r name args; do \
	  log=$(BENCH_OUT)/verilator/$$name.log; \
	  $(BENCH_OUT)/verilator/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  $(BENCH_VERDICT); \
	done; exit $$failed; }

# Every run in the team's four-state simulator, where the SRAMs start unknown
bench-poppy:
	@mkdir -p $(BENCH_OUT)/poppy
	@$(BENCH_RUNS) | { failed=0; \
	while read -r name args; do \
	  log=$(BENCH_OUT)/poppy/$$name.log; \
	  poppy sim $(BENCH_INC) --top $(BENCH_TOP) --threads $(BENCH_THREADS) --seed $(BENCH_SEED) \
	    $(BENCH_TB) $(BENCH_MODELS) $(BENCH_RTL) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  $(BENCH_VERDICT); \
	done; exit $$failed; }

# The same runs with the block started from random two-state contents
bench-poppy-random:
	@mkdir -p $(BENCH_OUT)/poppy-random
	@$(BENCH_RUNS) | { failed=0; \
	while read -r name args; do \
	  log=$(BENCH_OUT)/poppy-random/$$name.log; \
	  poppy sim $(BENCH_INC) --top $(BENCH_TOP) --threads $(BENCH_THREADS) --seed $(BENCH_SEED) \
	    --two-state=random:$(BENCH_SEED) --two-state-module $(shell $(BENCH_JSON) '[d["top"]]') \
	    $(BENCH_TB) $(BENCH_MODELS) $(BENCH_RTL) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  $(BENCH_VERDICT); \
	done; exit $$failed; }

# Every run in the two-state simulator with the fill unit's internal checks
# These checks reach inside the block, which the sign-off bench must not do, so they
# compile only with the macro and build a bench of their own. A run without their
# summary line fails, so that a bench built without them cannot pass.
.PHONY: bench-probes

$(BENCH_OUT)/probes/bench: $(BENCH_TB) $(wildcard $(BENCH_SRC)/tb/*.svh) $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_OUT)/probes
	verilator --binary --timing +define+LB_FILL_PROBES -Wno-fatal -Wno-lint -Wno-style $(BENCH_INC) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_OUT)/probes/obj -o ../bench -j $(BENCH_THREADS) \
	  $(BENCH_TB) $(BENCH_MODELS) $(BENCH_RTL) > $(BENCH_OUT)/probes/build.log 2>&1

bench-probes: $(BENCH_OUT)/probes/bench
	@$(BENCH_RUNS) | { failed=0; \
	while read -r name args; do \
	  log=$(BENCH_OUT)/probes/$$name.log; \
	  $(BENCH_OUT)/probes/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if tail -n 12 $$log | grep -q '^BENCH PASS$$' && ! grep -q -e '%Error' -e '^ERROR' $$log \
	    && grep -q '^line write: [0-9]* tag writes timed' $$log; then \
	    echo "PASS  $$name"; else echo "FAIL  $$name (see $$log)"; failed=1; fi; \
	done; exit $$failed; }

# The directed phases of the mended faults with 12 slots a line
# The block and the bench take SLOTS as a parameter, and the sign-off bench
# runs at the default of 16, so this build is the only one at 12.
.PHONY: bench-12
BENCH_12_PHASES ?= owed_ack reset_split ack_purge group_edges carried_chain split_lend carried_full oversize_lend

$(BENCH_OUT)/slots12/bench: $(BENCH_TB) $(wildcard $(BENCH_SRC)/tb/*.svh) $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_OUT)/slots12
	verilator --binary --timing -GSLOTS=12 +define+LB_TB_SLOTS -Wno-fatal -Wno-lint -Wno-style $(BENCH_INC) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_OUT)/slots12/obj -o ../bench -j $(BENCH_THREADS) \
	  $(BENCH_TB) $(BENCH_MODELS) $(BENCH_RTL) > $(BENCH_OUT)/slots12/build.log 2>&1

bench-12: $(BENCH_OUT)/slots12/bench
	@failed=0; for phase in $(BENCH_12_PHASES); do \
	  name=slots12-$$phase; log=$(BENCH_OUT)/slots12/$$phase.log; \
	  $(BENCH_OUT)/slots12/bench +test=directed +phase=$$phase +verilator+error+limit+100 \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  $(BENCH_VERDICT); \
	done; exit $$failed
