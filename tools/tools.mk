# Tools and synthesis

# Executables
SYNTH_EXE ?= $(or $(shell command -v gatesyn),gatesyn)
PNR_EXE   ?= $(or $(shell command -v laypnr),laypnr)
SIM_EXE   ?= $(or $(shell command -v poppy),poppy)
EQ_EXE    ?= $(or $(shell command -v eqcheck),eqcheck)
PYTHON    ?= python3
SIGNOFF   ?= signoff

# Cell subset
CELLS_DIR    := $(BUILD)/cells
CELLS_LIST   := $(CELLS_DIR)/allowed.tsv

.PHONY: cells cell-cases
cells: $(CELLS_LIST)

$(CELLS_LIST): scripts/cell_subset.py
	@mkdir -p $(CELLS_DIR)
	$(PYTHON) scripts/cell_subset.py --out $(CELLS_DIR) --threads $(THREADS)

# Show the cell checks failing on their bad inputs
cell-cases: $(CELLS_LIST)
	@mkdir -p $(CELLS_DIR)/cases
	@echo "cell-cases: an SLVT latch that no rule removes must stop the subset"
	@! $(PYTHON) scripts/cell_subset.py --libdir tests/cases/cell_subset_slvt_latch \
	    --lefdir tests/cases/cell_subset_slvt_latch --families SEQ --vts SLVT --corners SS \
	    --macros --no-copies --out $(CELLS_DIR)/cases/slvt_latch
	@echo "cell-cases: off-list cells and too much SLVT must fail the report"
	@$(PYTHON) scripts/cell_report.py tests/cases/cell_report_off_list.v --allowed $(CELLS_LIST); \
	    test $$? -eq 1
	@echo "cell-cases: an RTL file must not pass as a netlist"
	@$(PYTHON) scripts/cell_report.py tests/cases/cell_report_behavioural.v --allowed $(CELLS_LIST); \
	    test $$? -eq 2
	@echo "cell-cases: every check failed as it must"

# Synthesis
SYNTH_DIR         ?= $(BUILD)/synth
SYNTH_NETLIST     := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC         ?= constraints/$(DESIGN)_func.sdc
SYNTH_RTL         ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_VTS         ?= LVT RVT SLVT
SYNTH_LEAK_PRICE  ?= 0.04
SYNTH_EFFORT      ?= high
SYNTH_DONT_USE    ?=
export SYNTH_VTS SYNTH_LEAK_PRICE SYNTH_EFFORT SYNTH_DONT_USE

.PHONY: synth synth-early
synth: $(SYNTH_DIR)/cell_report.txt

# Synthesize a copy of the RTL, so that an edit during the run cannot mix two
# versions, and the equivalence job reads the same copy.
SYNTH_COPY = $(addprefix $(SYNTH_DIR)/rtl/,$(SYNTH_RTL))

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk $(CELLS_LIST)
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl
	@cp --parents $(SYNTH_RTL) $(SYNTH_DIR)/rtl/
	@cd $(SYNTH_DIR)/rtl && sha256sum $(SYNTH_RTL) > ../rtl.sha256
	@echo "synth: $(DESIGN), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(CELLS_DIR) $(SYNTH_SDC) $(SYNTH_COPY) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E "FLOW-040|PROOF-001|ERROR|SDC-002" $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/synth_excerpt.txt

$(SYNTH_DIR)/cell_report.txt: $(SYNTH_NETLIST) $(CELLS_LIST) scripts/cell_report.py
	$(PYTHON) scripts/cell_report.py $< --allowed $(CELLS_LIST) --top $(DESIGN) --stage synthesis \
	    --out $@.new && mv $@.new $@

# Judge the constraints on the netlist
synth-early: $(SYNTH_NETLIST)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/early

# Equivalence of a netlist with the RTL
# Run in the real folder, because the checker refuses a path through the
# build link, with its inputs one folder below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR  = $(shell readlink -f $(SYNTH_DIR))/eq
EQ_LIBS = $(sort $(wildcard $(CELLS_DIR)/lib/*_SS_nldm_*.lib*)) \
          $(CELLS_DIR)/lib/fakeram_32x46.lib $(CELLS_DIR)/lib/fakeram7_128x64.lib

.PHONY: equiv equiv-placed
equiv: $(EQ_NETLIST) tools/eqcheck/job.yaml
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "equiv: $(EQ_NETLIST) against the RTL"
	@echo "equiv: reference of the RTL without scan_out"
	$(SYNTH_EXE) ref --top $(DESIGN) -G SLOTS=$(SLOTS) --ignore-assertions --remove-port scan_out \
	    $(addprefix --lib ,$(EQ_LIBS)) --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	@echo "equiv: netlist copy without scan_out"
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, ports = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text); \
	    text, heads = re.subn(r",\s*scan_out\b(?=[^;]*\);)", "", text, count=1); \
	    sys.exit("scan_out not found") if (ports, heads) != (1, 1) else open(sys.argv[2], "w").write(text)' \
	    $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/ref.found && golden_x=dont_care; \
	    libs=$$(for lib in $(EQ_LIBS); do printf "'%s', " $$(readlink -f $$lib); done); \
	    sed -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml; \
	    echo "equiv: golden_x $$golden_x, running in $(EQ_DIR)"
	cd $(EQ_DIR) && $(EQ_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -n 15 run.log; \
	    echo "equiv: exit $$status (0 is equivalent)"; exit $$status

# Equivalence of the globally placed netlist, with its scan chains
PLACED_ODB = $(BUILD)/flow/results/asap7/$(DESIGN)/base/3_3_place_gp.odb
PLACED_NETLIST = $(BUILD)/flow/results/asap7/$(DESIGN)/base/3_3_place_gp.v

$(PLACED_NETLIST): $(PLACED_ODB) scripts/write_netlist.tcl
	NETLIST_ODB=$(abspath $<) NETLIST_FILE=$(abspath $@) \
	    $(PNR_EXE) -no_init -exit scripts/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

equiv-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(PLACED_NETLIST) \
	    EQ_DIR=$(shell readlink -f $(SYNTH_DIR))/eq_placed

# Proofs of hand-made mutants
include tools/eqcheck/mutants/mutants.mk
