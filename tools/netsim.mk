# Netlist simulations

BUILD    ?= build
DESIGN   ?= lowick_lb
PYTHON   ?= python3
SIM_EXE  ?= $(shell command -v poppy)
PNR_EXE  ?= $(shell command -v laypnr)

NETSIM_DIR      ?= $(BUILD)/netsim
NETSIM_THREADS  ?= 3
NETSIM_SEED     ?= 1
NETSIM_TIMEOUT  ?= 900
NETSIM_MODELS   ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
NETSIM_CELLS    := $(NETSIM_DIR)/cells/asap7_cells.v
NETSIM_MACROS   := sim/fakeram_32x46.v sim/fakeram7_128x64.v

# Four states from unknown, zero delay, kit cells never taken as tops
# The SRAM models carry no time unit, so one is given where none is set.
NETSIM_SIM = timeout $(NETSIM_TIMEOUT) $(SIM_EXE) sim --threads $(NETSIM_THREADS) -nospecify --timescale 1ns/1ps \
  $(NETSIM_MACROS) -v $(NETSIM_CELLS)

# Judge one run: its exit status, its closing word and no error line
# $(1) check name, $(2) log, $(3) closing word
netsim_judge = if [ $$status -eq 0 ] && grep -qx '$(3) PASS' $(2) && ! grep -qE '^(ERROR|FATAL|poppy: error)' $(2); then echo "$(1): passed, $(2)"; else echo "$(1): failed (exit $$status), $(2)"; failed=1; fi

.PHONY: scan-shift scan-shift-inputs scan-shift-cases reset-xcheck reset-xcheck-cases

$(NETSIM_CELLS): scripts/scan_shift.py
	@$(PYTHON) scripts/scan_shift.py cells --models $(NETSIM_MODELS) --out $@

