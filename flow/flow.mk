# Layout flow

FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= $(BUILD)/flow
FLOW_NETLIST  ?= $(BUILD)/synth/$(DESIGN).v
FLOW_SDC      ?= constraints/$(DESIGN)_func.sdc
FLOW_DONT_USE ?= $(BUILD)/cells/dont_use.txt
FLOW_CONFIG   := flow/config.mk
FLOW_PYTHON   ?= python3

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
FLOW_STAMPS  = $(FLOW_WORK)/stamps
FLOW_PICTURE = $(FLOW_WORK)/$(DESIGN)_place.png

FLOW_FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/geometry.tcl flow/scan_replace.tcl flow/pins.tcl \
                         flow/macros.tcl flow/pdn.tcl flow/supply_check.tcl
FLOW_PLACE_SCRIPTS     = flow/place.tcl flow/scan_stitch.tcl flow/supply_check.tcl

# Keep repairs off SLVT and delay cells
# The floorplan and placement repairs take SLVT cells with no limit on their
# share, which rose past the cap of 25%, and they used hold buffers as
# drivers. Neither is offered to them.
FLOW_DONT_USE_EXTRA ?= *_ASAP7_75t_SL HB*_ASAP7_75t_*

# Run one stage of the stock flow
# The stock flow gets absolute paths, the place-and-route executable from
# the tool settings, and the cell subset's banned cells on the command line,
# because the platform overwrites DONT_USE_CELLS.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(FLOW_DONT_USE)) $(FLOW_DONT_USE_EXTRA)"

# Write a stage's DEF beside its database
define flow_write_def
	ODB_FILE=$(abspath $(FLOW_RESULTS))/$(1).odb DEF_FILE=$(abspath $(FLOW_RESULTS))/$(1).def \
	  $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_WORK)/logs/$(1)_def.log 2>&1
	@echo "flow: wrote $(FLOW_RESULTS)/$(1).odb and .def"
endef

# Stamp the content of a stage's inputs
# A stamp file changes only when the content of its inputs does, so a stage
# reruns only then, whatever their dates.
define flow_stamp
$(FLOW_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

FLOW_STAMP_TEXT = $(CORE_WIDTH_UM) $(CORE_HEIGHT_UM) $(FLOW_HOME) $(FLOW_DONT_USE_EXTRA)
$(eval $(call flow_stamp,synth,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_DONT_USE) $(FLOW_CONFIG),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,floorplan,$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_CONFIG) $(FLOW_FLOORPLAN_SCRIPTS),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,place_global,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_CONFIG) $(FLOW_PLACE_SCRIPTS),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,place,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_CONFIG),$(FLOW_STAMP_TEXT)))

.PHONY: FORCE
FORCE:

# Take the banned cells from the cell subset
$(FLOW_DONT_USE): $(CELLS_LIST) ;

# Read the netlist
$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc: $(FLOW_STAMPS)/synth.sha256
	@test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE is not set"; exit 1; }
	@mkdir -p $(FLOW_WORK)/logs
	$(FLOW_MAKE) do-yosys do-1_synth

# Floorplan, pins, macros, taps and power grid
$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc: $(FLOW_STAMPS)/floorplan.sha256
	$(FLOW_MAKE) do-floorplan
	$(call flow_write_def,2_floorplan)

# Global placement and scan stitching
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place_global.sha256
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_write_def,3_3_place_gp)

# Repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha256
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_write_def,3_place)

# Record the flow's settings for the checks
$(FLOW_WORK)/settings.txt: FORCE
	@mkdir -p $(FLOW_WORK)
	@$(FLOW_MAKE) -s print-DIE_AREA print-CORE_AREA print-UTILIZATION_TARGET \
	  print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MACRO_ROWS_HALO_X \
	  print-MACRO_ROWS_HALO_Y print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-PDN_TCL print-CORE_WIDTH_UM print-CORE_HEIGHT_UM print-PLACEMENT_GROWTH \
	  print-TAP_DENSITY > $@.new
	@mv $@.new $@

