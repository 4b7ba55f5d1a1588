# Layout flow

FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= $(BUILD)/flow
FLOW_NETLIST  ?= $(BUILD)/synth/$(DESIGN).v
FLOW_FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
FLOW_SDC      ?= $(FLOW_WORK)/$(DESIGN)_flow.sdc
FLOW_DONT_USE ?= $(BUILD)/cells/dont_use.txt
FLOW_CONFIG   := flow/config.mk
FLOW_PYTHON   ?= python3

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
FLOW_STAMPS  = $(FLOW_WORK)/stamps
FLOW_PICTURE = $(FLOW_WORK)/$(DESIGN)_place.png

FLOW_FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/geometry.tcl flow/scan_replace.tcl flow/pins.tcl \
                         flow/macros.tcl flow/pdn.tcl flow/spare_cells.tcl flow/supply_check.tcl flow/route_layers.tcl
FLOW_PLACE_SCRIPTS     = flow/place.tcl flow/scan_stitch.tcl flow/supply_check.tcl
FLOW_CTS_SCRIPTS       = flow/cts_prepare.tcl flow/cts_finish.tcl flow/setup_cells.tcl
FLOW_ROUTE_SCRIPTS     = flow/route_layers.tcl flow/grt_repair.tcl flow/setup_cells.tcl

# Keep repairs off SLVT and delay cells
# The floorplan and placement repairs take SLVT cells with no limit on their
# share, which rose past the cap of 25%, and they used hold buffers as
# drivers. Neither is offered to them.
FLOW_DONT_USE_EXTRA ?= *_ASAP7_75t_SL HB*_ASAP7_75t_*

# Offer the RVT hold cells to the hold repairs alone
FLOW_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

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
  FLOW_SDC_PATH=$(abspath $(FLOW_SDC)) \
  FLOW_HOLD_CELLS="$(FLOW_HOLD_CELLS)" \
  FLOW_SETUP_CELLS="$$(awk -F '\t' '$$2 == "SLVT" && $$3 == "combinational" && $$1 !~ /^HB/ { print $$1 }' $(CELLS_LIST) | tr '\n' ' ')" \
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

FLOW_STAMP_TEXT = $(CORE_WIDTH_UM) $(CORE_HEIGHT_UM) $(FLOW_HOME) $(FLOW_DONT_USE_EXTRA) $(FLOW_HOLD_CELLS)
$(eval $(call flow_stamp,synth,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_DONT_USE) $(FLOW_CONFIG),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,floorplan,$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_CONFIG) $(FLOW_FLOORPLAN_SCRIPTS),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,place_global,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_CONFIG) $(FLOW_PLACE_SCRIPTS),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,place,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_CONFIG),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/cells/3_place.txt $(FLOW_SDC) $(FLOW_CONFIG) $(FLOW_CTS_SCRIPTS),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,grt,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_WORK)/cells/4_cts.txt $(FLOW_CONFIG) $(FLOW_ROUTE_SCRIPTS),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,route,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_WORK)/cells/5_1_grt.txt $(FLOW_CONFIG),$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,eco,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_WORK)/cells/5_route.txt $(FLOW_CONFIG) flow/eco.tcl flow/setup_cells.tcl,$(FLOW_STAMP_TEXT)))
$(eval $(call flow_stamp,final,$(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_WORK)/cells/5_4_eco.txt $(FLOW_CONFIG),$(FLOW_STAMP_TEXT)))

.PHONY: FORCE
FORCE:

# Leave scan_en free in the flow
# The functional SDC holds scan_en low, which would leave the shift paths
# without hold repair, so the flow's copy drops that line and gives
# scan_en a minimum delay. Sign-off reads the committed mode files.
FLOW_SCAN_CASE  = ^set_case_analysis 0 \[get_ports scan_en\]$$
FLOW_SCAN_PORTS = flow/scan_ports.sdc
$(FLOW_SDC): $(FLOW_FUNC_SDC) $(FLOW_SCAN_PORTS)
	@mkdir -p $(dir $@)
	@test "$$(grep -c '$(FLOW_SCAN_CASE)' $<)" = 1 || \
	  { echo "flow: $< must hold scan_en low in exactly one line"; exit 1; }
	@{ grep -v '$(FLOW_SCAN_CASE)' $<; echo; cat $(FLOW_SCAN_PORTS); } > $@
	@echo "flow: wrote $@ with scan_en free"

