# Release 2.1 sign-off beside release 2.0's

ECO2_SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)_$(ECO2_NAME)

.PHONY: eco2-signoff-run eco2-own-checks eco2-scan-shift eco2-reset-xcheck

# Shift through every chain of the ECO's netlist
# Neither method adds a flop, so the released chain report still holds.
eco2-scan-shift: $(ECO2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-shift NETSIM_DIR=$(ECO2_DIR)/netsim NETSIM_RESULTS=$(ECO2_RESULTS) \
	  NETSIM_ODB=$(ECO2_RESULTS)/6_final.odb NETSIM_CHAINS=$(FLOW_REPORTS)/scan_chains.rpt

# Run the patched RTL and the ECO's netlist from unknown flops and SRAMs
eco2-reset-xcheck: $(ECO2_FINAL).v $(ECO2_JSON)
	$(MAKE) --no-print-directory reset-xcheck NETSIM_DIR=$(ECO2_DIR)/netsim NETSIM_SYNTH=$(ECO2_FINAL).v \
	  NETSIM_DESIGN=$(ECO2_JSON)

# Run the sign-off command on the ECO's configuration
eco2-signoff-run: eco2-final eco2-cells
	@mkdir -p $(dir $(ECO2_SIGNOFF_OUT))
	@echo "signoff: $(ECO2_CONFIG), log in $(ECO2_SIGNOFF_OUT).log"
	@$(SIGNOFF) run $(ECO2_CONFIG) -D build=$(BUILD) -D method=$(ECO2_METHOD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(ECO2_SIGNOFF_OUT) \
	  > $(ECO2_SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 1 $(ECO2_SIGNOFF_OUT).log; exit $$status

# Run the project's own checks of release 2.1, each even when one before it fails
ECO2_OWN_CHECKS = eco2-timing eco2-clock-check eco2-scan-shift eco2-reset-xcheck fill-fuzz-2.1-long lockstep-2.1-long
eco2-own-checks:
	@status=0; for check in $(ECO2_OWN_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
