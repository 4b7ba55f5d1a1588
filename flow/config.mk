# Lowick-LB layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = lowick_lb
export PLATFORM    = asap7

# Libraries
# LVT comes first, so taps, ties and fill are LVT cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Timing corners
# Every stage times SS and FF together, so repairs see hold at both. The
# SRAMs have a typical view only, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

PLATFORM_LIBRARY = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(PLATFORM_LIBRARY)/lef/fakeram_32x46.lef \
                         $(PLATFORM_LIBRARY)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIBRARY)/lib/NLDM/fakeram_32x46.lib \
                         $(PLATFORM_LIBRARY)/lib/NLDM/fakeram7_128x64.lib

# Outline
# The core is 1.5 times as wide as it is high and 52% utilized, counting
# placed standard cells with taps, and the 7,495 um2 of macros:
#   placed cells = (netlist cells + flops x scan growth) x (1 + placement growth)
#   core area    = (placed cells + macros) / (0.52 - tap density)
#   core width   = sqrt(1.5 x core area), rounded up to a whole site (0.054 um)
#   core height  = core width / 1.5, rounded up to a whole row (0.27 um)
# Placement growth covers port buffers, the scan enable tree and the repairs
# of floorplan and placement, and the tap density the share of the core
# that taps take. Both were measured on the placed run of the frozen RTL
# (run full-2: 6,244 flops, 4,860 um2 of cells with scan, 5,589 um2
# placed). `make outline` prints the figures for the current netlist. The
# outline was fixed from them at RTL freeze.
export PLACEMENT_GROWTH = 0.15
export TAP_DENSITY      = 0.0053
export CORE_WIDTH_UM  ?= 195.318
export CORE_HEIGHT_UM ?= 130.41

# The margin is 1.5 times wider east to west, so the die keeps the core's
# aspect ratio. Both are whole rows and whole sites.
MARGIN_X_UM = 3.24
MARGIN_Y_UM = 2.16
export DIE_AREA  = 0 0 \
  $(shell awk 'BEGIN { print $(CORE_WIDTH_UM) + 2 * $(MARGIN_X_UM) }') \
  $(shell awk 'BEGIN { print $(CORE_HEIGHT_UM) + 2 * $(MARGIN_Y_UM) }')
export CORE_AREA = $(MARGIN_X_UM) $(MARGIN_Y_UM) \
  $(shell awk 'BEGIN { print $(CORE_WIDTH_UM) + $(MARGIN_X_UM) }') \
  $(shell awk 'BEGIN { print $(CORE_HEIGHT_UM) + $(MARGIN_Y_UM) }')

# Floorplan
export UTILIZATION_TARGET = 0.52
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Macros
# Rows stop 0.54 um (ten sites, two rows) short of every macro edge.
# MACRO_PLACE_HALO reaches only the stock macro placer, which leaves the
# fixed macros where they are; doubling it changed no placement. It is
# kept below the platform's 10 um in case that placer ever moves them.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = 1.08 1.08

# Power grid and spare cells
# The spare cells go in once taps and grid stand, and their script ends
# with the supply check.
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/spare_cells.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/upper_layer_rc.tcl

# Placement
export PLACE_DENSITY         = 0.55
export BUFFER_PORTS_ARGS     = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Clock tree
# LVT buffers only, since the repairs may not take SLVT. The skew bound
# leaves 30 ps of the 80 ps target to routing and the macro clock pins.
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
              BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L -max_skew 50
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair after the tree and after global routing
# Times are in ps. Hold is repaired at both corners with 15 ps in hand,
# because hold at FF lost about 6 ps from the estimate after the tree to
# extraction (run route-3).
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Global route
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_repair.tcl

# Detailed route and fill
# Fill cells go in after routing, so decaps, whose metal can meet the
# wires, are left out. The placer fills beside each cell with fillers of
# its own Vt, so all three are listed. The platform appends its decaps,
# hence the override.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
