# Metal-only trial on a scratch copy of the final database
# An inverter pair from the nearest spare cluster goes into one register's data input, in the flow
# variant spare_trial. The sign-off's frozen check then compares it with the final layout. The
# trial is not part of the release.
TRIAL_WORK := $(PROJECT_ROOT)/build/spare_trial
TRIAL_RESULTS := $(FLOW_WORK)/results/sky130hd/rae/spare_trial
TRIAL_FILES := $(TRIAL_WORK)/results
TRIAL_ORFS := $(ORFS) FLOW_VARIANT=spare_trial FIGURES_DIR=$(TRIAL_WORK)

# The register port's copy of kp for engine 0 is written only by register writes, so its data input
# has slack to spare for the pair's delay.
TRIAL_REGISTER ?= u_reg_port.kp[0]

.PHONY: spare-trial spare-trial-layout spare-trial-signoff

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
	cp $(TRIAL_RESULTS)/6_final.def $(TRIAL_RESULTS)/6_final.gds $(TRIAL_RESULTS)/6_final.v $(TRIAL_RESULTS)/6_final.sdc $(TRIAL_FILES)/

spare-trial-signoff:
	$(SIGNOFF) run signoff/rae_spare_trial.toml --only frozen,structure -j $(SIGNOFF_CORES) --out build/signoff/spare_trial

spare-trial: spare-trial-layout spare-trial-signoff
