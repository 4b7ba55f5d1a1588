# Hand-off views

HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_CELL_LIBS = $(BUILD)/cells/lib
HANDOFF_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

.PHONY: handoff
handoff: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN)_fast.lib \
  $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc \
  $(HANDOFF_DIR)/$(DESIGN)_cells.txt
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FLOW_FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).spef: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_final.spef $@

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_cells.txt: $(FLOW_WORK)/cells/6_final.txt
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Write each corner's view in a session of its own
# With both corners loaded the fast view takes the slow clock-to-output
# and hides hold misses at the next level up.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(FLOW_RESULTS)/6_final.odb flow/handoff.tcl $(FLOW_SDC)
	@mkdir -p $(HANDOFF_DIR)
	grep -v set_driving_cell $(FLOW_SDC) > $(HANDOFF_DIR)/view_$*.sdc
	corner=$$(echo $* | sed 's/slow/SS/; s/fast/FF/'); \
	HANDOFF_CORNER=$* HANDOFF_ODB=$(abspath $<) HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/view_$*.sdc \
	  HANDOFF_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef HANDOFF_LIB=$(abspath $@) \
	  HANDOFF_LEF=$(abspath $(HANDOFF_DIR))/$(DESIGN).lef HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/$(DESIGN).v \
	  HANDOFF_LIBS="$$(ls $(abspath $(HANDOFF_CELL_LIBS))/*_$${corner}_*.lib* | tr '\n' ' ') $(HANDOFF_SRAM_LIBS)" \
	  $(PNR_EXE) -no_init -exit flow/handoff.tcl > $(HANDOFF_DIR)/view_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_DIR)/view_$*.log; exit 1; }
