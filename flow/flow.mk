PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/tools/tools.mk

DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
FLOW_WORK := $(PROJECT_ROOT)/build/flow

# grade
# The layout is closed at the 100 MHz grade, which binds, and its checks run there. GRADE=80 times
# the same layout at the 80 MHz grade. The constraints take the periods from the environment, and
# every stage starts again when they change.
GRADE ?= 100
CORE_PERIOD_80 := 12.5
LANE_PERIOD_80 := 25.0
CORE_PERIOD_100 := 10.0
LANE_PERIOD_100 := 20.0
export CORE_PERIOD := $(CORE_PERIOD_$(GRADE))
export LANE_PERIOD := $(LANE_PERIOD_$(GRADE))
GRADE_FILE := $(FLOW_WORK)/grade.txt
$(shell mkdir -p $(FLOW_WORK) && echo "core_clk $(CORE_PERIOD) ns, rx_clk $(LANE_PERIOD) ns" > $(GRADE_FILE))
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

.PHONY: synth floorplan place cts route finish pictures layout signoff-layout layout-checks layout-checks-fail signoff-clocks clock-taps ci-flow floorplan-check \
    floorplan-check-fails placed-checks-fails equivalence timing-place flow-clean FORCE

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
# protects them against antenna faults. The copies are made again when this file changes.
$(SRAM_VIEWS)/%.lib: $(PDK_SRAMS)/lib/%_TT_1p8V_25C.lib $(PROJECT_ROOT)/flow/flow.mk
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(SRAM_VIEWS)/%.lef: $(PDK_SRAMS)/lef/%.lef $(PROJECT_ROOT)/flow/flow.mk
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

SRAM_VIEW_FILES := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib $(SRAM_VIEWS)/$(sram).lef)

# synthesis
SYNTH_LIBS := $(PDK_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)
SYNTH_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
    $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef)

