FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_VIEWS ?= $(PROJECT_DIR)/build/flow/views
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = rae
export DESIGN_NICKNAME = rae
export PLATFORM = sky130hd
export FLOW_VARIANT = base

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/rae.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

# floorplan
# The core takes the synthesized cells and the macros of the 10 ns netlist at 46.0% to 46.5%, and
# core and die are 1.6 times as wide as they are tall. The die stays within 1% of the area fixed
# at RTL freeze, which leaves room for 680 rows. It is given by its corners, so that later RTL
# keeps the same die.
export DIE_AREA = 0 0 2992.96 1870.6
export CORE_AREA = 14.72 10.88 2978.5 1860.48
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
# Global placement keeps to the regions of regions.tcl. Its own timing repair is left to the
# clock tree stage, since the placer would put the new buffers outside the regions. Routability
# mode is off: it spread each engine over its whole region, and the long wires that this left on
# the loop step cost up to 2.5 ns before repair (run place-3). The routed die stays near half full.
# A target density of 0.5 leaves the loop regions room to route (run overflow-1).
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
# From global placement on, every stage that buffers or repairs times the scan shift mode beside
# the functional one (modes.tcl), so that port buffers, repair and hold padding cover both. The
# stages read only the functional constraints, and SDC_FILE is gone after placement, so the hooks
# take both files under names of their own.
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/modes.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_resize.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions_drop.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree and timing repair
# Port budgets follow the tree, so timing is repaired only after the constraints are read again
# in clock_repair.tcl.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.15

# routing
# Antennas are repaired once, with a margin, in antennas.tcl after global routing. The routed
# layout gets the last trunk balance and then the last repair (route_repair.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export SIGNOFF_EXTRACTOR = openroad

# finishing
export USE_FILL = 1
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_figures.tcl

# Each stage's figures for the run table
export FIGURES_DIR = $(PROJECT_DIR)/build/flow

export NUM_CORES ?= 8
