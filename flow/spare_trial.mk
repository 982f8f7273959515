# Metal-only trial on a scratch copy of the final database
# An inverter pair from the nearest spare cluster goes into one register's data input, and a spare
# flop takes over part of another register's loads as its copy, in the flow variant spare_trial.
# The sign-off's frozen check then compares it with the final layout, and its timing check times
# it at both grades. The trial is not part of the release.
TRIAL_WORK := $(PROJECT_ROOT)/build/spare_trial
TRIAL_RESULTS := $(FLOW_WORK)/results/sky130hd/rae/spare_trial
TRIAL_FILES := $(TRIAL_WORK)/results
TRIAL_THREADS := 4
TRIAL_ORFS := $(ORFS) FLOW_VARIANT=spare_trial FIGURES_DIR=$(TRIAL_WORK) NUM_CORES=$(TRIAL_THREADS)
TRIAL_SIGNOFF := $(PROJECT_ROOT)/build/signoff/spare_trial
TRIAL_SIGNOFF_100 := $(PROJECT_ROOT)/build/signoff/spare_trial_100
TRIAL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TRIAL_EXCERPT ?= $(TRIAL_WORK)/excerpt.txt
TRIAL_TITLE ?= make spare-trial on the final layout, excerpted by scripts/trial_excerpt.py

# The register port's copies of kp and ki are written only by register writes, so their data inputs
# have slack to spare for the pair's delay. The one nearest to a spare cluster takes the pair, since
# the first trials' pair on kp[0] drove 157 um of wire, and its driver failed the sign-off's
# capacitance and slew limits (run spares-3).
TRIAL_REGISTER ?= $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11,u_reg_port.kp[$(bit)] u_reg_port.ki[$(bit)])

# names that the flop change chose, from its record
trial_name = $(shell awk -F'\t' '$$1 == "$(1)" { print $$2; exit }' $(TRIAL_FILES)/spare_flop.tsv)

.PHONY: spare-trial spare-trial-layout spare-trial-clock-wire spare-trial-clock-wire-fails spare-trial-final-equivalence \
    spare-trial-equivalence spare-trial-equivalence-fails spare-trial-signoff spare-trial-clone spare-trial-excerpt

spare-trial-layout spare-trial-clone spare-trial-final-equivalence spare-trial-equivalence spare-trial-equivalence-fails: TOOL_THREADS := $(TRIAL_THREADS)

