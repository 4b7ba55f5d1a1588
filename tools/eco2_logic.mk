# Release 2.1 ECO logic: references and the patched netlist's proof

# References of the RTL for the patch point search
# The search reads both releases with named probe wires, and the proof reads
# the new RTL as it is. Each copy is patched in a folder of its own.
ECO2_LOGIC_DIR     ?= $(BUILD)/eco2_logic
ECO2_LOGIC_RTL     ?= eco/fill_line_end_rtl.patch
ECO2_LOGIC_PROBES  ?= eco/fill_line_end_probes.patch
ECO2_LOGIC_LIBS     = $(sort $(wildcard $(ECO2_RELEASE)/cells/lib/*_SS_nldm_*.lib*)) \
                      $(ECO2_RELEASE)/cells/lib/fakeram_32x46.lib $(ECO2_RELEASE)/cells/lib/fakeram7_128x64.lib

define eco2_logic_reference
	@rm -rf $(ECO2_LOGIC_DIR)/$(1) && mkdir -p $(ECO2_LOGIC_DIR)/$(1)/src
	@cp --parents $(SYNTH_RTL) $(ECO2_LOGIC_DIR)/$(1)/src/
	@for patch in $(2); do patch -p1 -s --no-backup-if-mismatch -d $(ECO2_LOGIC_DIR)/$(1)/src < $$patch || exit 1; done
	@echo "eco2-logic: reference $(1) from $(SYNTH_RTL_NOTE)$(if $(2), with $(2))"
	@cd $(ECO2_LOGIC_DIR)/$(1)/src && $(SYNTH_EXE) ref --top $(DESIGN) -G SLOTS=$(SLOTS) --ignore-assertions \
	    --remove-port scan_out $(addprefix --lib ,$(abspath $(ECO2_LOGIC_LIBS))) --findings ../ref.found \
	    --json ../ref.json -o ../ref.v $(SYNTH_RTL) > ../ref.log 2>&1 || { tail -n 20 ../ref.log; exit 1; }
endef

SYNTH_RTL_NOTE = the released RTL

$(ECO2_LOGIC_DIR)/ref20/ref.json: $(SYNTH_RTL) $(ECO2_LOGIC_PROBES) tools/eco2_logic.mk
	$(call eco2_logic_reference,ref20,$(abspath $(ECO2_LOGIC_PROBES)))

$(ECO2_LOGIC_DIR)/ref21/ref.json: $(SYNTH_RTL) $(ECO2_LOGIC_RTL) $(ECO2_LOGIC_PROBES) tools/eco2_logic.mk
	$(call eco2_logic_reference,ref21,$(abspath $(ECO2_LOGIC_RTL) $(ECO2_LOGIC_PROBES)))

$(ECO2_LOGIC_DIR)/golden21/ref.json: $(SYNTH_RTL) $(ECO2_LOGIC_RTL) tools/eco2_logic.mk
	$(call eco2_logic_reference,golden21,$(abspath $(ECO2_LOGIC_RTL)))

# Prove the patched netlist equal to the new RTL
# The checker refuses a path through the build link, so it runs in the real
# folder with its inputs one folder below. scan_out leaves both sides, and
# scan_en is held at 0 by the job. The hints are the stages of a synthesis
# of the new RTL: with release 2.0's stages the same proof ran out of its
# budget after 21 minutes, and with these it took 16 s.
ECO2_LOGIC_HINTS ?= $(ECO2_DIR)/synth/stages
ECO2_LOGIC_EQ = $(shell mkdir -p $(ECO2_LOGIC_DIR) && readlink -f $(ECO2_LOGIC_DIR))/$(1)

define eco2_logic_equiv
	@rm -rf $(call ECO2_LOGIC_EQ,$(1)) && mkdir -p $(call ECO2_LOGIC_EQ,$(1))/in
	@cp $(ECO2_LOGIC_DIR)/golden21/ref.v $(call ECO2_LOGIC_EQ,$(1))/in/ref.v
	@cp $(ECO2_LOGIC_DIR)/golden21/ref.v.boxes $(call ECO2_LOGIC_EQ,$(1))/in/ref.v.boxes
	@cp -r $(ECO2_LOGIC_HINTS) $(call ECO2_LOGIC_EQ,$(1))/in/stages
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, ports = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text); \
	    text, heads = re.subn(r",\s*scan_out\b(?=[^;]*\);)", "", text, count=1); \
	    sys.exit("scan_out not found") if (ports, heads) != (1, 1) else open(sys.argv[2], "w").write(text)' \
	    $(2) $(call ECO2_LOGIC_EQ,$(1))/in/net.v
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case)\b' $(ECO2_LOGIC_DIR)/golden21/ref.found && golden_x=dont_care; \
	    libs=$$(for lib in $(ECO2_LOGIC_LIBS); do printf "'%s', " $$(readlink -f $$lib); done); \
	    sed -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(ECO2_LOGIC_THREADS)|" \
	    tools/eqcheck/job_eco2.yaml > $(call ECO2_LOGIC_EQ,$(1))/job.yaml
	@echo "eco2-logic: $(2) against the new RTL in $(call ECO2_LOGIC_EQ,$(1))"
	@cd $(call ECO2_LOGIC_EQ,$(1)) && start=$$(date +%s); $(EQ_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -n 4 run.log; echo "eco2-logic: exit $$status after $$(( $$(date +%s) - start )) s (0 is equivalent)"; \
	    echo $$status > status
endef

.PHONY: eco2-logic-equiv eco2-logic-equiv-case
eco2-logic-equiv: $(ECO2_LOGIC_DIR)/patched.v $(ECO2_LOGIC_DIR)/golden21/ref.json tools/eqcheck/job_eco2.yaml
	@$(MAKE) --no-print-directory eco2-synth
	$(call eco2_logic_equiv,equiv,$(ECO2_LOGIC_DIR)/patched.v)
	@test "$$(cat $(call ECO2_LOGIC_EQ,equiv)/status)" = 0

# Show the proof failing on the released netlist, which lacks the change
# Only exit 0 passes the proof, so exit 1 (a difference) and exit 2 (no
# answer) both fail it here. The released netlist took the second in 21 minutes.
eco2-logic-equiv-case: $(ECO2_LOGIC_DIR)/golden21/ref.json tools/eqcheck/job_eco2.yaml
	@$(MAKE) --no-print-directory eco2-synth
	$(call eco2_logic_equiv,equiv_case,$(ECO2_RELEASE)/handoff/$(DESIGN).v)
	@status=$$(cat $(call ECO2_LOGIC_EQ,equiv_case)/status); test "$$status" != 0 \
	    && echo "eco2-logic: the released netlist fails the proof as it must (exit $$status)"