# Take the banned cells from the cell subset
$(FLOW_DONT_USE): $(CELLS_LIST) ;

# Read the netlist
$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc: $(FLOW_STAMPS)/synth.sha256
	@test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE is not set"; exit 1; }
	@mkdir -p $(FLOW_WORK)/logs
	$(FLOW_MAKE) do-yosys do-1_synth

# Count the scan chains before the floorplan
# The check divides each clock's registers over the chains as the stitch
# will, and stops the flow when a chain would pass the limit. The floorplan
# waits for it without rerunning when only its date changes.
FLOW_CHAIN_BUDGET = $(FLOW_WORK)/scan/chain_budget.txt
$(FLOW_CHAIN_BUDGET): $(FLOW_NETLIST) scripts/chain_budget.py scripts/cell_report.py flow/scan_stitch.tcl
	@mkdir -p $(dir $@)
	$(FLOW_PYTHON) scripts/chain_budget.py $(FLOW_NETLIST) --top $(DESIGN) --stitch flow/scan_stitch.tcl --out $@.new
	@mv $@.new $@

# Floorplan, pins, macros, taps, power grid and spare cells
$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc: $(FLOW_STAMPS)/floorplan.sha256 | $(FLOW_CHAIN_BUDGET)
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

# Clock tree, macro clock pins and repair
$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc: $(FLOW_STAMPS)/cts.sha256
	$(FLOW_MAKE) do-4_1_cts do-4_cts
	$(call flow_write_def,4_cts)

# Global route and repair
$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc: $(FLOW_STAMPS)/grt.sha256
	$(FLOW_MAKE) do-5_1_grt
	$(call flow_write_def,5_1_grt)

# Detailed route, antenna check and fill cells
$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc: $(FLOW_STAMPS)/route.sha256
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_write_def,5_route)

# Post-route ECO
# The stage times the routed database with extracted wires at both corners,
# and only a violation starts its repairs. The stock flow has no step for
# it, so the stock flow's make runs the script with the flow's settings.
$(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc: $(FLOW_STAMPS)/eco.sha256
	@rm -f $(FLOW_RESULTS)/5_4_eco.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null || \
	  { echo "flow: the ECO stage failed, see $(FLOW_LOGS)/5_4_eco.log"; exit 1; }
	@grep -h '^eco: ' $(FLOW_LOGS)/5_4_eco.log
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_eco.sdc
	$(call flow_write_def,5_4_eco)

# Final database, report and GDS
# The final stage starts from the ECO's database. Its metal fill step only
# copies the routed database while USE_FILL is off, so the copy is made here.
# The GDS is streamed from the DEF written here, which sign-off reads too.
FLOW_FINAL_DEF = $(FLOW_WORK)/results/final.def
FLOW_FINAL_GDS = $(FLOW_WORK)/results/final.gds
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha256
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call flow_write_def,6_final)
	$(FLOW_MAKE) do-gds

$(FLOW_FINAL_DEF) $(FLOW_FINAL_GDS): $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/cells/6_final.txt
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_FINAL_GDS)

# Record the spare cells as the floorplan placed them
FLOW_SPARE_TABLE = $(FLOW_WORK)/spares/2_floorplan.tsv
$(FLOW_SPARE_TABLE): $(FLOW_RESULTS)/2_floorplan.odb $(CELLS_LIST) scripts/cell_report.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_report.py $(FLOW_RESULTS)/2_floorplan.def --allowed $(CELLS_LIST) --stage 2_floorplan \
	  --spares $@.new
	@mv $@.new $@