$(FLOW_STAMPS)/synth.sum: FORCE | $(SRAM_VIEW_FILES)
	$(call content_stamp,$(DESIGN_JSON) $(DESIGN_FILES) $(PROJECT_ROOT)/constraints/func.sdc $(GRADE_FILE) \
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
	$(call content_stamp,$(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/flow/floorplan.tcl $(GRADE_FILE) \
	    $(PROJECT_ROOT)/flow/scan_swap.tcl $(SRAM_VIEW_FILES),$(FLOW_RESULTS)/2_1_floorplan.odb)

$(FLOW_STAMPS)/tapcell.sum: FORCE
	$(call content_stamp,$(PROJECT_ROOT)/flow/tapcell.tcl $(PROJECT_ROOT)/flow/spare_cells.tcl $(PROJECT_ROOT)/flow/spare_plan.tcl,$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb)

$(FLOW_STAMPS)/pdn.sum: FORCE
	$(call content_stamp,$(PROJECT_ROOT)/flow/pdn.tcl,$(FLOW_RESULTS)/2_4_floorplan_pdn.odb)

FLOORPLAN_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
    $(FLOW_STAMPS)/floorplan.sum $(FLOW_STAMPS)/tapcell.sum $(FLOW_STAMPS)/pdn.sum

floorplan: $(FLOORPLAN_INPUTS)
	$(ORFS) floorplan
	$(call write_def,2_floorplan.odb,rae_floorplan.def)

# placement
$(FLOW_STAMPS)/place.sum: FORCE
	$(call content_stamp,$(PROJECT_ROOT)/flow/regions.tcl $(PROJECT_ROOT)/flow/scan_stitch.tcl \
	    $(PROJECT_ROOT)/flow/regions_drop.tcl $(PROJECT_ROOT)/flow/capture_flops.tcl $(PROJECT_ROOT)/flow/spare_flops.tcl $(PROJECT_ROOT)/flow/spare_plan.tcl $(PROJECT_ROOT)/flow/padding.tcl $(PROJECT_ROOT)/flow/place_repair.tcl \
	    $(PROJECT_ROOT)/flow/modes.tcl $(PROJECT_ROOT)/flow/place_resize.tcl $(PROJECT_ROOT)/constraints/shift.sdc,$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb)

place: $(FLOORPLAN_INPUTS) $(FLOW_STAMPS)/place.sum
	$(ORFS) place
	$(call write_def,3_place.odb,rae_place.def)

# clock tree
$(FLOW_STAMPS)/cts.sum: FORCE
	$(call content_stamp,$(PROJECT_ROOT)/flow/clock_tree.tcl $(PROJECT_ROOT)/flow/clock_repair.tcl \
	    $(PROJECT_ROOT)/flow/clock_balance.tcl $(PROJECT_ROOT)/scripts/arrivals.tcl \
	    $(PROJECT_ROOT)/flow/figures.tcl $(PROJECT_ROOT)/flow/modes.tcl $(PROJECT_ROOT)/constraints/shift.sdc \
	    $(PROJECT_ROOT)/tools/tools.mk,$(FLOW_RESULTS)/4_1_cts.odb)

cts: place $(FLOW_STAMPS)/cts.sum
	$(ORFS) cts
	$(call write_def,4_cts.odb,rae_cts.def)

# routing
# Global routing writes its figures from its hook, with the overflow taken from its log.
$(FLOW_STAMPS)/route.sum: FORCE
	$(call content_stamp,$(PROJECT_ROOT)/flow/global_route.tcl $(PROJECT_ROOT)/flow/antennas.tcl \
	    $(PROJECT_ROOT)/flow/clock_balance.tcl $(PROJECT_ROOT)/flow/route_balance.tcl $(PROJECT_ROOT)/flow/route_repair.tcl \
	    $(PROJECT_ROOT)/flow/route_figures.tcl $(PROJECT_ROOT)/flow/modes.tcl $(PROJECT_ROOT)/constraints/shift.sdc \
	    $(PROJECT_ROOT)/scripts/handoff/extract.tcl $(PROJECT_ROOT)/scripts/handoff/handoff.tcl,$(FLOW_RESULTS)/5_1_grt.odb)

route: cts $(FLOW_STAMPS)/route.sum
	$(ORFS) route
	grep -h -i 'overflow' $(FLOW_WORK)/logs/sky130hd/rae/base/5_1_grt.log | tail -n 3 >> $(FLOW_WORK)/global_route.txt
	$(call write_def,5_route.odb,rae_route.def)

# finishing
# The GDS is streamed with a copy of the platform's layer table in which fill keeps its own
# datatype, and the block's pin shapes are then copied onto the drawing datatype, so that wires
# of the next level that end on them join.
FLOW_TECH := $(FLOW_WORK)/tech
KLAYOUT_TECH := $(FLOW_TECH)/sky130hd.lyt
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(KLAYOUT_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(PROJECT_ROOT)/flow/flow.mk
	@mkdir -p $(@D)
	sed "s|'via.pin : 68/58')|'via.pin : 68/58';$(FILL_LAYERS))|" $< > $@
	grep -q 'met5.FILL' $@

$(FLOW_STAMPS)/finish.sum: FORCE
	$(call content_stamp,$(PROJECT_ROOT)/flow/final_figures.tcl $(PROJECT_ROOT)/flow/gds_pins.py $(KLAYOUT_TECH),\
	    $(FLOW_RESULTS)/6_1_fill.odb)

SIGNOFF_FILES := $(FLOW_WORK)/results

finish: route $(KLAYOUT_TECH) $(FLOW_STAMPS)/finish.sum
	$(ORFS) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) finish
	klayout -zz -r $(PROJECT_ROOT)/flow/gds_pins.py -rd gds=$(FLOW_RESULTS)/6_final.gds -rd top=rae > $(FLOW_WORK)/gds_pins.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/gds_pins.log; false; }
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc \
	    $(FLOW_RESULTS)/6_final.spef $(SIGNOFF_FILES)/

# pictures
LAYOUT_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
    $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef)

# $(call layout_picture,def,png)
define layout_picture
QT_QPA_PLATFORM=offscreen klayout -zz -r $(PROJECT_ROOT)/scripts/layout_picture.py -rd def=$(1) -rd out=$(2) \
    -rd lefs="$(LAYOUT_LEFS)" -rd width=1200 > $(2).log 2>&1 || { tail -20 $(2).log; false; }
endef

# The clock picture draws core_clk's routed tree: the trunk in black, each engine's gated leaf tree
# in its engine's colour, the delay bank branches in magenta and the ungated groups in grey.
pictures:
	$(call layout_picture,$(FLOW_WORK)/rae_place.def,$(FLOW_WORK)/rae_place.png)
	$(call layout_picture,$(SIGNOFF_FILES)/6_final.def,$(FLOW_WORK)/rae_final.png)
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PROJECT_ROOT)/scripts/clock_picture.py -rd def=$(SIGNOFF_FILES)/6_final.def \
	    -rd out=$(FLOW_WORK)/rae_clock.png -rd lefs="$(LAYOUT_LEFS)" -rd width=1200 > $(FLOW_WORK)/rae_clock.png.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/rae_clock.png.log; false; }

