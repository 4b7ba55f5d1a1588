# Release 2.1 ECO: the fill unit's line end fix on release 2.0's layout

ECO2_NAME    := eco2
ECO2_PREFIX  := eco2_
ECO2_DIR     := $(BUILD)/$(ECO2_NAME)
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_JSON    := $(ECO2_DIR)/design.json
ECO2_PATCHES := eco/fill_line_end_rtl.patch eco/fill_line_end_bench.patch

# Pin the router and timing runs to four threads whatever THREADS says,
# so that the layout step repeats exactly
ECO2_THREADS := 4

# Choose the method
# metal rewires spare cells alone. all_layer also takes cell lines, whose
# new cells go into free sites while every released cell stays in place.
ECO2_METHOD ?= all_layer
ifneq ($(ECO2_METHOD),$(filter metal all_layer,$(firstword $(ECO2_METHOD))))
$(error ECO2_METHOD is $(ECO2_METHOD), and must be metal or all_layer)
endif

.PHONY: eco2 eco2-src eco2-synth eco2-connections eco2-layout eco2-final eco2-cells eco2-timing eco2-clock-check \
  eco2-base eco2-picture eco2-handoff eco2-handoff-check eco2-cases eco2-all-layer-cases

# Apply the patches to a copy of the released sources
eco2-src: $(ECO2_JSON)