# Check the cells of each stage
# The report fails on any cell off the subset, an SLVT share over the
# cap, or a spare cell that is gone or moved since the floorplan, and the
# next stage waits for it. Each stage's spare table is kept beside it.
$(FLOW_WORK)/cells/%.txt: $(FLOW_RESULTS)/%.odb $(CELLS_LIST) scripts/cell_report.py $(FLOW_SPARE_TABLE)
	@mkdir -p $(dir $@) $(FLOW_WORK)/spares
	$(PYTHON) scripts/cell_report.py $(FLOW_RESULTS)/$*.def --allowed $(CELLS_LIST) --stage $* --out $@.new \
	  --spares $(FLOW_WORK)/spares/$*.tsv --spare-reference $(FLOW_SPARE_TABLE)
	@mv $@.new $@

# Extract the routed stages as the hand-off does
# The router's own extraction read setup at SS 12 to 17 ps below the
# sign-off figures on run full-6, where the open extractor's SPEF came
# within 1.2 ps, so routed stages are timed with a SPEF that the
# hand-off's script writes from the stage's DEF.
FLOW_ROUTED_STAGES = 5_route 5_4_eco 6_final
$(FLOW_WORK)/timing/%_open.spef: $(FLOW_RESULTS)/%.odb flow/handoff_spef.tcl $(FLOW_WORK)/settings.txt
	@mkdir -p $(dir $@)
	FLOW_SETTINGS=$(abspath $(FLOW_WORK)/settings.txt) HANDOFF_DEF=$(abspath $(FLOW_RESULTS))/$*.def \
	  HANDOFF_SPEF=$(abspath $@) HANDOFF_LIBS="$(call handoff_libs,slow)" \
	  $(HANDOFF_SPEF_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_spef.tcl \
	  > $(FLOW_WORK)/timing/$*_spef.log 2>&1 || { tail -n 20 $(FLOW_WORK)/timing/$*_spef.log; exit 1; }
$(foreach stage,$(FLOW_ROUTED_STAGES),$(FLOW_WORK)/timing/$(stage).txt): \
  $(FLOW_WORK)/timing/%.txt: $(FLOW_WORK)/timing/%_open.spef

# Time each stage at both corners
$(FLOW_WORK)/timing/%.txt: $(FLOW_RESULTS)/%.odb flow/timing_report.tcl $(FLOW_WORK)/settings.txt
	@mkdir -p $(dir $@)
	FLOW_SETTINGS=$(abspath $(FLOW_WORK)/settings.txt) REPORT_STAGE=$* \
	  REPORT_DB=$(abspath $<) REPORT_SDC=$(abspath $(FLOW_RESULTS))/$*.sdc REPORT_FILE=$(abspath $@) \
	  REPORT_SPEF=$(if $(filter $*,$(FLOW_ROUTED_STAGES)),$(abspath $(FLOW_WORK)/timing/$*_open.spef)) \
	  $(PNR_EXE) -no_init -threads $(THREADS) -exit flow/timing_report.tcl > $(FLOW_WORK)/timing/$*.log 2>&1
	@cat $@

# Check clock insertion and skew after the tree and after routing
# The check times the slow corner with the functional SDC. Routed stages
# are extracted, the tree stage uses placement estimates.
FLOW_CLOCK_CHECK = $(PYTHON) scripts/clock_check.py --exe $(PNR_EXE) --sdc $(FLOW_SDC) \
  --settings $(FLOW_WORK)/settings.txt
$(FLOW_WORK)/clock/4_cts.txt: $(FLOW_RESULTS)/4_cts.odb scripts/clock_check.py $(FLOW_WORK)/settings.txt
	@mkdir -p $(dir $@)
	$(FLOW_CLOCK_CHECK) --db $< --work $(FLOW_WORK)/clock/4_cts --out $@.new
	@mv $@.new $@
$(FLOW_WORK)/clock/6_final.txt: $(FLOW_RESULTS)/6_final.odb scripts/clock_check.py $(FLOW_WORK)/settings.txt
	@mkdir -p $(dir $@)
	$(FLOW_CLOCK_CHECK) --db $< --extract --work $(FLOW_WORK)/clock/6_final --out $@.new
	@mv $@.new $@

# Show the clock check failing on a skewed tree
# One flop of the case sits behind 24 buffers, so both limits are missed,
# and the case has no macro.
CLOCK_BAD_CASE = tests/cases/clock_check_skewed
clock-check-cases: $(FLOW_WORK)/settings.txt
	@mkdir -p $(FLOW_WORK)/clock
	@echo "clock-check-cases: a skewed tree must fail the check"
	@$(PYTHON) scripts/clock_check.py --exe $(PNR_EXE) --verilog $(CLOCK_BAD_CASE)/netlist.v \
	  --top clock_check_skewed --sdc $(CLOCK_BAD_CASE)/constraints.sdc --settings $(FLOW_WORK)/settings.txt \
	  --work $(FLOW_WORK)/clock/case > $(FLOW_WORK)/clock/case.log; test $$? -eq 1
	@for expected in 'skew [0-9.]* ps over 80' 'insertion delay [0-9.]* ps over 350' \
	    '0 macro clock pins found, 24 expected'; do \
	  grep -q "FAIL $$expected" $(FLOW_WORK)/clock/case.log || \
	    { echo "clock-check-cases: missing failure: $$expected"; exit 1; }; done
	@echo "clock-check-cases: the check failed as it must, see $(FLOW_WORK)/clock/case.log"

# Draw the global route congestion
FLOW_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
$(FLOW_WORK)/$(DESIGN)_congestion.png: $(FLOW_RESULTS)/5_1_grt.odb flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --guides $(FLOW_RESULTS)/route.guide --def $(FLOW_RESULTS)/5_1_grt.def \
	  --tech-lef $(FLOW_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	  --macro-lefs $(FLOW_PLATFORM_LEF)/fakeram_32x46.lef $(FLOW_PLATFORM_LEF)/fakeram7_128x64.lef \
	  --congestion $(FLOW_REPORTS)/congestion.rpt --out $@

# Break the hold cells down by path class and stage
FLOW_HOLD_STAGES = 4_cts 5_1_grt 5_4_eco
hold-report: $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/settings.txt flow/hold_cells.tcl scripts/hold_breakdown.py
	$(PYTHON) scripts/hold_breakdown.py --exe $(PNR_EXE) --settings $(FLOW_WORK)/settings.txt \
	  --results $(FLOW_RESULTS) --work $(FLOW_WORK)/hold --stages $(FLOW_HOLD_STAGES) \
	  --lef $(wildcard $(FLOW_PLATFORM_LEF)/asap7sc7p5t_28_*_1x_*.lef) --threads $(THREADS) \
	  --out $(FLOW_WORK)/hold/breakdown.txt

# Draw the routed design, spare groups in magenta
$(FLOW_WORK)/$(DESIGN)_final.png: $(FLOW_FINAL_DEF) flow/picture.tcl $(FLOW_WORK)/settings.txt
	FLOW_SETTINGS=$(abspath $(FLOW_WORK)/settings.txt) \
	  PICTURE_DEF=$(abspath $(FLOW_FINAL_DEF)) PICTURE_FILE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(FLOW_WORK)/logs/picture_final.log 2>&1
	@echo "flow: drew $@"

# Record the flow's settings for the checks
# The file is replaced only when a setting changes, so the reports that
# read it do not rerun, and a private temporary file keeps two make runs
# from mixing their output.
$(FLOW_WORK)/settings.txt: FORCE
	@mkdir -p $(FLOW_WORK)
	@$(FLOW_MAKE) -s print-DIE_AREA print-CORE_AREA print-UTILIZATION_TARGET \
	  print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MACRO_ROWS_HALO_X \
	  print-MACRO_ROWS_HALO_Y print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-PDN_TCL print-CORE_WIDTH_UM print-CORE_HEIGHT_UM print-PLACEMENT_GROWTH \
	  print-TAP_DENSITY print-SLOW_LIB_FILES print-FAST_LIB_FILES print-SET_RC_TCL print-RCX_RULES \
	  > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# Draw the placed design, spare groups in magenta
$(FLOW_PICTURE): $(FLOW_RESULTS)/3_place.odb flow/picture.tcl $(FLOW_WORK)/settings.txt
	FLOW_SETTINGS=$(abspath $(FLOW_WORK)/settings.txt) \
	  PICTURE_DEF=$(abspath $(FLOW_RESULTS))/3_place.def PICTURE_FILE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(FLOW_WORK)/logs/picture.log 2>&1
	@echo "flow: drew $@"

.PHONY: floorplan place-global place cts grt route eco final picture hold-report floorplan-check floorplan-check-cases outline \
  clock-check clock-check-cases chain-budget chain-budget-cases spare-cells-cases
floorplan: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_SPARE_TABLE)
chain-budget: $(FLOW_CHAIN_BUDGET)
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/cells/3_place.txt
cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/cells/4_cts.txt $(FLOW_WORK)/timing/4_cts.txt $(FLOW_WORK)/clock/4_cts.txt
grt: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_WORK)/cells/5_1_grt.txt $(FLOW_WORK)/timing/5_1_grt.txt \
  $(FLOW_WORK)/$(DESIGN)_congestion.png