spare-trial-layout: $(KLAYOUT_TECH)
	test -f $(FLOW_RESULTS)/6_final.odb || { echo "FAIL: spare trial: the layout is not finished"; false; }
	rm -rf $(TRIAL_RESULTS) $(TRIAL_FILES) && mkdir -p $(TRIAL_RESULTS) $(TRIAL_FILES)
	cp $(FLOW_RESULTS)/6_final.sdc $(TRIAL_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(TRIAL_RESULTS)/6_final.sdc
	$(TRIAL_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/spare_trial.tcl RUN_LOG_NAME_STEM=6_trial \
	    TRIAL_START=$(FLOW_RESULTS)/6_final.odb TRIAL_SDC=$(FLOW_RESULTS)/6_final.sdc TRIAL_REGISTER='$(TRIAL_REGISTER)' run
	grep -q 'FLW-0984' $(FLOW_WORK)/logs/sky130hd/rae/spare_trial/6_trial.log
	$(TRIAL_ORFS) do-6_report
	$(TRIAL_ORFS) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-gds
	cp $(TRIAL_RESULTS)/6_final.def $(TRIAL_RESULTS)/6_final.gds $(TRIAL_RESULTS)/6_final.v $(TRIAL_RESULTS)/6_final.sdc \
	    $(TRIAL_RESULTS)/spare_flop.tsv $(TRIAL_FILES)/

# The clone's clock leaf in the written DEF against the final layout's, connections and wire.
# $(call compare_leaf,def)
compare_leaf = python3 $(PROJECT_ROOT)/scripts/compare_net_wires.py --before $(FINAL_DEF) --after $(1) --nets '$(call trial_name,leaf)'

spare-trial-clock-wire:
	$(call compare_leaf,$(TRIAL_FILES)/6_final.def) > $(TRIAL_WORK)/clock_wire.txt; status=$$?; cat $(TRIAL_WORK)/clock_wire.txt; exit $$status

# The comparison must fail on a copy of the trial's DEF with one point of the leaf's wire moved by
# one met1 track.
spare-trial-clock-wire-fails:
	awk -v net='$(call trial_name,leaf)' '$$1 == "-" { inside = ($$2 == net) } \
	    inside && !done && $$1 == "NEW" && $$2 == "met1" && $$4 ~ /^[0-9]+$$/ { $$4 += 340; done = 1 } { print }' \
	    $(TRIAL_FILES)/6_final.def > $(TRIAL_WORK)/moved_leaf.def
	! cmp -s $(TRIAL_FILES)/6_final.def $(TRIAL_WORK)/moved_leaf.def
	! $(call compare_leaf,$(TRIAL_WORK)/moved_leaf.def) > $(TRIAL_WORK)/moved_leaf.log
	grep -F 'FAIL: net $(call trial_name,leaf) differs' $(TRIAL_WORK)/moved_leaf.log

# equivalence of the trial's netlist with the RTL
# The final layout's netlist is proved against the RTL, and the trial's against the final one,
# since the clone has no partner in the RTL.
TRIAL_NETLIST ?= $(TRIAL_WORK)/equivalence.v
TRIAL_PROOF ?= $(TRIAL_WORK)/equivalence

$(TRIAL_WORK)/final_equivalence.v: $(FLOW_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(call run_layout,$(PROJECT_ROOT)/flow/write_netlist.tcl,$@.log)

$(TRIAL_WORK)/equivalence.v: $(TRIAL_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(call run_layout,$(PROJECT_ROOT)/flow/write_netlist.tcl,$@.log)

spare-trial-final-equivalence: $(TRIAL_WORK)/final_equivalence.v
	$(call run_equivalence,$(DESIGN_FILES),$<,$(TRIAL_WORK)/final_equivalence)
	$(call equivalence_result,$(TRIAL_WORK)/final_equivalence) | tee $(TRIAL_WORK)/final_equivalence.txt

spare-trial-equivalence: spare-trial-final-equivalence $(TRIAL_NETLIST)
	$(call run_netlist_equivalence,$(TRIAL_WORK)/final_equivalence.v,$(TRIAL_NETLIST),$(TRIAL_PROOF))
	$(call equivalence_result,$(TRIAL_PROOF)) | tee $(TRIAL_PROOF).txt

# The proof must find a difference where the clone's D is left on its cluster's tie-high net.
spare-trial-equivalence-fails: $(TRIAL_WORK)/equivalence.v $(TRIAL_WORK)/final_equivalence.v
	perl -0777 -pe 's/(sky130_fd_sc_hd__sdf[rx]tp_1 \Q$(call trial_name,clone)\E \(.*?\.D\()[^)]*/$${1}$(firstword $(subst _sdf, ,$(call trial_name,clone)))_tie_high/s' \
	    $< > $(TRIAL_WORK)/clone_tied_high.v
	! cmp -s $< $(TRIAL_WORK)/clone_tied_high.v
	! ( $(call run_netlist_equivalence,$(TRIAL_WORK)/final_equivalence.v,$(TRIAL_WORK)/clone_tied_high.v,$(TRIAL_WORK)/clone_tied_high) ) \
	    > $(TRIAL_WORK)/clone_tied_high.log 2>&1
	test "$$($(call equivalence_result,$(TRIAL_WORK)/clone_tied_high))" = "not equivalent"

# The 80 MHz configuration judges the frozen layout, the structure and the equivalence with the
# synthesized netlist and times the trial, and the 100 MHz one times it at that grade.
spare-trial-signoff:
	status=0; \
	$(SIGNOFF) run signoff/rae_spare_trial.toml --only frozen,structure,equiv,timing -j $(TRIAL_THREADS) --out $(TRIAL_SIGNOFF) \
	    > $(TRIAL_WORK)/signoff.txt 2>&1 || status=1; \
	$(SIGNOFF) run signoff/rae_spare_trial_100.toml --only timing -j $(TRIAL_THREADS) --out $(TRIAL_SIGNOFF_100) \
	    > $(TRIAL_WORK)/signoff_100.txt 2>&1 || status=1; \
	cat $(TRIAL_WORK)/signoff.txt $(TRIAL_WORK)/signoff_100.txt; \
	exit $$status

# the clone's clock arrival and slack on the sign-off's extraction of the trial
spare-trial-clone:
	for corner in $(TRIAL_CORNERS); do \
	    test -f $(TRIAL_SIGNOFF)/parasitics/$$corner.spef || { echo "FAIL: spare trial: no sign-off extraction at $$corner"; exit 1; }; \
	done
	REGISTER='$(call trial_name,register)' CLONE='$(call trial_name,clone)' \
	    $(call layout_check,trial_clone.tcl,$(TRIAL_FILES)/6_final.def,$(TRIAL_SIGNOFF)/parasitics/ss_100C_1v60.spef,slow,$(TRIAL_WORK)/clone_ss_100C_1v60.log)
	REGISTER='$(call trial_name,register)' CLONE='$(call trial_name,clone)' \
	    $(call layout_check,trial_clone.tcl,$(TRIAL_FILES)/6_final.def,$(TRIAL_SIGNOFF)/parasitics/tt_025C_1v80.spef,typical,$(TRIAL_WORK)/clone_tt_025C_1v80.log)
	REGISTER='$(call trial_name,register)' CLONE='$(call trial_name,clone)' \
	    $(call layout_check,trial_clone.tcl,$(TRIAL_FILES)/6_final.def,$(TRIAL_SIGNOFF)/parasitics/ff_n40C_1v95.spef,fast,$(TRIAL_WORK)/clone_ff_n40C_1v95.log)
	grep -h 'clone minus register\|slack' $(foreach corner,$(TRIAL_CORNERS),$(TRIAL_WORK)/clone_$(corner).log)

spare-trial-excerpt:
	python3 $(PROJECT_ROOT)/scripts/trial_excerpt.py --log $(FLOW_WORK)/logs/sky130hd/rae/spare_trial/6_trial.log \
	    --signoff $(TRIAL_WORK)/signoff.txt --report $(TRIAL_SIGNOFF)/report.json \
	    --signoff-100 $(TRIAL_WORK)/signoff_100.txt --report-100 $(TRIAL_SIGNOFF_100)/report.json \
	    --clock-wire $(TRIAL_WORK)/clock_wire.txt --clone $(foreach corner,$(TRIAL_CORNERS),$(TRIAL_WORK)/clone_$(corner).log) \
	    --equivalence $(TRIAL_WORK)/final_equivalence.txt $(TRIAL_PROOF).txt --title '$(TRIAL_TITLE)' --out $(TRIAL_EXCERPT)

# Every part runs once the layout is written, even where an earlier one fails, and the target
# then fails.
spare-trial:
	$(MAKE) --no-print-directory spare-trial-layout
	status=0; \
	$(MAKE) --no-print-directory -k spare-trial-clock-wire spare-trial-clock-wire-fails spare-trial-equivalence \
	    spare-trial-equivalence-fails || status=1; \
	$(MAKE) --no-print-directory spare-trial-signoff || status=1; \
	$(MAKE) --no-print-directory spare-trial-clone spare-trial-excerpt || status=1; \
	exit $$status