# Scan shift
NETSIM_SCAN     = $(NETSIM_DIR)/scan
NETSIM_RESULTS ?= $(BUILD)/flow/results/asap7/$(DESIGN)/base
NETSIM_CHAINS  ?= $(BUILD)/flow/reports/asap7/$(DESIGN)/base/scan_chains.rpt
NETSIM_SHIFT   ?= constraints/$(DESIGN)_shift.sdc
NETSIM_ODB     ?= $(firstword $(wildcard $(addprefix $(NETSIM_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
NETSIM_SCAN_RUN = $(NETSIM_SIM) --seed $(NETSIM_SEED) --top scan_shift_tb -I $(NETSIM_SCAN) -f $(NETSIM_SCAN)/chains.f tests/scan_shift_tb.sv

# Write the netlist of the latest layout and the testbench's flop list
# The layout database is read as it is and never rebuilt from here.
scan-shift-inputs: $(NETSIM_CELLS)
	@test -n "$(SIM_EXE)" || { echo "scan-shift: FAIL the simulator is not on PATH"; exit 1; }
	@test -n "$(PNR_EXE)" || { echo "scan-shift: FAIL the place-and-route tool is not on PATH"; exit 1; }
	@test -n "$(NETSIM_ODB)" || { echo "scan-shift: FAIL no placed database in $(NETSIM_RESULTS), run make place"; exit 1; }
	@test -f $(NETSIM_CHAINS) || { echo "scan-shift: FAIL no chain report $(NETSIM_CHAINS)"; exit 1; }
	@rm -rf $(NETSIM_SCAN) && mkdir -p $(NETSIM_SCAN)
	@echo "scan-shift: writing the netlist of $(NETSIM_ODB)"
	@NETSIM_ODB=$(abspath $(NETSIM_ODB)) NETSIM_NETLIST=$(abspath $(NETSIM_SCAN))/$(DESIGN).v \
	  $(PNR_EXE) -no_init -exit scripts/scan_shift.tcl > $(NETSIM_SCAN)/netlist.log 2>&1 && test -s $(NETSIM_SCAN)/$(DESIGN).v || \
	  { tail -n 20 $(NETSIM_SCAN)/netlist.log; echo "scan-shift: FAIL the netlist was not written"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py prepare --netlist $(NETSIM_SCAN)/$(DESIGN).v --chains $(NETSIM_CHAINS) \
	  --sdc $(NETSIM_SHIFT) --out $(NETSIM_SCAN)

# Shift through every chain of the layout's netlist
scan-shift: scan-shift-inputs
	@echo "scan-shift: simulating, log in $(NETSIM_SCAN)/shift.log"
	@start=$$(date +%s); status=0; failed=0; \
	  $(NETSIM_SCAN_RUN) $(NETSIM_SCAN)/$(DESIGN).v > $(NETSIM_SCAN)/shift.log 2>&1 || status=$$?; \
	  grep -E '^scan-shift: (chain|[0-9]+ of)' $(NETSIM_SCAN)/shift.log; \
	  echo "scan-shift: simulation took $$(( $$(date +%s) - start )) s"; \
	  $(call netsim_judge,scan-shift,$(NETSIM_SCAN)/shift.log,SCAN-SHIFT); \
	  if [ $$failed -eq 0 ]; then echo "scan-shift: PASS"; else echo "scan-shift: FAIL"; exit 1; fi

# Show the shift check failing on broken chains
# Each case must fail, with the message that names its fault.
NETSIM_SCAN_CASES = skip:'chain 3 FAILED' swap:' 2 misplaced' gate:'clock gate .* gives'

scan-shift-cases: scan-shift-inputs
	@mkdir -p $(NETSIM_SCAN)/cases
	@failed=0; for case in $(NETSIM_SCAN_CASES); do \
	  mode=$${case%%:*}; expected=$${case#*:}; log=$(NETSIM_SCAN)/cases/$$mode.log; \
	  $(PYTHON) scripts/scan_shift.py break --netlist $(NETSIM_SCAN)/$(DESIGN).v --chains $(NETSIM_CHAINS) \
	    --mode $$mode --out $(NETSIM_SCAN)/cases/$$mode.v || { failed=1; continue; }; \
	  status=0; $(NETSIM_SCAN_RUN) $(NETSIM_SCAN)/cases/$$mode.v > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -qx 'SCAN-SHIFT FAIL' $$log && grep -q "$$expected" $$log; then \
	    echo "scan-shift-cases: $$mode failed as it must: $$(grep -m1 "$$expected" $$log)"; \
	  else echo "scan-shift-cases: $$mode was not caught (exit $$status), see $$log"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "scan-shift-cases: PASS"; else echo "scan-shift-cases: FAIL"; exit 1; fi

# Reset from unknown
NETSIM_RESET        = $(NETSIM_DIR)/reset
NETSIM_RESET_SEEDS ?= 1 2 3
NETSIM_SYNTH       ?= $(BUILD)/synth/$(DESIGN).v
NETSIM_DESIGN      ?= design.json
NETSIM_RESET_RUN    = $(NETSIM_SIM) --top reset_xcheck_tb tests/reset_xcheck_tb.sv

# Run the RTL and the synthesized netlist from unknown flops and SRAMs
reset-xcheck: $(NETSIM_CELLS)
	@test -n "$(SIM_EXE)" || { echo "reset-xcheck: FAIL the simulator is not on PATH"; exit 1; }
	@test -f $(NETSIM_SYNTH) || { echo "reset-xcheck: FAIL no synthesized netlist $(NETSIM_SYNTH), run make synth"; exit 1; }
	@rm -rf $(NETSIM_RESET)/rtl $(NETSIM_RESET)/netlist
	@$(PYTHON) scripts/reset_xcheck.py --design $(NETSIM_DESIGN) sources --out $(NETSIM_RESET)/rtl
	@$(PYTHON) scripts/reset_xcheck.py --design $(NETSIM_DESIGN) sources --netlist $(NETSIM_SYNTH) --out $(NETSIM_RESET)/netlist
	@failed=0; for view in rtl netlist; do for seed in $(NETSIM_RESET_SEEDS); do \
	  log=$(NETSIM_RESET)/$$view/seed$$seed.log; start=$$(date +%s); status=0; \
	  $(NETSIM_RESET_RUN) --seed $$seed -f $(NETSIM_RESET)/$$view/sources.f > $$log 2>&1 || status=$$?; \
	  echo "reset-xcheck: $$view, seed $$seed, $$(( $$(date +%s) - start )) s"; \
	  $(call netsim_judge,reset-xcheck,$$log,RESET-XCHECK); \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "reset-xcheck: PASS"; else echo "reset-xcheck: FAIL"; exit 1; fi

# Show the reset check failing on RTL without the reset of ready
reset-xcheck-cases: $(NETSIM_CELLS)
	@test -n "$(SIM_EXE)" || { echo "reset-xcheck-cases: FAIL the simulator is not on PATH"; exit 1; }
	@rm -rf $(NETSIM_RESET)/cases && mkdir -p $(NETSIM_RESET)/cases
	@$(PYTHON) scripts/reset_xcheck.py break --file rtl/lb_ctrl.sv --signal ready --out $(NETSIM_RESET)/cases
	@log=$(NETSIM_RESET)/cases/no_ready_reset.log; status=0; \
	  $(NETSIM_RESET_RUN) --seed $(NETSIM_SEED) -f $(NETSIM_RESET)/cases/sources.f > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -qx 'RESET-XCHECK FAIL' $$log && grep -q 'unknown control output' $$log; then \
	    echo "reset-xcheck-cases: failed as it must: $$(grep -m1 'unknown control output' $$log)"; \
	    echo "reset-xcheck-cases: PASS"; \
	  else echo "reset-xcheck-cases: the RTL without the reset of ready was not caught (exit $$status), see $$log"; \
	    echo "reset-xcheck-cases: FAIL"; exit 1; fi
