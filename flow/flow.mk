PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/tools/tools.mk

DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
FLOW_WORK := $(PROJECT_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/rae/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
SRAM_VIEWS := $(FLOW_WORK)/views
SYNTH_WORK := $(PROJECT_ROOT)/build/synth
SYNTH_NETLIST := $(SYNTH_WORK)/rae.v

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PDK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PDK_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

DESIGN_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) SRAM_VIEWS=$(SRAM_VIEWS) NUM_CORES=$(TOOL_THREADS) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place ci-flow floorplan-check floorplan-check-fails equivalence timing-place flow-clean FORCE

# Each stage starts again when the content of its own inputs changes: a stamp holds their sum and
# is rewritten only when the sum moves, and then removes the stage's first result.
# $(call content_stamp,inputs,stale results)
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else rm -f $(2); mv $@.new $@; fi
endef

# SRAM views
# The flow reads copies of the SRAM views: Liberty without the 0.04 ns slew limit on address and
# mask pins, which no cell meets, and LEF with a gate area on every input, so that the router
# protects them against antenna faults.
$(SRAM_VIEWS)/%.lib: $(PDK_SRAMS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(SRAM_VIEWS)/%.lef: $(PDK_SRAMS)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

SRAM_VIEW_FILES := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib $(SRAM_VIEWS)/$(sram).lef)

# synthesis
SYNTH_LIBS := $(PDK_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)
SYNTH_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
    $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef)

$(FLOW_STAMPS)/synth.sum: FORCE | $(SRAM_VIEW_FILES)
	$(call content_stamp,$(DESIGN_JSON) $(DESIGN_FILES) $(PROJECT_ROOT)/constraints/func.sdc \
	    $(PROJECT_ROOT)/tools/synth.tcl $(SRAM_VIEW_FILES),$(SYNTH_NETLIST))

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sum
	$(call run_synthesis,rae,$(DESIGN_FILES),$(PROJECT_ROOT)/constraints/func.sdc,$(SYNTH_LIBS),$(SYNTH_LEFS),$@,$(SYNTH_WORK))

synth: $(SYNTH_NETLIST)

# The flow takes the netlist and constraints as its own synthesis results. They are copied only
# when they differ, and a new copy removes the flow's database of them.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(FLOW_RESULTS)/1_synth.odb; }

$(FLOW_RESULTS)/1_2_yosys.sdc: $(PROJECT_ROOT)/constraints/func.sdc
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(FLOW_RESULTS)/1_synth.odb; }

# floorplan
$(FLOW_STAMPS)/floorplan.sum: FORCE | $(SRAM_VIEW_FILES)
	$(call content_stamp,$(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/flow/floorplan.tcl \
	    $(PROJECT_ROOT)/flow/scan_swap.tcl $(SRAM_VIEW_FILES),$(FLOW_RESULTS)/2_1_floorplan.odb)

$(FLOW_STAMPS)/tapcell.sum: FORCE
	$(call content_stamp,$(PROJECT_ROOT)/flow/tapcell.tcl,$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb)

$(FLOW_STAMPS)/pdn.sum: FORCE
	$(call content_stamp,$(PROJECT_ROOT)/flow/pdn.tcl,$(FLOW_RESULTS)/2_4_floorplan_pdn.odb)

FLOORPLAN_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
    $(FLOW_STAMPS)/floorplan.sum $(FLOW_STAMPS)/tapcell.sum $(FLOW_STAMPS)/pdn.sum

floorplan: $(FLOORPLAN_INPUTS)
	$(ORFS) floorplan
	$(call write_def,2_floorplan.odb,rae_floorplan.def)

# placement
$(FLOW_STAMPS)/place.sum: FORCE
	$(call content_stamp,$(PROJECT_ROOT)/flow/scan_stitch.tcl $(PROJECT_ROOT)/flow/padding.tcl,\
	    $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb)

place: $(FLOORPLAN_INPUTS) $(FLOW_STAMPS)/place.sum
	$(ORFS) place
	$(call write_def,3_place.odb,rae_place.def)

# Placed timing at the slow corner: the worst path of each clock and the read addresses of the
# delay banks.
timing-place: place
	LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd DATABASE=$(FLOW_RESULTS)/3_place.odb \
	    SDC=$(PROJECT_ROOT)/constraints/func.sdc $(call run_layout,$(PROJECT_ROOT)/flow/timing_report.tcl,$(FLOW_WORK)/timing_place.txt)

# $(call write_def,database,def)
define write_def
DATABASE=$(FLOW_RESULTS)/$(1) DEF=$(FLOW_WORK)/$(2) $(call run_layout,$(PROJECT_ROOT)/flow/write_def.tcl,$(FLOW_WORK)/$(2).log)
endef

# CI: synthesis through global placement, then the checks of the placed design. A constraint that
# names nothing only warns when it is read, so the warnings of that step fail the run.
CI_LOG := $(FLOW_WORK)/ci_checks.log

ci-flow: $(FLOORPLAN_INPUTS) $(FLOW_STAMPS)/place.sum
	$(ORFS) 3_3_place_gp
	$(call write_def,3_3_place_gp.odb,rae_global_place.def)
	LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    SDC=$(PROJECT_ROOT)/constraints/func.sdc REPORT=$(FLOW_WORK)/ci_checks.txt \
	    $(call run_layout,$(PROJECT_ROOT)/flow/ci_checks.tcl,$(CI_LOG))
	@! sed -n '/checks: reading constraints/,/checks: constraints read/p' $(CI_LOG) | grep WARNING

# The placed design and the flow settings against the floorplan and scan targets.
floorplan-check: ci-flow
	$(call check_floorplan,$(FLOW_WORK)/rae_global_place.def,$(FLOW_WORK)/check_floorplan.log)

# The last netlist of the CI flow, placed and with its chains, against the RTL with scan held off
EQUIV_WORK := $(PROJECT_ROOT)/build/equiv

equivalence: ci-flow
	DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb NETLIST=$(FLOW_WORK)/rae_global_place.v TAP_CELL=sky130_fd_sc_hd__tapvpwrvgnd_1 \
	    $(call run_layout,$(PROJECT_ROOT)/flow/write_netlist.tcl,$(FLOW_WORK)/rae_global_place.v.log)
	$(call run_equivalence,$(DESIGN_FILES),$(FLOW_WORK)/rae_global_place.v,$(EQUIV_WORK))

# $(call check_floorplan,def,log)
define check_floorplan
DEF=$(1) NETLIST=$(SYNTH_NETLIST) CONFIG=$(PROJECT_ROOT)/flow/config.mk LEFS='$(SYNTH_LEFS)' \
    $(call run_layout,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,$(2))
endef

# The floorplan check must fail on the placed design with one macro flipped.
floorplan-check-fails: ci-flow
	sed -f $(PROJECT_ROOT)/tests/cases/flipped_macro.sed $(FLOW_WORK)/rae_global_place.def > $(FLOW_WORK)/flipped_macro.def
	! cmp -s $(FLOW_WORK)/rae_global_place.def $(FLOW_WORK)/flipped_macro.def
	! $(call check_floorplan,$(FLOW_WORK)/flipped_macro.def,$(FLOW_WORK)/flipped_macro.log)
	grep -F 'g_engine\[0\].u_engine.u_bank_odd.u_macro is R0, not MX' $(FLOW_WORK)/flipped_macro.log

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_STAMPS)