# the layout's own checks
# Clock insertion and skew at the slow corner, capture skew of each lane at both corners, and the
# floorplan, pins and chains, on the final DEF with its extracted parasitics. Each check must also
# fail on a small fault put into the layout, timed then on placement estimates.
CHECK_WORK := $(FLOW_WORK)/checks
CORNER_LIBS_slow := $(SYNTH_LIBS)
CORNER_LIBS_fast := $(PDK_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)
CORNER_LIBS_typical := $(PDK_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)
FINAL_DEF := $(SIGNOFF_FILES)/6_final.def
FINAL_SPEF := $(SIGNOFF_FILES)/6_final.spef

# $(call layout_check,script,def,spef,corner,log)
define layout_check
LEFS='$(LAYOUT_LEFS)' LIBS='$(CORNER_LIBS_$(4))' DEF=$(2) SPEF=$(3) CORNER=$(4) SDC=$(PROJECT_ROOT)/constraints/func.sdc \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd $(call run_layout,$(PROJECT_ROOT)/scripts/$(1),$(5))
endef

# $(call check_spares,def,log)
check_spares = python3 $(PROJECT_ROOT)/scripts/check_spares.py --plan $(FLOW_RESULTS)/spare_cells.tsv --def $(1) \
    --lef $(LAYOUT_LEFS) > $(2)

# Every check runs even where an earlier one fails, and the target then fails.
layout-checks:
	@mkdir -p $(CHECK_WORK)
	status=0; \
	$(call layout_check,check_clocks.tcl,$(FINAL_DEF),$(FINAL_SPEF),slow,$(CHECK_WORK)/clocks.log) || status=1; \
	$(call layout_check,check_capture_skew.tcl,$(FINAL_DEF),$(FINAL_SPEF),slow,$(CHECK_WORK)/capture_skew_slow.log) || status=1; \
	$(call layout_check,check_capture_skew.tcl,$(FINAL_DEF),$(FINAL_SPEF),fast,$(CHECK_WORK)/capture_skew_fast.log) || status=1; \
	$(call layout_check,check_capture_skew.tcl,$(FINAL_DEF),$(FINAL_SPEF),typical,$(CHECK_WORK)/capture_skew_typical.log) || status=1; \
	$(call check_floorplan,$(FINAL_DEF),$(CHECK_WORK)/floorplan.log) || status=1; \
	$(call check_spares,$(FINAL_DEF),$(CHECK_WORK)/spares.log) || status=1; \
	grep -h -E '^(PASS|FAIL)' $(CHECK_WORK)/clocks.log $(CHECK_WORK)/capture_skew_*.log | grep -v reaches; \
	grep -h -E '^(FAIL|spare cells)' $(CHECK_WORK)/spares.log; \
	exit $$status

# The clock check again on the sign-off's extraction at the slow corner, after a sign-off run. The
# per-lane capture skew on that extraction is part of the hand-off (capture-skew-report).
SIGNOFF_SLOW_SPEF := $(PROJECT_ROOT)/build/signoff/rae/parasitics/ss_100C_1v60.spef

signoff-clocks:
	@mkdir -p $(CHECK_WORK)
	test $(SIGNOFF_SLOW_SPEF) -nt $(FINAL_DEF) || { echo "FAIL: no sign-off extraction newer than the layout"; false; }
	$(call layout_check,check_clocks.tcl,$(FINAL_DEF),$(SIGNOFF_SLOW_SPEF),slow,$(CHECK_WORK)/signoff_clocks.log)
	grep -h -E '^(PASS|FAIL)' $(CHECK_WORK)/signoff_clocks.log | grep -v reaches

# The trunk's taps at the slow corner: sinks, delay cells, the arrivals at the branch buffer and
# the tap, and the earliest, mean and latest sink below. TAPS_SPEF picks the extraction.
TAPS_SPEF ?= $(FINAL_SPEF)

clock-taps:
	@mkdir -p $(CHECK_WORK)
	$(call layout_check,clock_taps.tcl,$(FINAL_DEF),$(TAPS_SPEF),slow,$(CHECK_WORK)/clock_taps.log)
	sed -n '/^tap\t/,$$p' $(CHECK_WORK)/clock_taps.log | column -t