route: $(FLOW_RESULTS)/5_route.odb $(FLOW_WORK)/cells/5_route.txt $(FLOW_WORK)/timing/5_route.txt
eco: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_WORK)/cells/5_4_eco.txt $(FLOW_WORK)/timing/5_4_eco.txt
final: $(FLOW_FINAL_DEF) $(FLOW_FINAL_GDS) $(FLOW_WORK)/timing/4_cts.txt $(FLOW_WORK)/clock/4_cts.txt \
  $(FLOW_WORK)/timing/6_final.txt $(FLOW_WORK)/clock/6_final.txt \
  $(FLOW_WORK)/$(DESIGN)_final.png
clock-check: $(FLOW_WORK)/clock/4_cts.txt $(FLOW_WORK)/clock/6_final.txt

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

# Show the chain budget failing on a long chain
# The case has nine core_clk flops behind a clock gate, a buffer and the
# port, three reg_clk flops, a flop on a third clock and a latch. Two core
# chains of at most four flops leave five on the first.
CHAIN_BAD_CASE = tests/cases/chain_budget_long
chain-budget-cases:
	@mkdir -p $(FLOW_WORK)/scan
	@echo "chain-budget-cases: a chain over the limit must fail the budget"
	@$(FLOW_PYTHON) scripts/chain_budget.py $(CHAIN_BAD_CASE)/netlist.v --top chain_budget_long \
	  --stitch flow/scan_stitch.tcl --core-chains 2 --limit 4 > $(FLOW_WORK)/scan/chain_budget_bad.log; test $$? -eq 1
	@for expected in 'chain 0 on core_clk would hold 5 flops, over 4' \
	    '1 scan flops clocked from test_clk' '1 registers without a scan twin'; do \
	  grep -q "FAIL: .*$$expected" $(FLOW_WORK)/scan/chain_budget_bad.log || \
	    { echo "chain-budget-cases: missing failure: $$expected"; exit 1; }; done
	@grep -q '^pass chain 8 on reg_clk: 3 flops$$' $(FLOW_WORK)/scan/chain_budget_bad.log || \
	  { echo "chain-budget-cases: the reg_clk chain must pass"; exit 1; }
	@echo "chain-budget-cases: the check failed as it must, see $(FLOW_WORK)/scan/chain_budget_bad.log"