$(ECO2_JSON): design.json $(wildcard rtl/* tb/* sim/*) $(ECO2_PATCHES) scripts/eco_design.py
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb sim design.json $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) --out $@

# Resynthesize the patched RTL with the release's script and settings
ECO2_NETLIST = $(ECO2_DIR)/synth/$(DESIGN).v
eco2-synth: $(ECO2_JSON)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_DIR)/synth THREADS=$(ECO2_THREADS) \
	  SYNTH_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_JSON)"))["files"]))')"

# Copy the released results
# A copy is renewed only when its released file differs. The release's own
# rules are never asked for these files, so no target here starts a
# release build: make final must have run. The ECO starts from the final
# database, which holds the filler cells.
ECO2_BASE      ?= $(BUILD)/flow
ECO2_BASE_COPY  = $(ECO2_DIR)/base
ECO2_BASE_FILES = results/asap7/$(DESIGN)/base/6_final.odb results/asap7/$(DESIGN)/base/5_route.sdc \
  results/final.def spares/2_floorplan.tsv timing/6_final_open.spef
$(ECO2_BASE_COPY)/6_final.odb: FORCE
	@mkdir -p $(ECO2_BASE_COPY)
	@for file in $(ECO2_BASE_FILES); do \
	  test -f $(ECO2_BASE)/$$file || { echo "eco2: no released $(ECO2_BASE)/$$file, run make final first"; exit 1; }; \
	  copy=$(ECO2_BASE_COPY)/$$(basename $$file); \
	  cmp -s $(ECO2_BASE)/$$file $$copy || { cp $(ECO2_BASE)/$$file $$copy; echo "eco2: copied $(ECO2_BASE)/$$file"; }; \
	done
$(ECO2_BASE_COPY)/5_route.sdc $(ECO2_BASE_COPY)/final.def $(ECO2_BASE_COPY)/2_floorplan.tsv \
  $(ECO2_BASE_COPY)/6_final_open.spef: $(ECO2_BASE_COPY)/6_final.odb ;

# Copy the released cell subset, which the all-layer method's new cells keep to
$(ECO2_BASE_COPY)/allowed.tsv: FORCE
	@mkdir -p $(ECO2_BASE_COPY)
	@for file in allowed.tsv removed.tsv; do \
	  test -f $(CELLS_DIR)/$$file || { echo "eco2: no released $(CELLS_DIR)/$$file, run make final first"; exit 1; }; \
	  cmp -s $(CELLS_DIR)/$$file $(ECO2_BASE_COPY)/$$file || \
	    { cp $(CELLS_DIR)/$$file $(ECO2_BASE_COPY)/$$file; echo "eco2: copied $(CELLS_DIR)/$$file"; }; \
	done
$(ECO2_BASE_COPY)/removed.tsv: $(ECO2_BASE_COPY)/allowed.tsv ;

# Record the method
# The file changes only with the method, which then writes the list and
# runs the layout step again.
ECO2_METHOD_FILE = $(ECO2_DIR)/method.txt
$(ECO2_METHOD_FILE): FORCE
	@mkdir -p $(dir $@)
	@echo $(ECO2_METHOD) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: method $(ECO2_METHOD)"; fi

# Write the connection list
# The list of rewired spares of run eco2-4 is committed as
# eco/fill_line_end_spares.tsv, written by the patch point search of that
# time. The search has changed since (make eco2-logic-patch now rewires the
# armed_end point without a gate and gives 45 gates), so the committed list
# keeps the layout that the sign-off read. The all-layer
# method turns each spare into a new SLVT cell, because the rewired spares
# missed setup at SS by 509 ps (run eco2-1). The trial lists change no
# function: set ECO2_CONNECT_COMMAND to the command that writes $@, and
# ECO2_CONNECT_INPUTS to what it reads, to run one.
ECO2_TRIAL           = $(if $(filter all_layer,$(ECO2_METHOD)),eco/eco2_all_layer_trial.tsv,eco/eco2_trial.tsv)
ECO2_CONNECTIONS    ?= $(ECO2_DIR)/connections.tsv
ECO2_SPARE_LIST     ?= eco/fill_line_end_spares.tsv
ECO2_CONNECT_INPUTS ?= $(if $(filter all_layer,$(ECO2_METHOD)),$(ECO2_SPARE_LIST) scripts/eco_new_cells.py,$(ECO2_SPARE_LIST))
ECO2_CONNECT_COMMAND ?= $(if $(filter all_layer,$(ECO2_METHOD)),$(PYTHON) scripts/eco_new_cells.py $(ECO2_SPARE_LIST) \
  --def $(ECO2_BASE)/results/final.def --vt SL --out $@,cp $(ECO2_SPARE_LIST) $@)
eco2-connections: $(ECO2_CONNECTIONS)

$(ECO2_CONNECTIONS): $(ECO2_CONNECT_INPUTS) $(ECO2_METHOD_FILE)
	@mkdir -p $(dir $@)
	$(ECO2_CONNECT_COMMAND)
	@echo "eco2: $$(grep -c -E '^(cell|connect|tie)	' $@) lines in $@"

# Run the stock flow in the ECO's own folder
ECO2_FLOW      = $(ECO2_DIR)/flow
ECO2_RESULTS   = $(ECO2_FLOW)/results/asap7/$(DESIGN)/base
ECO2_REPORTS   = $(ECO2_FLOW)/reports/asap7/$(DESIGN)/base
ECO2_LOGS      = $(ECO2_FLOW)/logs/asap7/$(DESIGN)/base
ECO2_ODB       = $(ECO2_RESULTS)/$(ECO2_NAME)_2_route.odb
ECO2_CHANGES   = $(ECO2_REPORTS)/$(ECO2_NAME).changes.rpt
ECO2_FINAL     = $(ECO2_FLOW)/results/final
ECO2_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(abspath $(ECO2_FLOW)) NUM_CORES=$(ECO2_THREADS)

# Rewire, route and check on the released database
# The stock flow's make runs the script with the flow's settings, in a
# flow folder that holds a link to the released database. The
# connections are timed in the functional mode before the route. A new
# cell of the all-layer method is placed within ECO2_CELL_WINDOW um of
# its point, where the fillers are taken out for the legalizer.
# Arguments: connection list, flow folder, log stem, method if not ECO2_METHOD.
ECO2_CELL_WINDOW = 3
eco2_rewire = mkdir -p $(2)/results/asap7/$(DESIGN)/base $(2)/logs/asap7/$(DESIGN)/base && \
  ln -sf $(abspath $(ECO2_BASE_COPY))/6_final.odb $(2)/results/asap7/$(DESIGN)/base/$(ECO2_NAME)_0_base.odb && \
  ECO_NAME=$(ECO2_NAME) ECO_PREFIX=$(ECO2_PREFIX) ECO_CONNECTIONS=$(abspath $(1)) ECO_METHOD=$(or $(4),$(ECO2_METHOD)) \
  ECO_CELLS_LIST=$(abspath $(ECO2_BASE_COPY))/allowed.tsv ECO_CELLS_REMOVED=$(abspath $(ECO2_BASE_COPY))/removed.tsv \
  ECO_CELL_WINDOW_UM=$(ECO2_CELL_WINDOW) \
  ECO_INPUT_ODB=$(ECO2_NAME)_0_base.odb ECO_OUTPUT_ODB=$(ECO2_NAME)_2_route.odb \
  ECO_OUTPUT_DEF=$(abspath $(2))/results/asap7/$(DESIGN)/base/$(ECO2_NAME)_2_route.def \
  ECO_MODE_SDC=$(abspath constraints/$(DESIGN)_func.sdc) ECO_ROUTE_THREADS=$(ECO2_THREADS) \
  $(FLOW_MAKE) WORK_HOME=$(abspath $(2)) NUM_CORES=$(ECO2_THREADS) run RUN_SCRIPT=$(abspath eco/rewire.tcl) \
  RUN_LOG_NAME_STEM=$(3) > /dev/null

$(ECO2_ODB) $(ECO2_CHANGES) &: $(ECO2_CONNECTIONS) $(ECO2_BASE_COPY)/6_final.odb eco/rewire.tcl eco/new_cells.tcl \
  constraints/$(DESIGN)_func.sdc $(FLOW_CONFIG) $(ECO2_METHOD_FILE) \
  $(if $(filter all_layer,$(ECO2_METHOD)),$(ECO2_BASE_COPY)/allowed.tsv)
	@rm -f $(ECO2_ODB)
	$(call eco2_rewire,$(ECO2_CONNECTIONS),$(ECO2_FLOW),$(ECO2_NAME)_rewire) || \
	  { grep -E '^eco: |ERROR|Error' $(ECO2_LOGS)/$(ECO2_NAME)_rewire.log | tail -n 30; rm -f $(ECO2_ODB); \
	    echo "eco2: the layout ECO failed, see $(ECO2_LOGS)/$(ECO2_NAME)_rewire.log"; exit 1; }
	@grep -h '^eco: ' $(ECO2_LOGS)/$(ECO2_NAME)_rewire.log
	@test -f $(ECO2_ODB)

eco2-layout: $(ECO2_ODB)

# Final database, DEF, netlist and GDS, as the release's final stage
# The routed database stands in for the metal fill step, as in the
# release, and no step places filler cells again.
$(ECO2_RESULTS)/6_final.odb: $(ECO2_ODB) $(ECO2_BASE_COPY)/5_route.sdc
	cp $(ECO2_BASE_COPY)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(ECO2_ODB) $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_FLOW_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report > $(ECO2_LOGS)/6_final_make.log 2>&1 || \
	  { tail -n 20 $(ECO2_LOGS)/6_final_make.log; exit 1; }
	ODB_FILE=$(abspath $(ECO2_RESULTS))/6_final.odb DEF_FILE=$(abspath $(ECO2_RESULTS))/6_final.def \
	  $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(ECO2_LOGS)/6_final_def.log 2>&1
	$(ECO2_FLOW_MAKE) do-gds > $(ECO2_LOGS)/6_gds_make.log 2>&1 || { tail -n 20 $(ECO2_LOGS)/6_gds_make.log; exit 1; }

$(ECO2_FINAL).def $(ECO2_FINAL).gds $(ECO2_FINAL).v &: $(ECO2_RESULTS)/6_final.odb
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL).def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL).gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL).v
	@echo "eco2: wrote $(ECO2_FINAL).def, .gds and .v"

# Check that the final DEF keeps every released cell and pin
$(ECO2_FLOW)/metal_only.txt: $(ECO2_FINAL).def $(ECO2_BASE_COPY)/final.def scripts/metal_only.py
	$(PYTHON) scripts/metal_only.py $(ECO2_BASE_COPY)/final.def $(ECO2_FINAL).def --out $@.new
	@mv $@.new $@

# Check that the final DEF keeps every released cell but the fillers
# under new cells, and every pin, and that it matches the change report
ECO2_FILLERS = FILLER*
$(ECO2_FLOW)/all_layer.txt: $(ECO2_FINAL).def $(ECO2_BASE_COPY)/final.def $(ECO2_CHANGES) scripts/all_layer.py \
  scripts/metal_only.py
	$(PYTHON) scripts/all_layer.py $(ECO2_BASE_COPY)/final.def $(ECO2_FINAL).def --prefix $(ECO2_PREFIX) \
	  --fillers '$(ECO2_FILLERS)' --changes $(ECO2_CHANGES) --out $@.new
	@mv $@.new $@

ECO2_KEPT = $(ECO2_FLOW)/$(if $(filter all_layer,$(ECO2_METHOD)),all_layer,metal_only).txt
eco2-final: $(ECO2_FINAL).def $(ECO2_KEPT)

# Check the cells after the ECO
# The report fails on an off-list cell, an SLVT share over the cap, or a
# spare cell gone or moved since the release's floorplan.
$(ECO2_FLOW)/cells/6_final.txt: $(ECO2_FINAL).def $(CELLS_LIST) scripts/cell_report.py $(ECO2_BASE_COPY)/2_floorplan.tsv
	@mkdir -p $(dir $@) $(ECO2_FLOW)/spares
	$(PYTHON) scripts/cell_report.py $(ECO2_FINAL).def --allowed $(CELLS_LIST) --stage $(ECO2_NAME) --out $@.new \
	  --spares $(ECO2_FLOW)/spares/6_final.tsv --spare-reference $(ECO2_BASE_COPY)/2_floorplan.tsv
	@mv $@.new $@

# List the spares used and left by region
ECO2_SPARE_USE = $(ECO2_FLOW)/spares/use.tsv
$(ECO2_SPARE_USE): $(ECO2_FINAL).def scripts/spare_use.py flow/spare_cells.tcl
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/spare_use.py $(ECO2_FINAL).def --regions flow/spare_cells.tcl --out $@.new
	@mv $@.new $@

eco2-cells: $(ECO2_FLOW)/cells/6_final.txt $(ECO2_SPARE_USE)

# Hand-off views of release 2.1, by release 2.0's rules from the ECO's database
ECO2_CONFIG = signoff/$(DESIGN)_$(ECO2_NAME).toml
ECO2_HANDOFF_DIR = $(ECO2_DIR)/handoff
ECO2_HANDOFF = HANDOFF_ODB=$(ECO2_RESULTS)/6_final.odb HANDOFF_GDS=$(ECO2_FINAL).gds HANDOFF_CONFIG=$(ECO2_CONFIG) \
  HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_SIGNOFF_OUT=$(BUILD)/signoff/$(ECO2_NAME)_handoff \
  HANDOFF_CELL_REPORTS="$(FLOW_WORK)/cells/*.txt $(ECO2_FLOW)/cells/6_final.txt" \
  HANDOFF_CELL_FINAL=$(ECO2_FLOW)/cells/6_final.txt THREADS=$(ECO2_THREADS)

eco2-handoff: $(ECO2_FLOW)/cells/6_final.txt $(ECO2_SPARE_USE)
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)
	cp $(ECO2_SPARE_USE) $(ECO2_HANDOFF_DIR)/$(DESIGN)_spare_use.tsv

eco2-handoff-check: eco2-handoff
	$(MAKE) --no-print-directory handoff-check $(ECO2_HANDOFF)

# Time the ECO in each mode at both corners on the hand-off extraction
# The hand-off's own make writes the SPEF. Within that make the hand-off
# rules own the file, so the rule here stands aside.
ECO2_MODES = func shift
ECO2_SPEF  = $(ECO2_HANDOFF_DIR)/$(DESIGN).spef
ifneq ($(abspath $(HANDOFF_DIR)),$(abspath $(ECO2_HANDOFF_DIR)))
$(ECO2_SPEF): $(ECO2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $@ $(ECO2_HANDOFF)
endif

# Arguments: mode, flow folder holding 6_final.odb, SPEF, report, log stem.
eco2_time = mkdir -p $(dir $(4)) && \
  ECO_MODE=$(1) ECO_MODE_SDC=$(abspath constraints/$(DESIGN)_$(1).sdc) ECO_TIMING_REPORT=$(abspath $(4)) \
  ECO_SPEF=$(abspath $(3)) ECO_CHANGES=$(abspath $(ECO2_CHANGES)) \
  $(FLOW_MAKE) WORK_HOME=$(abspath $(2)) NUM_CORES=$(ECO2_THREADS) run RUN_SCRIPT=$(abspath eco/timing.tcl) \
  RUN_LOG_NAME_STEM=$(5) > /dev/null

$(ECO2_FLOW)/timing/%.txt: $(ECO2_RESULTS)/6_final.odb eco/timing.tcl constraints/$(DESIGN)_%.sdc $(ECO2_SPEF) \
  $(ECO2_CHANGES)
	$(call eco2_time,$*,$(ECO2_FLOW),$(ECO2_SPEF),$@,$(ECO2_NAME)_timing_$*) || \
	  { tail -n 20 $(ECO2_LOGS)/$(ECO2_NAME)_timing_$*.log; exit 1; }
	@cat $@

# Fail on any endpoint that misses setup or hold, rewired or not
eco2-timing: $(foreach mode,$(ECO2_MODES),$(ECO2_FLOW)/timing/$(mode).txt)
	@awk 'FNR > 1 && $$6 > 0 { print "eco2-timing: FAIL " $$6 " endpoints miss " $$3 " in " $$1 " at " $$2; bad = 1 } \
	  END { if (!bad) print "eco2-timing: PASS"; exit bad }' $^

# Check clock insertion and skew on the hand-off extraction
$(ECO2_FLOW)/clock/6_final.txt: $(ECO2_RESULTS)/6_final.odb $(ECO2_SPEF) scripts/clock_check.py $(FLOW_WORK)/settings.txt
	@mkdir -p $(dir $@)
	$(FLOW_CLOCK_CHECK) --db $< --spef $(ECO2_SPEF) --work $(ECO2_FLOW)/clock/6_final --out $@.new
	@mv $@.new $@

eco2-clock-check: $(ECO2_FLOW)/clock/6_final.txt

# Time the released database alike, for the comparison
# The same script and constraints read the released database with the
# SPEF that the release's own open extraction wrote from its final DEF.
ECO2_BASE_FLOW    = $(ECO2_DIR)/base_flow
ECO2_BASE_RESULTS = $(ECO2_BASE_FLOW)/results/asap7/$(DESIGN)/base
$(ECO2_BASE_FLOW)/timing/%.txt: $(ECO2_BASE_COPY)/6_final.odb $(ECO2_BASE_COPY)/6_final_open.spef eco/timing.tcl \
  constraints/$(DESIGN)_%.sdc $(ECO2_CHANGES)
	@mkdir -p $(ECO2_BASE_RESULTS)
	@ln -sf $(abspath $(ECO2_BASE_COPY))/6_final.odb $(ECO2_BASE_RESULTS)/6_final.odb
	$(call eco2_time,$*,$(ECO2_BASE_FLOW),$(ECO2_BASE_COPY)/6_final_open.spef,$@,base_timing_$*) || \
	  { tail -n 20 $(ECO2_BASE_FLOW)/logs/asap7/$(DESIGN)/base/base_timing_$*.log; exit 1; }
	@cat $@

$(ECO2_BASE_FLOW)/clock/6_final.txt: $(ECO2_BASE_COPY)/6_final.odb $(ECO2_BASE_COPY)/6_final_open.spef \
  scripts/clock_check.py $(FLOW_WORK)/settings.txt
	@mkdir -p $(dir $@)
	$(FLOW_CLOCK_CHECK) --db $< --spef $(ECO2_BASE_COPY)/6_final_open.spef --work $(ECO2_BASE_FLOW)/clock/6_final \
	  --out $@.new
	@mv $@.new $@

eco2-base: $(foreach mode,$(ECO2_MODES),$(ECO2_BASE_FLOW)/timing/$(mode).txt) $(ECO2_BASE_FLOW)/clock/6_final.txt

# The layout side of the ECO
eco2: eco2-final eco2-cells eco2-timing eco2-clock-check

# Record the settings that the picture reads
$(ECO2_FLOW)/settings.txt: $(FLOW_CONFIG)
	@mkdir -p $(ECO2_FLOW)
	@$(ECO2_FLOW_MAKE) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS > $@.new && mv $@.new $@

# Draw the ECO with its rewired cells marked
# Marking needs the GUI, which draws off screen here. The picture is
# committed once the real change has run.
ECO2_PICTURE     ?= runs/$(DESIGN)_$(ECO2_NAME).png
ECO2_PICTURE_EXE ?= openroad
$(ECO2_PICTURE): $(ECO2_FINAL).def $(ECO2_CHANGES) eco/picture.tcl $(ECO2_FLOW)/settings.txt
	FLOW_SETTINGS=$(abspath $(ECO2_FLOW)/settings.txt) PICTURE_DEF=$(abspath $(ECO2_FINAL).def) \
	  PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1200 ECO_CHANGES=$(abspath $(ECO2_CHANGES)) \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(ECO2_PICTURE_EXE) -gui -no_init -no_splash eco/picture.tcl \
	  > $(ECO2_FLOW)/picture.log 2>&1 || { tail -n 20 $(ECO2_FLOW)/picture.log; exit 1; }
	@test -s $@ || { echo "eco2: no picture written, see $(ECO2_FLOW)/picture.log"; exit 1; }
	@grep '^eco: ' $(ECO2_FLOW)/picture.log

eco2-picture: $(ECO2_PICTURE)

# Show the ECO's checks failing on bad inputs
# Faulty connection lists must stop the rewiring before the route. The
# released layout's SPEF and the router's own must stop the timing and
# the clock check of the ECO. A moved, resized, removed and added cell
# must each fail the metal-only check, and a region count that misses
# the layout's spare groups must fail the spare table.
ECO2_CASES    = tests/cases/eco2_connections
ECO2_CASE_DIR = $(ECO2_DIR)/cases
ECO2_CASE_LOG = $(ECO2_CASE_DIR)/flow/logs/asap7/$(DESIGN)/base
eco2-cases: $(ECO2_BASE_COPY)/6_final.odb $(ECO2_BASE_COPY)/6_final_open.spef $(ECO2_RESULTS)/6_final.odb \
  $(ECO2_FINAL).def $(ECO2_CHANGES) $(FLOW_WORK)/settings.txt
	@rm -rf $(ECO2_CASE_DIR) && mkdir -p $(ECO2_CASE_DIR)
	@echo "eco2-cases: faulty connection lists must stop the rewiring"
	@if $(call eco2_rewire,$(ECO2_CASES)/bad_lines.tsv,$(ECO2_CASE_DIR)/flow,bad_lines); then \
	  echo "eco2-cases: bad_lines.tsv not caught"; exit 1; fi
	@for expected in 'line 3: no instance no_such_cell' 'line 4: spare_07_buf_0 has no signal pin Z' \
	    'line 5: no net no_such_net, and only names starting with eco2_ are created' \
	    'line 6: spare flop spare_07_flop is not a scan flop' 'line 7: spare_07_buf_0/Y is not an input' \
	    'line 8: _13647_ is not a spare tie net' 'line 9 is neither connect' 'eco: 7 faults in'; do \
	  grep -q "$$expected" $(ECO2_CASE_LOG)/bad_lines.log || \
	    { echo "eco2-cases: missing failure: $$expected"; exit 1; }; done
	@if $(call eco2_rewire,$(ECO2_CASES)/bad_nets.tsv,$(ECO2_CASE_DIR)/flow,bad_nets); then \
	  echo "eco2-cases: bad_nets.tsv not caught"; exit 1; fi
	@for expected in 'FAIL net _13647_ has 2 drivers' 'FAIL net eco2_case_undriven has 3 loads and no driver' \
	    'the connection list leaves 2 faults'; do \
	  grep -q "$$expected" $(ECO2_CASE_LOG)/bad_nets.log || \
	    { echo "eco2-cases: missing failure: $$expected"; exit 1; }; done
	@test ! -e $(ECO2_CASE_DIR)/flow/results/asap7/$(DESIGN)/base/$(ECO2_NAME)_2_route.odb
	@echo "eco2-cases: a SPEF of another layout, or not of the open extractor, must stop the timing"
	@if $(call eco2_time,func,$(ECO2_FLOW),$(ECO2_BASE_COPY)/6_final_open.spef,$(ECO2_CASE_DIR)/released.txt,case_released); \
	  then echo "eco2-cases: the released SPEF was not caught"; exit 1; fi
	@grep -q 'drivers only partly annotated by .*, which belongs to another layout' $(ECO2_LOGS)/case_released.log || \
	  { echo "eco2-cases: missing failure: the released SPEF"; exit 1; }
	@if $(call eco2_time,func,$(ECO2_FLOW),$(ECO2_RESULTS)/6_final.spef,$(ECO2_CASE_DIR)/router.txt,case_router); \
	  then echo "eco2-cases: the router's SPEF was not caught"; exit 1; fi
	@grep -q 'is not the hand-off extraction of the open extractor' $(ECO2_LOGS)/case_router.log || \
	  { echo "eco2-cases: missing failure: the router's SPEF"; exit 1; }
	@echo "eco2-cases: the clock check must refuse the released SPEF on the ECO's database"
	@$(FLOW_CLOCK_CHECK) --db $(ECO2_RESULTS)/6_final.odb --spef $(ECO2_BASE_COPY)/6_final_open.spef \
	  --work $(ECO2_CASE_DIR)/clock > $(ECO2_CASE_DIR)/clock.log; test $$? -eq 2
	@grep -q 'drivers only partly annotated by .*, which belongs to another layout' $(ECO2_CASE_DIR)/clock.log || \
	  { echo "eco2-cases: missing failure: the clock check on the released SPEF"; exit 1; }
	@echo "eco2-cases: a changed cell must fail the metal-only check"
	@awk '$$1 == "-" && $$2 == "spare_07_xor" { skip = 1 } skip { if (/;[[:space:]]*$$/) skip = 0; next } \
	  $$1 == "-" && $$2 == "spare_07_buf_1" { sub(/\( [0-9]+/, "( " $$7 + 54) } \
	  $$1 == "-" && $$2 == "spare_07_nor_0" { sub(/NOR2x1_/, "NOR2x2_") } \
	  /^COMPONENTS [0-9]+ ;/ { print; print "    - eco2_case_cell INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;"; next } \
	  { print }' $(ECO2_FINAL).def > $(ECO2_CASE_DIR)/changed.def
	@$(PYTHON) scripts/metal_only.py $(ECO2_BASE_COPY)/final.def $(ECO2_CASE_DIR)/changed.def \
	  > $(ECO2_CASE_DIR)/metal_only.log; test $$? -eq 1
	@for expected in 'cell eco2_case_cell added' 'cell spare_07_xor removed' \
	    'cell spare_07_buf_1 moved from FIXED' 'cell spare_07_nor_0 resized from NOR2x1_ASAP7_75t_R to NOR2x2_ASAP7_75t_R' \
	    'metal_only: FAIL 4 cell or pin differences'; do \
	  grep -q "$$expected" $(ECO2_CASE_DIR)/metal_only.log || \
	    { echo "eco2-cases: missing failure: $$expected"; exit 1; }; done
	@echo "eco2-cases: a region count that misses the spare groups must fail the spare table"
	@sed 's/^\(  control *\)6 /\17 /' flow/spare_cells.tcl > $(ECO2_CASE_DIR)/spare_cells.tcl
	@test "$$(diff flow/spare_cells.tcl $(ECO2_CASE_DIR)/spare_cells.tcl | grep -c '^>')" = 1
	@$(PYTHON) scripts/spare_use.py $(ECO2_FINAL).def --regions $(ECO2_CASE_DIR)/spare_cells.tcl \
	  --out $(ECO2_CASE_DIR)/use.tsv > $(ECO2_CASE_DIR)/spare_use.log; test $$? -eq 1
	@grep -q 'FAIL 48 spare groups in .*, 49 in the regions' $(ECO2_CASE_DIR)/spare_use.log || \
	  { echo "eco2-cases: missing failure: the region count"; exit 1; }
	@echo "eco2-cases: every check failed as it must, logs in $(ECO2_CASE_DIR)"

# Show the all-layer checks failing on bad inputs
# Faulty cell lines must stop the layout step before anything changes, and
# the metal method must refuse a cell line. A new cell with an open input,
# and one on a point without free sites, must stop it before the route. A
# removed, moved, resized or unprefixed cell, and a filler removed outside
# the change report, must each fail the all-layer check of the final DEF.
ECO2_ALL_CASE_DIR = $(ECO2_DIR)/all_layer_cases
ECO2_ALL_CASE_LOG = $(ECO2_ALL_CASE_DIR)/flow/logs/asap7/$(DESIGN)/base
eco2-all-layer-cases: $(ECO2_BASE_COPY)/6_final.odb $(ECO2_BASE_COPY)/final.def $(ECO2_BASE_COPY)/allowed.tsv \
  $(ECO2_FINAL).def $(ECO2_CHANGES)
	@rm -rf $(ECO2_ALL_CASE_DIR) && mkdir -p $(ECO2_ALL_CASE_DIR)
	@echo "eco2-all-layer-cases: faulty cell lines must stop the layout step"
	@if $(call eco2_rewire,$(ECO2_CASES)/bad_cells.tsv,$(ECO2_ALL_CASE_DIR)/flow,bad_cells,all_layer); then \
	  echo "eco2-all-layer-cases: bad_cells.tsv not caught"; exit 1; fi
	@for expected in 'line 4: new cell trial_nand does not start with eco2_' 'line 6: cell eco2_case_nand exists already' \
	    'line 7: A2O1A1Ixp33_ASAP7_75t_R is banned by rule xp33_drive' \
	    'line 8: DFFHQNx1_ASAP7_75t_SL is banned by rule slvt_sequential' \
	    'line 9: NO_SUCH_CELL is not in the allowed cell list' 'line 10: SDFHx1_ASAP7_75t_R is a sequential cell' \
	    'line 11: DECAPx1_ASAP7_75t_R is a physical cell' 'line 12: point 500 15.5 lies outside the core' \
	    'line 13: x 15.5 is not a point in um' 'line 14 is not cell NAME MASTER X_UM Y_UM' \
	    'line 15: eco2_case_nand has no signal pin Z' 'line 16: no instance eco2_case_late' 'eco: 12 faults in'; do \
	  grep -q "$$expected" $(ECO2_ALL_CASE_LOG)/bad_cells.log || \
	    { echo "eco2-all-layer-cases: missing failure: $$expected"; exit 1; }; done
	@echo "eco2-all-layer-cases: the metal method must refuse a cell line"
	@if $(call eco2_rewire,$(ECO2_CASES)/bad_cells.tsv,$(ECO2_ALL_CASE_DIR)/flow,bad_cells_metal,metal); then \
	  echo "eco2-all-layer-cases: bad_cells.tsv not caught by the metal method"; exit 1; fi
	@grep -q 'line 4: new cells need the all-layer method' $(ECO2_ALL_CASE_LOG)/bad_cells_metal.log || \
	  { echo "eco2-all-layer-cases: missing failure: a cell line in the metal method"; exit 1; }
	@echo "eco2-all-layer-cases: an open input and a point without free sites must stop the layout step"
	@if $(call eco2_rewire,$(ECO2_CASES)/bad_cell_nets.tsv,$(ECO2_ALL_CASE_DIR)/flow,bad_cell_nets,all_layer); then \
	  echo "eco2-all-layer-cases: bad_cell_nets.tsv not caught"; exit 1; fi
	@for expected in 'FAIL input eco2_case_open/B is open' 'the connection list leaves 1 faults'; do \
	  grep -q "$$expected" $(ECO2_ALL_CASE_LOG)/bad_cell_nets.log || \
	    { echo "eco2-all-layer-cases: missing failure: $$expected"; exit 1; }; done
	@if $(call eco2_rewire,$(ECO2_CASES)/bad_cell_place.tsv,$(ECO2_ALL_CASE_DIR)/flow,bad_cell_place,all_layer); then \
	  echo "eco2-all-layer-cases: bad_cell_place.tsv not caught"; exit 1; fi
	@grep -q 'the new cells found no legal sites within $(ECO2_CELL_WINDOW) um of their points' \
	  $(ECO2_ALL_CASE_LOG)/bad_cell_place.log || { echo "eco2-all-layer-cases: missing failure: no free sites"; exit 1; }
	@test ! -e $(ECO2_ALL_CASE_DIR)/flow/results/asap7/$(DESIGN)/base/$(ECO2_NAME)_2_route.odb
	@echo "eco2-all-layer-cases: a changed released cell must fail the all-layer check"
	@awk '$$1 == "-" && $$2 == "spare_07_xor" { skip = 1 } skip { if (/;[[:space:]]*$$/) skip = 0; next } \
	  $$1 == "-" && $$2 == "FILLER_0_10" { next } \
	  $$1 == "-" && $$2 == "spare_07_buf_1" { sub(/\( [0-9]+/, "( " $$7 + 54) } \
	  $$1 == "-" && $$2 == "spare_07_nor_0" { sub(/NOR2x1_/, "NOR2x2_") } \
	  /^COMPONENTS [0-9]+ ;/ { print; print "    - case_cell INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;"; next } \
	  { print }' $(ECO2_FINAL).def > $(ECO2_ALL_CASE_DIR)/changed.def
	@$(PYTHON) scripts/all_layer.py $(ECO2_BASE_COPY)/final.def $(ECO2_ALL_CASE_DIR)/changed.def --prefix $(ECO2_PREFIX) \
	  --fillers '$(ECO2_FILLERS)' --changes $(ECO2_CHANGES) > $(ECO2_ALL_CASE_DIR)/all_layer.log; test $$? -eq 1
	@for expected in 'cell spare_07_xor removed' 'cell spare_07_buf_1 moved from FIXED' \
	    'cell spare_07_nor_0 resized from NOR2x1_ASAP7_75t_R to NOR2x2_ASAP7_75t_R' \
	    'cell case_cell added without the prefix eco2_' \
	    'removed fillers: FILLER_0_10 is in the DEF but not in the change report' 'all_layer: FAIL 5 differences'; do \
	  grep -q "$$expected" $(ECO2_ALL_CASE_DIR)/all_layer.log || \
	    { echo "eco2-all-layer-cases: missing failure: $$expected"; exit 1; }; done
	@echo "eco2-all-layer-cases: every check failed as it must, logs in $(ECO2_ALL_CASE_DIR)"