layout-checks-fail:
	@mkdir -p $(CHECK_WORK)
	sed -f $(PROJECT_ROOT)/tests/layout/far_clock_leaf.sed $(FINAL_DEF) > $(CHECK_WORK)/far_clock_leaf.def
	! cmp -s $(FINAL_DEF) $(CHECK_WORK)/far_clock_leaf.def
	! $(call layout_check,check_clocks.tcl,$(CHECK_WORK)/far_clock_leaf.def,,slow,$(CHECK_WORK)/far_clock_leaf.log)
	grep -F 'FAIL: core_clk skew' $(CHECK_WORK)/far_clock_leaf.log
	sed -f $(PROJECT_ROOT)/tests/layout/far_capture_flop.sed $(FINAL_DEF) > $(CHECK_WORK)/far_capture_flop.def
	! cmp -s $(FINAL_DEF) $(CHECK_WORK)/far_capture_flop.def
	! $(call layout_check,check_capture_skew.tcl,$(CHECK_WORK)/far_capture_flop.def,,slow,$(CHECK_WORK)/far_capture_flop.log)
	grep -F 'FAIL: lane 1 capture skew' $(CHECK_WORK)/far_capture_flop.log
	sed -f $(PROJECT_ROOT)/tests/layout/spare_faults.sed $(FINAL_DEF) > $(CHECK_WORK)/spare_faults.def
	! cmp -s $(FINAL_DEF) $(CHECK_WORK)/spare_faults.def
	! $(call check_spares,$(CHECK_WORK)/spare_faults.def,$(CHECK_WORK)/spare_faults.log)
	grep -F 'FAIL: every planned spare cell is in the layout (1 missing, spare_01_nand2_2)' $(CHECK_WORK)/spare_faults.log
	grep -F 'FAIL: every spare cell keeps its master, fixed place and orientation (1 changed, spare_00_inv_2' $(CHECK_WORK)/spare_faults.log
	grep -F 'FAIL: every spare input is tied within its cluster and every output is open (2 wrong' $(CHECK_WORK)/spare_faults.log
	grep -F 'FAIL: every spare flop is clocked by its planned tree' $(CHECK_WORK)/spare_faults.log

layout: finish pictures layout-checks layout-checks-fail

# The whole layout again from nothing: every stage from synthesis to the GDS. Its own checks run
# in the sign-off's recipe, so that a failing check does not stop the sign-off.
signoff-layout: flow-clean
	$(MAKE) finish pictures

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
	$(ORFS) 3_3_place_gp do-3_4_place_resized
	$(call write_def,3_3_place_gp.odb,rae_global_place.def)
	$(call write_def,3_4_place_resized.odb,rae_place_resized.def)
	LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    SDC=$(PROJECT_ROOT)/constraints/func.sdc REPORT=$(FLOW_WORK)/ci_checks.txt \
	    $(call run_layout,$(PROJECT_ROOT)/flow/ci_checks.tcl,$(CI_LOG))
	@! sed -n '/checks: reading constraints/,/checks: constraints read/p' $(CI_LOG) | grep WARNING

# The checks of the placed design must fail where buf_clk is a virtual clock, since its registers
# then have no clock, and on a copy with one spare flop's clock tied low.
placed-checks-fails: ci-flow
	sed 's/^create_clock -name buf_clk -period 10.0 \[get_ports buf_clk\]$$/create_clock -name buf_clk -period 10.0/' \
	    $(PROJECT_ROOT)/constraints/func.sdc > $(FLOW_WORK)/virtual_buf_clk.sdc
	! cmp -s $(PROJECT_ROOT)/constraints/func.sdc $(FLOW_WORK)/virtual_buf_clk.sdc
	! LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    SDC=$(FLOW_WORK)/virtual_buf_clk.sdc REPORT=$(FLOW_WORK)/virtual_buf_clk.txt \
	    $(call run_layout,$(PROJECT_ROOT)/flow/ci_checks.tcl,$(FLOW_WORK)/virtual_buf_clk.log)
	grep -m 3 -F 'constraints: register pin u_reg_port.' $(FLOW_WORK)/virtual_buf_clk.txt
	DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb OUTPUT=$(FLOW_WORK)/spare_clock_tied.odb \
	    $(call run_layout,$(PROJECT_ROOT)/tests/layout/spare_clock_tied.tcl,$(FLOW_WORK)/spare_clock_tied.odb.log)
	! LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd DATABASE=$(FLOW_WORK)/spare_clock_tied.odb \
	    SDC=$(PROJECT_ROOT)/constraints/func.sdc REPORT=$(FLOW_WORK)/spare_clock_tied.txt \
	    $(call run_layout,$(PROJECT_ROOT)/flow/ci_checks.tcl,$(FLOW_WORK)/spare_clock_tied.log)
	grep -F 'constraints: register pin spare_00_sdfrtp_1/CLK has no clock' $(FLOW_WORK)/spare_clock_tied.txt

