# Release 1.1 ECO: the dropped-line counter

ECO_NAME    ?= eco1

# The ECO repeats exactly at a fixed thread count, four as in its closing
# run, whatever the release build uses
ECO_THREADS ?= 4
ECO_DIR     := $(BUILD)/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_JSON    := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src eco1-bench eco1-synth

# Apply the patches to a copy of the released sources
eco1-src: $(ECO_JSON)

$(ECO_JSON): design.json $(wildcard rtl/* tb/* sim/*) $(ECO_PATCHES) scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb sim design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) --out $@

# Run the patched bench
eco1-bench: $(ECO_JSON)
	$(MAKE) --no-print-directory bench-verilator DESIGN_JSON=$(ECO_JSON) BENCH_SRC=$(ECO_SRC) BENCH_OUT=$(ECO_DIR)/bench

# Resynthesize the patched RTL with the release's script and settings
eco1-synth: $(ECO_JSON)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth THREADS=$(ECO_THREADS) \
	  SYNTH_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')"

# Layout ECO settings
# The cones of the new registers are copied whole, with those of the
# changed registers listed here, onto the released routed database.
ECO_CHANGED       ?= u_ctrl.core_rdata*
ECO_PREFIX        ?= $(ECO_NAME)_
ECO_CLOCK_SIBLING ?= u_ctrl.g_counter[3].u_gate.u_cell
ECO_CLOCK_GATES   ?= u_ctrl.g_counter*.u_gate.u_cell
ECO_SCAN_CHAIN    ?= auto
ECO_CHAIN_LIMIT   ?= 1000
ECO_ROOM_SHARE    ?= 0.3
ECO_ROUTE_ROUNDS  ?= 4
ECO_REPAIR_ROUNDS ?= 3
ECO_LEAF_BUFFER   ?= BUFx4f_ASAP7_75t_L
ECO_LEAF_LOADS    ?= 4
ECO_LEAF_SLACK    ?= 60

ECO_BASE         ?= $(BUILD)/flow
ECO_NETLIST       = $(ECO_DIR)/synth/$(DESIGN).v
ECO_WORK          = $(ECO_DIR)/layout
ECO_BASE_COPY     = $(ECO_WORK)/base
ECO_FLOW          = $(ECO_DIR)/flow
ECO_RESULTS       = $(ECO_FLOW)/results/asap7/$(DESIGN)/base
ECO_REPORTS       = $(ECO_FLOW)/reports/asap7/$(DESIGN)/base
ECO_LOGS          = $(ECO_FLOW)/logs/asap7/$(DESIGN)/base
ECO_ODB           = $(ECO_RESULTS)/$(ECO_NAME)_2_route.odb
ECO_FINAL         = $(ECO_FLOW)/results/final
ECO_SCRIPTS       = eco/layout.tcl eco/netlist.tcl eco/place.tcl eco/scan.tcl eco/route.tcl flow/scan_replace.tcl

# Run the stock flow in the ECO's own folder
ECO_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(abspath $(ECO_FLOW)) SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
  NUM_CORES=$(ECO_THREADS)

.PHONY: eco1-layout eco1-timing eco1-picture eco1-scan-shift eco1-cases

# Copy the released results
# A copy is renewed only when its released file differs. The release's own
# rules are never asked for these files, so no target here can start a
# release build: without one, make final must run first.
ECO_BASE_FILES = results/asap7/$(DESIGN)/base/5_4_eco.odb results/asap7/$(DESIGN)/base/5_4_eco.sdc \
  results/asap7/$(DESIGN)/base/5_route.sdc reports/asap7/$(DESIGN)/base/scan_chains.rpt
$(ECO_BASE_COPY)/5_4_eco.odb: FORCE
	@mkdir -p $(ECO_BASE_COPY)
	@for file in $(ECO_BASE_FILES); do \
	  test -f $(ECO_BASE)/$$file || { echo "eco: no released $(ECO_BASE)/$$file, run make final first"; exit 1; }; \
	  copy=$(ECO_BASE_COPY)/$$(basename $$file); \
	  cmp -s $(ECO_BASE)/$$file $$copy || { cp $(ECO_BASE)/$$file $$copy; echo "eco: copied $(ECO_BASE)/$$file"; }; \
	done
$(ECO_BASE_COPY)/5_4_eco.sdc $(ECO_BASE_COPY)/5_route.sdc $(ECO_BASE_COPY)/scan_chains.rpt: $(ECO_BASE_COPY)/5_4_eco.odb ;

# List the released database
$(ECO_WORK)/base.tsv: $(ECO_BASE_COPY)/5_4_eco.odb eco/dump.tcl
	@mkdir -p $(ECO_WORK)
	ECO_BASE_ODB=$(abspath $<) ECO_DUMP=$(abspath $@) $(PNR_EXE) -no_init -exit eco/dump.tcl \
	  > $(ECO_WORK)/base.log 2>&1 || { tail -n 20 $(ECO_WORK)/base.log; rm -f $@; exit 1; }
	@grep '^eco: ' $(ECO_WORK)/base.log

# Find the changed registers and their cones
$(ECO_WORK)/cones.tsv: $(ECO_NETLIST) $(ECO_WORK)/base.tsv scripts/eco_cones.py eco/eco.mk
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_NETLIST) --dump $(ECO_WORK)/base.tsv \
	  --changed $(foreach pattern,$(ECO_CHANGED),'$(pattern)') --prefix $(ECO_PREFIX) \
	  --clock-sibling '$(ECO_CLOCK_SIBLING)' --out $@ > $(ECO_WORK)/cones.log || \
	  { cat $(ECO_WORK)/cones.log; rm -f $@; exit 1; }
	@grep -v '^eco:  ' $(ECO_WORK)/cones.log

# Edit, place, stitch, route and repair on the released database
# The stock flow's make runs the script with the flow's settings, as for
# the release's own ECO stage.
$(ECO_ODB) $(ECO_REPORTS)/scan_chains.rpt &: $(ECO_WORK)/cones.tsv $(ECO_BASE_COPY)/5_4_eco.odb \
  $(ECO_BASE_COPY)/5_4_eco.sdc $(ECO_BASE_COPY)/5_route.sdc $(ECO_BASE_COPY)/scan_chains.rpt \
  $(ECO_SCRIPTS) $(FLOW_CONFIG) $(FLOW_DONT_USE)
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	@rm -f $(ECO_ODB)
	ln -sf $(abspath $(ECO_BASE_COPY))/5_4_eco.odb $(ECO_RESULTS)/$(ECO_NAME)_0_base.odb
	cp $(ECO_BASE_COPY)/5_4_eco.sdc $(ECO_RESULTS)/$(ECO_NAME)_0_base.sdc
	cp $(ECO_BASE_COPY)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_NAME=$(ECO_NAME) ECO_PREFIX=$(ECO_PREFIX) ECO_CONES=$(abspath $(ECO_WORK))/cones.tsv \
	  ECO_INPUT_ODB=$(ECO_NAME)_0_base.odb ECO_INPUT_SDC=$(ECO_NAME)_0_base.sdc \
	  ECO_OUTPUT_ODB=$(notdir $(ECO_ODB)) ECO_BASE_CHAINS=$(abspath $(ECO_BASE_COPY))/scan_chains.rpt \
	  ECO_CLOCK_SIBLING='$(ECO_CLOCK_SIBLING)' ECO_CLOCK_GATES='$(ECO_CLOCK_GATES)' ECO_SCAN_ENABLE=scan_en \
	  ECO_SCAN_CHAIN=$(ECO_SCAN_CHAIN) ECO_CHAIN_LIMIT=$(ECO_CHAIN_LIMIT) ECO_ROOM_SHARE=$(ECO_ROOM_SHARE) \
	  ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
	  ECO_LEAF_BUFFER=$(ECO_LEAF_BUFFER) ECO_LEAF_LOADS=$(ECO_LEAF_LOADS) ECO_LEAF_SLACK=$(ECO_LEAF_SLACK) \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/layout.tcl) RUN_LOG_NAME_STEM=$(ECO_NAME)_layout > /dev/null || \
	  { grep -E '^eco: |ERROR|Error' $(ECO_LOGS)/$(ECO_NAME)_layout.log | tail -n 20; \
	    echo "eco: the layout ECO failed, see $(ECO_LOGS)/$(ECO_NAME)_layout.log"; exit 1; }
	@grep -h '^eco: ' $(ECO_LOGS)/$(ECO_NAME)_layout.log
	@test -f $(ECO_ODB)

# Final database, DEF, netlist and GDS, as the release's final stage
$(ECO_RESULTS)/6_final.odb: $(ECO_ODB)
	cp $(ECO_ODB) $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report > $(ECO_LOGS)/6_final_make.log 2>&1 || \
	  { tail -n 20 $(ECO_LOGS)/6_final_make.log; exit 1; }
	ODB_FILE=$(abspath $(ECO_RESULTS))/6_final.odb DEF_FILE=$(abspath $(ECO_RESULTS))/6_final.def \
	  $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(ECO_LOGS)/6_final_def.log 2>&1
	$(ECO_FLOW_MAKE) do-gds > $(ECO_LOGS)/6_gds_make.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_gds_make.log; exit 1; }

$(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_FINAL).v &: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL).def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL).v
	@echo "eco: wrote $(ECO_FINAL).def, .gds and .v"

# Check the cells after the ECO
$(ECO_FLOW)/cells/6_final.txt: $(ECO_FINAL).def $(CELLS_LIST) scripts/cell_report.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_report.py $(ECO_FINAL).def --allowed $(CELLS_LIST) --stage $(ECO_NAME) --out $@.new
	@mv $@.new $@

# Time the ECO in each mode at both corners
ECO_MODES = func shift
ECO_SPEF = $(ECO_DIR)/handoff/$(DESIGN).spef
$(ECO_SPEF): $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $@ $(ECO_HANDOFF)

$(ECO_FLOW)/timing/%.txt: $(ECO_RESULTS)/6_final.odb eco/timing.tcl constraints/$(DESIGN)_%.sdc $(ECO_SPEF)
	@mkdir -p $(dir $@)
	ECO_MODE=$* ECO_MODE_SDC=$(abspath constraints/$(DESIGN)_$*.sdc) ECO_TIMING_REPORT=$(abspath $@) \
	  ECO_SPEF=$(abspath $(ECO_SPEF)) \
	  ECO_CHANGES=$(abspath $(ECO_REPORTS))/$(ECO_NAME).changes.rpt \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/timing.tcl) RUN_LOG_NAME_STEM=$(ECO_NAME)_timing_$* > /dev/null || \
	  { tail -n 20 $(ECO_LOGS)/$(ECO_NAME)_timing_$*.log; exit 1; }
	@cat $@

# Record the settings that the picture reads
$(ECO_FLOW)/settings.txt: $(FLOW_CONFIG)
	@mkdir -p $(ECO_FLOW)
	@$(ECO_FLOW_MAKE) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS > $@.new && mv $@.new $@

# Draw the ECO with its new cells marked
# Marking needs the GUI, which draws off screen here.
ECO_PICTURE     = $(ECO_FLOW)/$(DESIGN)_$(ECO_NAME).png
ECO_PICTURE_EXE ?= openroad
$(ECO_PICTURE): $(ECO_FINAL).def eco/picture.tcl $(ECO_FLOW)/settings.txt
	FLOW_SETTINGS=$(abspath $(ECO_FLOW)/settings.txt) PICTURE_DEF=$(abspath $(ECO_FINAL).def) \
	  PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1200 ECO_CHANGES=$(abspath $(ECO_REPORTS))/$(ECO_NAME).changes.rpt \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(ECO_PICTURE_EXE) -gui -no_init -no_splash eco/picture.tcl \
	  > $(ECO_LOGS)/$(ECO_NAME)_picture.log 2>&1 || { tail -n 20 $(ECO_LOGS)/$(ECO_NAME)_picture.log; exit 1; }
	@test -s $@ || { echo "eco: no picture written, see $(ECO_LOGS)/$(ECO_NAME)_picture.log"; exit 1; }
	@grep '^eco: ' $(ECO_LOGS)/$(ECO_NAME)_picture.log

# Judge the ECO
# The layout must route without violations and leave every released cell
# where it was, and the cells must pass the cell report.
eco1-layout: eco1-synth
	@$(MAKE) --no-print-directory $(ECO_FINAL).def $(ECO_FLOW)/cells/6_final.txt
	@changes=$(ECO_REPORTS)/$(ECO_NAME).changes.rpt; \
	  grep -E '^(cells_added|cells_swept|repair_cells|moved|placement_legal|drc_violations|every_net_routed) [0-9]+$$' $$changes; \
	  grep -qx 'drc_violations 0' $$changes && grep -qx 'every_net_routed 1' $$changes && grep -qx 'moved 0' $$changes && \
	    grep -qx 'placement_legal 1' $$changes || \
	  { echo "eco: FAIL the ECO layout is not clean, see $$changes"; exit 1; }
	@echo "eco: PASS $(ECO_FINAL).def"

# Fail on any endpoint that misses setup or hold, new logic or not
eco1-timing: $(foreach mode,$(ECO_MODES),$(ECO_FLOW)/timing/$(mode).txt)
	@awk 'FNR > 1 && $$6 > 0 { print "eco1-timing: FAIL " $$6 " endpoints miss " $$3 " in " $$1 " at " $$2; bad = 1 } \
	  END { if (!bad) print "eco1-timing: PASS"; exit bad }' $^

eco1-picture: $(ECO_PICTURE)

# Shift through the chains of the ECO's netlist
eco1-scan-shift: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-shift NETSIM_ODB=$(ECO_RESULTS)/6_final.odb \
	  NETSIM_CHAINS=$(ECO_REPORTS)/scan_chains.rpt NETSIM_DIR=$(ECO_DIR)/netsim

# Show the cone checks failing on bad settings
# A pattern that matches no register, and a changed register left off the
# list, must each stop the cone search with its own message.
eco1-cases: $(ECO_NETLIST) $(ECO_WORK)/base.tsv
	@mkdir -p $(ECO_WORK)/cases
	@failed=0; for case in "u_ctrl.no_such_register*:matches no register" ":outside the copied cones"; do \
	  pattern=$${case%%:*}; expected=$${case#*:}; log=$(ECO_WORK)/cases/$${pattern:-unlisted}.log; \
	  $(PYTHON) scripts/eco_cones.py --netlist $(ECO_NETLIST) --dump $(ECO_WORK)/base.tsv \
	    --changed $$pattern --clock-sibling '$(ECO_CLOCK_SIBLING)' --out $(ECO_WORK)/cases/cones.tsv > $$log; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "FAIL.*$$expected" $$log; then \
	    echo "eco1-cases: failed as it must: $$(grep -m1 FAIL $$log)"; \
	  else echo "eco1-cases: not caught (exit $$status), see $$log"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "eco1-cases: PASS"; else echo "eco1-cases: FAIL"; exit 1; fi
