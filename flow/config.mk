# Lowick-LB layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = lowick_lb
export PLATFORM    = asap7

# Libraries
# LVT comes first, so taps, ties and fill are LVT cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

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
# that taps take. Both were measured on the first placed run of the full
# netlist (6,159 flops, 33,425 cells). `make outline` prints the figures for
# the current netlist. The outline is fixed at RTL freeze.
export PLACEMENT_GROWTH = 0.14
export TAP_DENSITY      = 0.0053
export CORE_WIDTH_UM  ?= 191.97
export CORE_HEIGHT_UM ?= 127.98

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
# Rows stop 0.54 um (ten sites, two rows) short of every macro edge, and a
# soft keep-out of 1.08 um holds global placement back from the pins. The
# stock step draws that keep-out from MACRO_PLACE_HALO, whose default of
# 10 um would empty the channels.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = 1.08 1.08

# Power grid
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/supply_check.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/upper_layer_rc.tcl

# Placement
export PLACE_DENSITY         = 0.55
export BUFFER_PORTS_ARGS     = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