# Draw the placed design
$(FLOW_PICTURE): $(FLOW_RESULTS)/3_place.odb flow/picture.tcl $(FLOW_WORK)/settings.txt
	FLOW_SETTINGS=$(abspath $(FLOW_WORK)/settings.txt) \
	  PICTURE_DEF=$(abspath $(FLOW_RESULTS))/3_place.def PICTURE_FILE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(FLOW_WORK)/logs/picture.log 2>&1
	@echo "flow: drew $@"

.PHONY: floorplan place-global place picture floorplan-check floorplan-check-cases outline
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# Hold the constraints to the design
# An SDC object that matches nothing, or an endpoint that no constraint
# reaches, fails the stage that CI runs. The database stays for a look.
place-global: $(FLOW_RESULTS)/3_3_place_gp.odb
	@if grep -h '^\[WARNING STA-[0-9]*\] .* not found' $(FLOW_LOGS)/1_synth.log; then \
	  echo "flow: the SDC names objects that the netlist lacks"; exit 1; fi
	@count=$$(sed -n 's/.*There \(are\|is\) \([0-9]*\) unconstrained endpoint.*/\2/p' \
	  $(FLOW_REPORTS)/unconstrained.rpt); \
	if [ -n "$$count" ] && [ "$$count" -gt 0 ]; then \
	  echo "flow: $$count unconstrained endpoints, listed in $(FLOW_REPORTS)/unconstrained.rpt"; exit 1; fi
	@test -f $(FLOW_REPORTS)/unconstrained.rpt
	@echo "flow: every SDC object matched and every endpoint is constrained"

picture: $(FLOW_PICTURE)

# Hold the placed design to the floorplan and scan targets
floorplan-check: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/settings.txt
	$(FLOW_PYTHON) scripts/floorplan_check.py --def $(FLOW_RESULTS)/3_place.def \
	  --settings $(FLOW_WORK)/settings.txt \
	  --chains $(FLOW_REPORTS)/scan_chains.rpt

# Show the check failing on a bad floorplan
# The case turns a macro to MX, puts a cell in a keep-out, a decode pin on
# the west edge, a signal wire on M8 and a synchronizer first stage at the
# end of the only chain.
FLOW_BAD_CASE = tests/cases/floorplan_check_bad
floorplan-check-cases:
	@mkdir -p $(FLOW_WORK)
	@echo "floorplan-check-cases: a bad floorplan must fail the check"
	@FLOW_HOME=$(FLOW_HOME) $(FLOW_PYTHON) scripts/floorplan_check.py --def $(FLOW_BAD_CASE)/placed.def \
	  --settings $(FLOW_BAD_CASE)/settings.txt --chains $(FLOW_BAD_CASE)/scan_chains.rpt \
	  > $(FLOW_WORK)/floorplan_check_bad.log; test $$? -eq 1
	@for expected in 'macro u_ram is FS' 'keep-out of u_ram' 'dec_valid\[0\] is on the west edge' \
	    'no signal wire above M7' 'ends on u_sync, not a synchronizer' 'utilization 3.9%'; do \
	  grep -q "FAIL .*$$expected" $(FLOW_WORK)/floorplan_check_bad.log || \
	    { echo "floorplan-check-cases: missing failure: $$expected"; exit 1; }; done
	@echo "floorplan-check-cases: the check failed as it must, see $(FLOW_WORK)/floorplan_check_bad.log"

# Derive the outline from the netlist
outline: $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/settings.txt
	FLOW_SETTINGS=$(abspath $(FLOW_WORK)/settings.txt) \
	  OUTLINE_DB=$(abspath $(FLOW_RESULTS))/1_synth.odb \
	  $(PNR_EXE) -no_init -exit flow/outline.tcl
