# Hand-off views

# Every view but the GDS and the cell table is written from this one
# routed database
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_FINAL_GDS)
HANDOFF_CONFIG ?= signoff/$(DESIGN).toml
HANDOFF_CELL_REPORTS ?= $(FLOW_WORK)/cells/*.txt
HANDOFF_CELL_FINAL ?= $(FLOW_WORK)/cells/6_final.txt

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_WORK       = $(HANDOFF_DIR)/work
HANDOFF_CELL_LIBS  = $(BUILD)/cells/lib
HANDOFF_SRAM_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
HANDOFF_MODES      = func shift
HANDOFF_CORNERS    = slow fast
HANDOFF_NETLIST    = $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_LEF        = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_SPEF       = $(HANDOFF_DIR)/$(DESIGN).spef
HANDOFF_SDCS       = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                       $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_LIBERTY    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)

# Kit corner and libraries of a hand-off corner
handoff_kit_corner = $(if $(filter slow,$(1)),SS,FF)
handoff_libs = $(sort $(wildcard $(abspath $(HANDOFF_CELL_LIBS))/*_$(call handoff_kit_corner,$(1))_*.lib*)) \
  $(HANDOFF_SRAM_LIBS)

.PHONY: handoff handoff-check
handoff: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_SPEF) \
  $(HANDOFF_LIBERTY) $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(DESIGN)_cells.txt $(HANDOFF_DIR)/$(DESIGN)_spare_cells.tsv
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Write the netlist, the abstract and a DEF of the database
$(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_WORK)/$(DESIGN).def &: $(HANDOFF_ODB) flow/handoff_extract.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) \
	  HANDOFF_LEF=$(abspath $(HANDOFF_LEF)) HANDOFF_DEF=$(abspath $(HANDOFF_WORK))/$(DESIGN).def \
	  $(PNR_EXE) -no_init -exit flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/extract.log; exit 1; }
	@grep handoff_extract: $(HANDOFF_WORK)/extract.log

# Extract the parasitics with the open extractor
# The router's own extraction gave 7% more net capacitance than the
# sign-off extraction of the same layout (run full-6), which put setup at
# SS 12 to 17 ps below the sign-off figures, so the open tool stands in
# for this step. It reads a DEF, since it cannot read the router's
# database.
HANDOFF_SPEF_EXE ?= openroad
$(HANDOFF_SPEF): $(HANDOFF_WORK)/$(DESIGN).def flow/handoff_spef.tcl $(FLOW_WORK)/settings.txt
	FLOW_SETTINGS=$(abspath $(FLOW_WORK)/settings.txt) HANDOFF_DEF=$(abspath $<) \
	  HANDOFF_SPEF=$(abspath $@) HANDOFF_LIBS="$(call handoff_libs,slow)" \
	  $(HANDOFF_SPEF_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_spef.tcl \
	  > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/spef.log; exit 1; }
	@grep handoff_spef: $(HANDOFF_WORK)/spef.log

# Resolve each mode's constraints at each corner
define handoff_sdc_rule
$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc: constraints/$(DESIGN)_$(1).sdc $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/handoff_sdc.tcl
	@echo "handoff: resolving constraints/$(DESIGN)_$(1).sdc at $(call handoff_kit_corner,$(2))"
	@HANDOFF_CORNER=$(call handoff_kit_corner,$(2)) HANDOFF_SOURCE_SDC=constraints/$(DESIGN)_$(1).sdc \
	  HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  HANDOFF_LIBS="$$(call handoff_libs,$(2))" HANDOFF_SDC_OUT=$$(abspath $$@) \
	  $(PNR_EXE) -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
	@grep handoff_sdc: $(HANDOFF_WORK)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Write each corner's timing view in a session of its own
# With both corners loaded the fast view takes the slow clock-to-output
# and hides hold misses at the next level up. The view is timed with the
# flow's copy of the functional SDC, which leaves scan_en free, so that
# the scan ports keep their arcs.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/handoff.tcl $(FLOW_SDC)
	@mkdir -p $(HANDOFF_WORK)
	grep -v set_driving_cell $(FLOW_SDC) > $(HANDOFF_WORK)/view_$*.sdc
	@echo "handoff: writing the $* timing view"
	@HANDOFF_CORNER=$* HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/view_$*.sdc \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_LIB=$(abspath $@) \
	  HANDOFF_LIBS="$(call handoff_libs,$*)" \
	  $(PNR_EXE) -no_init -exit flow/handoff.tcl > $(HANDOFF_WORK)/view_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/view_$*.log; exit 1; }

# Gather the cell reports of every stage
$(HANDOFF_DIR)/$(DESIGN)_cells.txt: $(HANDOFF_CELL_FINAL) scripts/handoff_cells.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_cells.py $(HANDOFF_CELL_REPORTS) --out $@.new
	@mv $@.new $@

# List every spare cell with its master and place
# The table comes from the hand-off DEF, and the cell report fails if a
# spare cell is gone or has moved since the floorplan.
$(HANDOFF_DIR)/$(DESIGN)_spare_cells.tsv: $(HANDOFF_WORK)/$(DESIGN).def $(FLOW_SPARE_TABLE) scripts/cell_report.py
	$(PYTHON) scripts/cell_report.py $< --allowed $(CELLS_LIST) --stage hand-off --spares $@.new \
	  --spare-reference $(FLOW_SPARE_TABLE) > $(HANDOFF_WORK)/spares.log || { tail -n 20 $(HANDOFF_WORK)/spares.log; exit 1; }
	@mv $@.new $@
	@grep '^cell_report: spare cells' $(HANDOFF_WORK)/spares.log

# Check the views against the source constraints and sign-off
# Each mode and corner is timed twice: the hand-off netlist, SPEF and SDC
# in a fresh session, and the routed database with the committed SDC. The
# sign-off figures come from a run of its parasitics and slack checks on
# the same build.
HANDOFF_CHECK_DIR   ?= $(HANDOFF_WORK)/check
HANDOFF_SIGNOFF_OUT ?= $(BUILD)/signoff/handoff
HANDOFF_TIMING       = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                         $(HANDOFF_CHECK_DIR)/handoff_$(mode)_$(corner).txt $(HANDOFF_CHECK_DIR)/source_$(mode)_$(corner).txt))
HANDOFF_FRESH        = HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) HANDOFF_TOP=$(DESIGN) \
                       HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF))
HANDOFF_ROUTED       = HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF))
HANDOFF_CHECK        = $(PYTHON) scripts/handoff_check.py --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
                       --signoff $(HANDOFF_SIGNOFF_OUT)/report.json --liberty $(HANDOFF_LIBERTY) \
                       --lef $(HANDOFF_LEF) --config $(HANDOFF_CONFIG) --cell $(DESIGN)

# Time one mode and corner: design, SDC, corner and report
define handoff_time
	@mkdir -p $(dir $(4))
	@echo "handoff: timing $(notdir $(4:.txt=)) with $(2)"
	@$(1) HANDOFF_SDC=$(abspath $(2)) HANDOFF_LIBS="$(call handoff_libs,$(3))" HANDOFF_REPORT=$(abspath $(4)) \
	  $(PNR_EXE) -no_init -exit flow/handoff_timing.tcl > $(4:.txt=.log) 2>&1 || \
	  { tail -n 20 $(4:.txt=.log); exit 1; }
endef

define handoff_timing_rule
$(HANDOFF_CHECK_DIR)/handoff_$(1)_$(2).txt: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc \
  flow/handoff_timing.tcl
	$$(call handoff_time,$$(HANDOFF_FRESH),$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc,$(2),$$@)

$(HANDOFF_CHECK_DIR)/source_$(1)_$(2).txt: $(HANDOFF_ODB) $(HANDOFF_SPEF) constraints/$(DESIGN)_$(1).sdc \
  flow/handoff_timing.tcl
	$$(call handoff_time,$$(HANDOFF_ROUTED),constraints/$(DESIGN)_$(1).sdc,$(2),$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_rule,$(mode),$(corner)))))

# Run sign-off's parasitics and slack checks on this build
$(HANDOFF_SIGNOFF_OUT)/report.json: $(HANDOFF_ODB)
	@mkdir -p $(dir $(HANDOFF_SIGNOFF_OUT))
	$(SIGNOFF) run $(HANDOFF_CONFIG) -D build=$(BUILD) --only parasitics,slack -j $(THREADS) \
	  --out $(HANDOFF_SIGNOFF_OUT) > $(HANDOFF_SIGNOFF_OUT).log 2>&1; tail -n 1 $(HANDOFF_SIGNOFF_OUT).log
	@test -f $@

handoff-check: $(HANDOFF_TIMING) $(HANDOFF_LIBERTY) $(HANDOFF_LEF) $(HANDOFF_SIGNOFF_OUT)/report.json \
  scripts/handoff_check.py
	$(HANDOFF_CHECK) --dir $(HANDOFF_CHECK_DIR) --out $(HANDOFF_CHECK_DIR)/summary.txt
	@echo "handoff-check: the hand-off GDS against the one that sign-off reads"
	@sha256sum $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_GDS) | tee $(HANDOFF_CHECK_DIR)/gds.sha256
	@test "$$(cut -d' ' -f1 $(HANDOFF_CHECK_DIR)/gds.sha256 | sort -u | wc -l)" = 1 || \
	  { echo "handoff-check: FAIL the hand-off GDS differs from $(HANDOFF_GDS)"; exit 1; }

# Show the check failing on changed port delays and a poor view
# The case lowers the FF hold budget of scan_in[8] by 10 ps, which moves
# the worst hold of the functional mode, and raises the SS setup budget of
# the predictor inputs by 10 ps, which moves no worst figure, so that only
# the port comparison can find it. Its slow view has no area, and no arc
# of pred_rsp_valid names a clock.
HANDOFF_BAD_DIR = $(HANDOFF_WORK)/bad
HANDOFF_BAD_HOLD = $$1 == "set_input_delay" && $$3 == "reg_clk" && $$4 == "-min" && $$7 == "{scan_in[8]}]" \
  { $$5 = sprintf("%.3f", $$5 - 10) }
HANDOFF_BAD_SETUP = $$1 == "set_input_delay" && $$3 == "core_clk" && $$4 == "-max" && $$6 == "$$north_in" \
  { $$5 = sprintf("%.3f", $$5 + 10) }

.PHONY: handoff-check-cases
handoff-check-cases: $(HANDOFF_TIMING) $(HANDOFF_LIBERTY) $(HANDOFF_LEF) $(HANDOFF_SIGNOFF_OUT)/report.json \
  scripts/handoff_check.py
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/check
	@cp $(HANDOFF_TIMING) $(HANDOFF_BAD_DIR)/check/
	@echo "handoff-check-cases: changed port delays and a poor view must fail the check"
	@awk '$(HANDOFF_BAD_HOLD) { print }' $(HANDOFF_DIR)/$(DESIGN)_func_fast.sdc > $(HANDOFF_BAD_DIR)/$(DESIGN)_func_fast.sdc
	@awk '$(HANDOFF_BAD_SETUP) { print }' $(HANDOFF_DIR)/$(DESIGN)_func_slow.sdc > $(HANDOFF_BAD_DIR)/$(DESIGN)_func_slow.sdc
	@sed -e '/^    area : /d' -e '/pin("pred_rsp_valid") {/,/^    }/ s/related_pin : "[a-z_]*"/related_pin : ""/' \
	  $(HANDOFF_DIR)/$(DESIGN)_slow.lib > $(HANDOFF_BAD_DIR)/$(DESIGN)_slow.lib
	@for case in func_fast func_slow; do \
	  test "$$(diff $(HANDOFF_DIR)/$(DESIGN)_$$case.sdc $(HANDOFF_BAD_DIR)/$(DESIGN)_$$case.sdc | grep -c '^>')" = 1 || \
	    { echo "handoff-check-cases: expected one changed line in $$case"; exit 1; }; done
	$(call handoff_time,$(HANDOFF_FRESH),$(HANDOFF_BAD_DIR)/$(DESIGN)_func_fast.sdc,fast,$(HANDOFF_BAD_DIR)/check/handoff_func_fast.txt)
	$(call handoff_time,$(HANDOFF_FRESH),$(HANDOFF_BAD_DIR)/$(DESIGN)_func_slow.sdc,slow,$(HANDOFF_BAD_DIR)/check/handoff_func_slow.txt)
	@$(HANDOFF_CHECK) --dir $(HANDOFF_BAD_DIR)/check --out $(HANDOFF_BAD_DIR)/summary.txt \
	  --liberty $(HANDOFF_BAD_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN)_fast.lib \
	  > $(HANDOFF_BAD_DIR)/check.log; test $$? -eq 1
	@for expected in 'func fast hold: hand-off [-0-9.]* ps against [0-9.]* ps at sign-off' \
	    'func slow input pred_[a-z_]*\(\[[0-9]*\]\)\? setup: ' \
	    '.*_slow.lib: lowick_lb has no area' '.*_slow.lib: 1 ports without a timing arc: pred_rsp_valid'; do \
	  grep -q "FAIL $$expected" $(HANDOFF_BAD_DIR)/summary.txt || \
	    { echo "handoff-check-cases: missing failure: $$expected"; exit 1; }; done
	@echo "handoff-check-cases: the check failed as it must, see $(HANDOFF_BAD_DIR)/summary.txt"