# The placed design and the flow settings against the floorplan and scan targets, and its setup
# slack before timing repair against its bound.
BOUND_SETTINGS = BOUND_LIBS='$(SYNTH_LIBS)' BOUND_SDC=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd

floorplan-check: ci-flow
	$(call BOUND_SETTINGS,$(PROJECT_ROOT)/constraints/func.sdc) \
	    $(call check_floorplan,$(FLOW_WORK)/rae_place_resized.def,$(FLOW_WORK)/check_floorplan.log)

# The last netlist of the CI flow, placed and with its chains, against the RTL with scan held off
EQUIV_WORK := $(PROJECT_ROOT)/build/equiv

equivalence: ci-flow
	DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb NETLIST=$(FLOW_WORK)/rae_global_place.v \
	    $(call run_layout,$(PROJECT_ROOT)/flow/write_netlist.tcl,$(FLOW_WORK)/rae_global_place.v.log)
	$(call run_equivalence,$(DESIGN_FILES),$(FLOW_WORK)/rae_global_place.v,$(EQUIV_WORK))

# $(call check_floorplan,def,log[,netlist])
define check_floorplan
DEF=$(1) NETLIST=$(if $(3),$(3),$(SYNTH_NETLIST)) CONFIG=$(PROJECT_ROOT)/flow/config.mk LEFS='$(SYNTH_LEFS)' \
    $(call run_layout,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,$(2))
endef

# The floorplan check must fail on the placed design with one macro flipped, on a netlist with one
# delay bank more, and on a shorter period.
floorplan-check-fails: ci-flow
	sed -f $(PROJECT_ROOT)/tests/cases/flipped_macro.sed $(FLOW_WORK)/rae_global_place.def > $(FLOW_WORK)/flipped_macro.def
	! cmp -s $(FLOW_WORK)/rae_global_place.def $(FLOW_WORK)/flipped_macro.def
	! $(call check_floorplan,$(FLOW_WORK)/flipped_macro.def,$(FLOW_WORK)/flipped_macro.log)
	grep -F 'g_engine\[0\].u_engine.u_bank_odd.u_macro is R0, not MX' $(FLOW_WORK)/flipped_macro.log
	sed '$$i sky130_sram_2kbyte_1rw1r_32x512_8 extra_bank ();' $(SYNTH_NETLIST) > $(FLOW_WORK)/extra_bank.v
	! cmp -s $(SYNTH_NETLIST) $(FLOW_WORK)/extra_bank.v
	! $(call check_floorplan,$(FLOW_WORK)/rae_global_place.def,$(FLOW_WORK)/extra_bank.log,$(FLOW_WORK)/extra_bank.v)
	grep -F 'not 46.0% +- 0.5%' $(FLOW_WORK)/extra_bank.log
	sed 's/-period $$core_period /-period [expr {0.88 * $$core_period}] /' $(PROJECT_ROOT)/constraints/func.sdc > $(FLOW_WORK)/short_period.sdc
	! cmp -s $(PROJECT_ROOT)/constraints/func.sdc $(FLOW_WORK)/short_period.sdc
	! $(call BOUND_SETTINGS,$(FLOW_WORK)/short_period.sdc) \
	    $(call check_floorplan,$(FLOW_WORK)/rae_place_resized.def,$(FLOW_WORK)/short_period.log)
	grep -F 'placed setup slack before repair is' $(FLOW_WORK)/short_period.log

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_STAMPS)

# Power recovery on the routed database, for its figures only: nothing is written back.
power-trial:
	LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd DATABASE=$(FLOW_RESULTS)/6_final.odb \
	    SPEF=$(FLOW_RESULTS)/6_final.spef SDC=$(PROJECT_ROOT)/constraints/func.sdc \
	    $(call run_layout,$(PROJECT_ROOT)/flow/power_trial.tcl,$(FLOW_WORK)/power_trial.log)