# Show the cell report failing on lost and moved spare cells
# The case is the build's placed DEF with one spare gate taken out and the
# first spare flop shifted by one site and left unfixed.
SPARE_BAD_DEF = $(FLOW_WORK)/spares/bad_case.def
spare-cells-cases: $(FLOW_RESULTS)/3_place.odb $(FLOW_SPARE_TABLE) $(CELLS_LIST)
	@echo "spare-cells-cases: a lost and a moved spare cell must fail the cell report"
	@awk '/^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } \
	  $$1 == "-" && $$2 == "spare_00_nand_0" { skip = 1 } \
	  skip { if (/;[[:space:]]*$$/) skip = 0; next } \
	  $$1 == "-" && $$2 == "spare_00_flop" { sub(/\+ FIXED \( [0-9]+/, "+ PLACED ( " $$7 + 54) } { print }' \
	  $(FLOW_RESULTS)/3_place.def > $(SPARE_BAD_DEF)
	@test "$$(grep -c '^ *- spare_' $(SPARE_BAD_DEF))" -eq "$$(($$(grep -c '^ *- spare_' $(FLOW_RESULTS)/3_place.def) - 1))"
	@$(PYTHON) scripts/cell_report.py $(SPARE_BAD_DEF) --allowed $(CELLS_LIST) --stage bad_case \
	  --spare-reference $(FLOW_SPARE_TABLE) > $(FLOW_WORK)/spares/bad_case.log; test $$? -eq 1
	@for expected in 'spare spare_00_nand_0 is gone' 'spare spare_00_flop moved from' \
	    'FAIL: 1 spare cells not fixed, such as spare_00_flop'; do \
	  grep -q "$$expected" $(FLOW_WORK)/spares/bad_case.log || \
	    { echo "spare-cells-cases: missing failure: $$expected"; exit 1; }; done
	@echo "spare-cells-cases: the report failed as it must, see $(FLOW_WORK)/spares/bad_case.log"

