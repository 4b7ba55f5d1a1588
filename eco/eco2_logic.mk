# Release 2.1 ECO logic: patch points, spare cells and the connection list

# The released build folder, which holds synth/, handoff/, flow/ and cells/
ECO2_RELEASE       ?= $(BUILD)
ECO2_LOGIC_THREADS ?= 4
ECO2_LOGIC_TIMEOUT ?= 600
ECO2_LOGIC_FINAL    = $(ECO2_RELEASE)/flow/results/asap7/$(DESIGN)/base/6_final.def
ECO2_LOGIC_LEF      = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                      asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram7_128x64.lef)
ECO2_LOGIC_DESIGN   = --netlist $(ECO2_RELEASE)/handoff/$(DESIGN).v --registers $(ECO2_RELEASE)/synth/$(DESIGN).registers.tsv \
                      --liberty $(ECO2_LOGIC_LIBS) --reference $(ECO2_LOGIC_DIR)/ref20/ref.json \
                      --threads $(ECO2_LOGIC_THREADS) --timeout $(ECO2_LOGIC_TIMEOUT)

# Signals whose released nets the patch reads, and the changed signals
ECO2_LOGIC_SIGNALS ?= u_fill.kind_end u_fill.second_end u_fill.double_end u_fill.next_started u_fill.open_at_end \
  u_fill.open_end_at_end u_fill.next_carried 'u_fill.open_branches[*]' 'u_fill.branches_before[8][*]' \
  'u_fill.next_lane[*]' 'u_fill.third_last[*]' u_fill.load_taken u_fill.armed u_fill.armed_waits u_fill.fill_on \
  u_fill.leave_cause core_reset 'u_fill.mode[*]' build
ECO2_LOGIC_CHANGED ?= u_fill.kind_end u_fill.load_taken reg:u_fill.seek_any reg:u_fill.armed_end 'reg:u_fill.finished[3]'
ECO2_LOGIC_TARGETS ?= u_fill.second_end u_fill.double_end
ECO2_LOGIC_TERMS   ?= eco/fill_line_end_term.v:fill_rest_end:eco/fill_line_end_term.tsv \
  eco/fill_seek_any_term.v:fill_seek_any_set:eco/fill_seek_any_term.tsv

.PHONY: eco2-logic eco2-logic-matches eco2-logic-patch
eco2-logic: eco2-logic-patch eco2-logic-equiv

# Find and prove the released nets of the RTL signals
eco2-logic-matches: $(ECO2_LOGIC_DIR)/matches.tsv

$(ECO2_LOGIC_DIR)/matches.tsv: $(ECO2_LOGIC_DIR)/ref20/ref.json $(ECO2_RELEASE)/handoff/$(DESIGN).v scripts/eco_match.py \
    scripts/eco_logic.py
	$(PYTHON) scripts/eco_match.py $(ECO2_LOGIC_DESIGN) --work $(ECO2_LOGIC_DIR)/match \
	    --signal $(ECO2_LOGIC_SIGNALS) --out $@.new > $(ECO2_LOGIC_DIR)/match.log 2>&1 \
	    || { tail -n 20 $(ECO2_LOGIC_DIR)/match.log; exit 1; }
	@grep "^match:" $(ECO2_LOGIC_DIR)/match.log | tail -n 3
	@mv $@.new $@

# Choose the patch points, map the patch onto spare cells and write the connection list
eco2-logic-patch: $(ECO2_LOGIC_DIR)/patch/connections.tsv

$(ECO2_LOGIC_DIR)/patch/connections.tsv: $(ECO2_LOGIC_DIR)/matches.tsv $(ECO2_LOGIC_DIR)/ref21/ref.json \
    $(wildcard eco/fill_*_term.*) scripts/eco_patch.py scripts/eco_logic.py
	@rm -rf $(@D)
	$(PYTHON) scripts/eco_patch.py $(ECO2_LOGIC_DESIGN) --work $(ECO2_LOGIC_DIR)/patch_work \
	    --changed $(ECO2_LOGIC_DIR)/ref21/ref.json --signal $(ECO2_LOGIC_CHANGED) --targets $(ECO2_LOGIC_TARGETS) \
	    --term $(ECO2_LOGIC_TERMS) --matches $< --spares $(ECO2_RELEASE)/flow/spares/6_final.tsv \
	    --def $(ECO2_LOGIC_FINAL) --lef $(ECO2_LOGIC_LEF) --prefix eco2_ --out $(@D) \
	    > $(ECO2_LOGIC_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO2_LOGIC_DIR)/patch.log; exit 1; }
	@grep "^patch: .*\(points\|done\)" $(ECO2_LOGIC_DIR)/patch.log

# Apply the connection list to the released netlist as text
$(ECO2_LOGIC_DIR)/patched.v: $(ECO2_LOGIC_DIR)/patch/connections.tsv scripts/eco_apply.py
	$(PYTHON) scripts/eco_apply.py $(ECO2_RELEASE)/handoff/$(DESIGN).v $< --out $@
