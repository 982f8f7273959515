# Functional ECO on release 1.0
# The RTL and scripts of release 1.0 stay as they are, so that the flow rebuilds its database. The
# ECO's changes to the RTL, the model and the bench runs are a patch that is applied to a copy, and
# the change to the layout is a script on release 1.0's routed database.
ECO_WORK := $(PROJECT_ROOT)/build/eco
ECO_SOURCE := $(ECO_WORK)/source
ECO_PATCH := $(PROJECT_ROOT)/eco/request_withdrawn.patch
ECO_DESIGN := $(ECO_WORK)/design.json
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/rae/eco
ECO_FILES := $(ECO_WORK)/results
ECO_SYNTH := $(ECO_WORK)/synth
ECO_DESIGN_FILES = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

.PHONY: eco eco-source eco-bench eco-bench-fails eco-synth eco-layout eco-equivalence eco-checks signoff-eco-run

# patched copy
# The model generates the bench runs of the copy again, and design.json of the copy names the
# copy's sources and runs. The copy is made again when the content of its inputs changes.
ECO_INPUTS = $(ECO_PATCH) $(PROJECT_ROOT)/scripts/eco_design.py $(DESIGN_JSON) \
    $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/model/*.py $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tests/cases/*/*))

$(ECO_WORK)/source.sum: FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ECO_DESIGN))

$(ECO_DESIGN): $(ECO_WORK)/source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/model $(PROJECT_ROOT)/tb $(ECO_SOURCE)/
	cp -r $(PROJECT_ROOT)/tests/cases $(ECO_SOURCE)/tests/
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SOURCE) && $(PYTHON) model/generate.py core_reset > $(ECO_WORK)/model.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/model.log; false; }
	cd $(PROJECT_ROOT) && python3 scripts/eco_design.py $(DESIGN_JSON) $(ECO_SOURCE) > $@.new
	mv $@.new $@

eco-source: $(ECO_DESIGN)

eco-bench: eco-source
	$(MAKE) bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_BUILD=$(ECO_WORK)/bench

# The ECO's runs must fail on the RTL of release 1.0.
eco-bench-fails: eco-source
	python3 $(PROJECT_ROOT)/scripts/eco_design.py $(DESIGN_JSON) $(ECO_SOURCE) --rtl $(PROJECT_ROOT) > $(ECO_WORK)/design_release.json
	! $(MAKE) bench BENCH_DESIGN=$(ECO_WORK)/design_release.json BENCH_BUILD=$(ECO_WORK)/bench_release
	grep -l 'BENCH FAIL' $(ECO_WORK)/bench_release/verilator/logs/test_core_reset*.log

# synthesis of the patched RTL, for the sign-off's equivalence of the ECO netlist
$(ECO_SYNTH)/rae.v: $(ECO_DESIGN) $(SRAM_VIEW_FILES)
	$(call run_synthesis,rae,$(ECO_DESIGN_FILES),$(PROJECT_ROOT)/constraints/func.sdc,$(SYNTH_LIBS),$(SYNTH_LEFS),$@,$(ECO_SYNTH))

eco-synth: $(ECO_SYNTH)/rae.v

# the change on release 1.0's routed database, then fill, the final report and the GDS as in the flow
ECO_ORFS := $(ORFS) FLOW_VARIANT=eco FIGURES_DIR=$(ECO_WORK)

eco-layout: $(KLAYOUT_TECH)
	test -f $(FLOW_RESULTS)/5_route.odb || { echo "FAIL: release 1.0 is not routed"; false; }
	mkdir -p $(ECO_RESULTS) $(ECO_FILES)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_START=$(FLOW_RESULTS)/5_route.odb ECO_SDC=$(FLOW_RESULTS)/5_route.sdc run
	grep -q 'FLW-0975' $(FLOW_WORK)/logs/sky130hd/rae/eco/5_4_eco.log
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-gds
	klayout -zz -r $(PROJECT_ROOT)/flow/gds_pins.py -rd gds=$(ECO_RESULTS)/6_final.gds -rd top=rae > $(ECO_WORK)/gds_pins.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/gds_pins.log; false; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc \
	    $(ECO_RESULTS)/6_final.spef $(ECO_FILES)/

# the ECO netlist against the patched RTL
eco-equivalence: eco-synth
	DATABASE=$(ECO_RESULTS)/6_final.odb NETLIST=$(ECO_WORK)/rae_final.v TAP_CELL=sky130_fd_sc_hd__tapvpwrvgnd_1 \
	    $(call run_layout,$(PROJECT_ROOT)/flow/write_netlist.tcl,$(ECO_WORK)/rae_final.v.log)
	$(call run_equivalence,$(ECO_DESIGN_FILES),$(ECO_WORK)/rae_final.v,$(ECO_WORK)/equiv,$(ECO_SYNTH))

eco: eco-bench eco-bench-fails eco-synth eco-layout eco-equivalence

# the ECO's layout, extraction and netlist, for the own checks
ECO_CHECKS = FINAL_DEF=$(ECO_FILES)/6_final.def FINAL_SPEF=$(ECO_FILES)/6_final.spef CHECK_WORK=$(ECO_WORK)/checks

# the own checks of the ECO's layout and netlist
eco-checks:
	$(MAKE) layout-checks $(ECO_CHECKS)
	$(MAKE) signoff-clocks $(ECO_CHECKS) SIGNOFF_SLOW_SPEF=$(PROJECT_ROOT)/build/signoff/rae_eco/parasitics/ss_100C_1v60.spef
	$(MAKE) scan-shift scan-shift-fails SCAN_NETLIST=$(ECO_FILES)/6_final.v DFT_WORK=build/eco/checks
	$(MAKE) reset-unknowns RESET_DESIGN=$(ECO_DESIGN) DFT_WORK=build/eco/checks

signoff-eco-run:
	$(SIGNOFF) run signoff/rae_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/rae_eco $(SIGNOFF_ARGS)