# Derive the outline from the netlist
outline: $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/settings.txt
	FLOW_SETTINGS=$(abspath $(FLOW_WORK)/settings.txt) \
	  OUTLINE_DB=$(abspath $(FLOW_RESULTS))/1_synth.odb \
	  $(PNR_EXE) -no_init -exit flow/outline.tcl

# Sign-off
# The whole run: the flow to GDS from the committed files, the sign-off
# command, then the project's own checks. Every part runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_OUT  ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: final
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	echo "signoff: signoff/$(DESIGN).toml, log in $(SIGNOFF_OUT).log"; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_OUT).log; \
	for check in clock-check floorplan-check scan-shift reset-xcheck fill-fuzz-long lockstep-long; do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo "signoff: make fill-fuzz-long FUZZ_SLOTS=12"; \
	$(MAKE) --no-print-directory fill-fuzz-long FUZZ_SLOTS=12 || { echo "signoff: fill-fuzz-long at 12 slots failed"; status=1; }; \
	echo "signoff: make bench-12"; \
	$(MAKE) --no-print-directory bench-12 || { echo "signoff: bench-12 failed"; status=1; }; \
	exit $$status

# Draw the floorplan with the units and pins
# The picture is committed, so it is written into runs/ from the routed DEF
# unless FLOORPLAN_PICTURE_DEF names another, such as the placed one.
FLOORPLAN_PICTURE     = runs/$(DESIGN)_floorplan.png
FLOORPLAN_PICTURE_DEF ?= $(FLOW_FINAL_DEF)
FLOORPLAN_CAPTION     ?= routed
.PHONY: floorplan-picture
floorplan-picture: $(FLOORPLAN_PICTURE_DEF) flow/floorplan_picture.py $(FLOW_WORK)/settings.txt
	$(PYTHON) flow/floorplan_picture.py --def $(FLOORPLAN_PICTURE_DEF) --settings $(FLOW_WORK)/settings.txt \
	  --caption "$(FLOORPLAN_CAPTION)" --out $(FLOORPLAN_PICTURE)
