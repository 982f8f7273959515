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
# The core takes the cells and macros at 46%, and is 1.6 times as wide as it is tall. The side
# margins are 1.6 times the top and bottom ones, so the die keeps the same ratio.
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 10 10 16 16
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

export NUM_CORES ?= 8
