# Release 1.1 sign-off and hand-off

ECO_CONFIG       ?= signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_SIGNOFF_OUT  ?= $(BUILD)/signoff/$(DESIGN)_$(ECO_NAME)
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: eco1-signoff eco1-checks eco1-clock-check eco1-reset-xcheck eco1-handoff eco1-handoff-check

# Check clock insertion and skew on the ECO's routed database
$(ECO_FLOW)/clock/6_final.txt: $(ECO_RESULTS)/6_final.odb scripts/clock_check.py $(FLOW_WORK)/settings.txt
	@mkdir -p $(dir $@)
	$(FLOW_CLOCK_CHECK) --db $< --extract --work $(ECO_FLOW)/clock/6_final --out $@.new
	@mv $@.new $@

eco1-clock-check: $(ECO_FLOW)/clock/6_final.txt
	@cat $<

# Run the patched RTL and the ECO's netlist from unknown flops and SRAMs
eco1-reset-xcheck: $(ECO_FINAL).v $(ECO_JSON)
	$(MAKE) --no-print-directory reset-xcheck NETSIM_DESIGN=$(ECO_JSON) NETSIM_SYNTH=$(ECO_FINAL).v \
	  NETSIM_DIR=$(ECO_DIR)/netsim

# The project's own checks of the ECO
eco1-checks:
	@status=0; \
	for check in eco1-timing eco1-clock-check eco1-scan-shift eco1-reset-xcheck eco1-picture; do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The ECO on release 1.0's layout, the sign-off command and the own checks
eco1-signoff: eco1-layout
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	@status=0; \
	echo "signoff: $(ECO_CONFIG), log in $(ECO_SIGNOFF_OUT).log"; \
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 1 $(ECO_SIGNOFF_OUT).log; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

# Hand-off views of release 1.1, by release 1.0's rules from the ECO's database
ECO_HANDOFF = HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_GDS=$(ECO_FINAL).gds HANDOFF_CONFIG=$(ECO_CONFIG) \
  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_SIGNOFF_OUT=$(BUILD)/signoff/$(ECO_NAME)_handoff \
  HANDOFF_CELL_REPORTS="$(FLOW_WORK)/cells/*.txt $(ECO_FLOW)/cells/6_final.txt" \
  HANDOFF_CELL_FINAL=$(ECO_FLOW)/cells/6_final.txt

eco1-handoff: eco1-layout
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

eco1-handoff-check: eco1-handoff
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)

# Write the frozen table of the ECO's sign-off from its change report
# The table is committed; this target renews it after a change of the ECO.
ECO_NEW_REGISTERS ?= u_ctrl.g_counter[4].* u_fill.finished* u_fill.held_before* u_fill.line_drop* \
  u_fill.armed_end* u_fill.drop_pending*
.PHONY: eco1-frozen
eco1-frozen: $(ECO_FINAL).def scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_REPORTS)/$(ECO_NAME).changes.rpt --start '$$build/flow/results/final.def' \
	  --new-registers $(foreach pattern,$(ECO_NEW_REGISTERS),'$(pattern)') --out signoff/$(DESIGN)_$(ECO_NAME)_frozen.toml
