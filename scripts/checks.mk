include tools/checks.mk

DFT_WORK := build/checks
SCAN_NETLIST ?= build/flow/results/6_final.v
SRAM_MODELS := $(sort $(wildcard tb/models/sky130_sram_*.v))

.PHONY: scan-shift scan-shift-fails reset-unknowns reset-unknowns-fails

# scan shift
# The chains are traced in the final netlist, which the layout writes and this check never rebuilds.
# $(call scan_shift,netlist,folder)
scan_shift = python3 scripts/scan_shift.py --netlist $(1) --work $(2) --bench tb/scan/scan_shift_tb.sv \
	--models $(SRAM_MODELS) --sources $(2)/sources.f -- $(call netlist_run,$(2)/sources.f,scan_shift_tb,$(2)/cache)

scan-shift:
	$(call scan_shift,$(SCAN_NETLIST),$(DFT_WORK)/scan_shift)

# A cut chain must fail the trace, and a flop whose scan enable is tied low must fail the shift.
SHIFT_FAILS := $(DFT_WORK)/scan_shift_fails

scan-shift-fails:
	@mkdir -p $(SHIFT_FAILS)
	test -f $(SCAN_NETLIST)
	sed -f tests/scan/cut_link.sed $(SCAN_NETLIST) > $(SHIFT_FAILS)/cut_link.v
	! cmp -s $(SCAN_NETLIST) $(SHIFT_FAILS)/cut_link.v
	! $(call scan_shift,$(SHIFT_FAILS)/cut_link.v,$(SHIFT_FAILS)/cut_link) > $(SHIFT_FAILS)/cut_link.log
	grep -F 'FAIL: scan shift: chain 4 is cut' $(SHIFT_FAILS)/cut_link.log
	sed -f tests/scan/scan_enable_low.sed $(SCAN_NETLIST) > $(SHIFT_FAILS)/scan_enable_low.v
	! cmp -s $(SCAN_NETLIST) $(SHIFT_FAILS)/scan_enable_low.v
	! $(call scan_shift,$(SHIFT_FAILS)/scan_enable_low.v,$(SHIFT_FAILS)/scan_enable_low) \
	    > $(SHIFT_FAILS)/scan_enable_low.log
	grep -F 'mismatch: chain 4,' $(SHIFT_FAILS)/scan_enable_low.log
	grep -F 'FAIL: scan shift: 1 of 16 chains' $(SHIFT_FAILS)/scan_enable_low.log
	@echo "PASS: scan shift fails on a cut chain and on a flop held out of the shift"

# unknown outputs after reset
# $(call reset_unknowns,folder,options)
RESET_DESIGN ?= design.json
reset_unknowns = python3 scripts/reset_unknowns.py --design $(RESET_DESIGN) --models $(sort $(wildcard tb/models/*.v)) \
	--bench tb/scan/reset_unknowns_tb.sv --sources $(1)/sources.f --log $(1)/simulation.log $(2) \
	-- $(call four_state_run,$(1)/sources.f,reset_unknowns_tb,$(DFT_WORK)/simulator_cache)

reset-unknowns:
	@mkdir -p $(DFT_WORK)/reset_unknowns $(DFT_WORK)/simulator_cache
	$(call reset_unknowns,$(DFT_WORK)/reset_unknowns)

# A slot counter left out of the reset must leave det_group unknown.
RESET_FAILS := $(DFT_WORK)/reset_unknowns_fails

reset-unknowns-fails:
	@mkdir -p $(RESET_FAILS) $(DFT_WORK)/simulator_cache
	sed -f tests/scan/slot_without_reset.sed rtl/lane_align.sv > $(RESET_FAILS)/lane_align.sv
	! cmp -s rtl/lane_align.sv $(RESET_FAILS)/lane_align.sv
	! $(call reset_unknowns,$(RESET_FAILS),--replace rtl/lane_align.sv=$(RESET_FAILS)/lane_align.sv) \
	    > $(RESET_FAILS)/check.log
	grep -F 'unknown: det_group at core_clk cycle' $(RESET_FAILS)/check.log
	grep -F 'FAIL: reset unknowns' $(RESET_FAILS)/check.log
	@echo "PASS: reset unknowns fails on a slot counter without reset"

# sign-off excerpts
# The worst paths and the clock lines of one sign-off run, committed with its run record.
SIGNOFF_OUT ?= build/signoff/rae
EXCERPTS_DIR ?= runs/reports
EXCERPTS_WORK ?= build/checks/signoff_excerpts

.PHONY: signoff-excerpts signoff-excerpts-fails

signoff-excerpts:
	@test -n "$(RUN)" || { echo "FAIL: signoff excerpts: RUN names no run (make signoff-excerpts RUN=signoff-3)"; exit 1; }
	python3 scripts/signoff_excerpts.py --signoff $(SIGNOFF_OUT) --run $(RUN) --out $(EXCERPTS_DIR)

# A timing report without the rx_clk2 group must fail.
signoff-excerpts-fails:
	rm -rf $(EXCERPTS_WORK)/copy && mkdir -p $(EXCERPTS_WORK)/copy
	test -f $(SIGNOFF_OUT)/report.json
	cp -rs $(abspath $(SIGNOFF_OUT))/timing $(EXCERPTS_WORK)/copy/timing
	ln -s $(abspath $(SIGNOFF_OUT))/report.json $(EXCERPTS_WORK)/copy/report.json
	rm $(EXCERPTS_WORK)/copy/timing/func/ss_100C_1v60/setup.rpt
	sed -f tests/signoff/no_rx_clk2_group.sed $(SIGNOFF_OUT)/timing/func/ss_100C_1v60/setup.rpt \
	    > $(EXCERPTS_WORK)/copy/timing/func/ss_100C_1v60/setup.rpt
	! cmp -s $(SIGNOFF_OUT)/timing/func/ss_100C_1v60/setup.rpt $(EXCERPTS_WORK)/copy/timing/func/ss_100C_1v60/setup.rpt
	! python3 scripts/signoff_excerpts.py --signoff $(EXCERPTS_WORK)/copy --run fails --out $(EXCERPTS_WORK) \
	    > $(EXCERPTS_WORK)/no_rx_clk2_group.log
	grep -F 'FAIL: signoff excerpts: no path group rx_clk2 in' $(EXCERPTS_WORK)/no_rx_clk2_group.log
	@echo "PASS: signoff excerpts fail on a timing report without one path group"

# delay bank paths
# The worst setup and hold slack of each delay bank's read data, read address and write port, on
# the sign-off's extraction: setup at the slow corner at both grades, hold at the fast corner.
BANK_PATHS_SPEF ?= build/signoff/rae_100/parasitics
BANK_PATHS_WORK := $(DFT_WORK)/bank_paths

.PHONY: bank-paths

bank-paths:
	@mkdir -p $(BANK_PATHS_WORK)
	CORE_PERIOD=10.0 LANE_PERIOD=20.0 $(call layout_check,bank_paths.tcl,$(FINAL_DEF),$(BANK_PATHS_SPEF)/ss_100C_1v60.spef,slow,$(BANK_PATHS_WORK)/slow_100.log)
	CORE_PERIOD=12.5 LANE_PERIOD=25.0 $(call layout_check,bank_paths.tcl,$(FINAL_DEF),$(BANK_PATHS_SPEF)/ss_100C_1v60.spef,slow,$(BANK_PATHS_WORK)/slow_80.log)
	CORE_PERIOD=10.0 LANE_PERIOD=20.0 $(call layout_check,bank_paths.tcl,$(FINAL_DEF),$(BANK_PATHS_SPEF)/ff_n40C_1v95.spef,fast,$(BANK_PATHS_WORK)/fast.log)
	grep -h -A 25 '^bank ' $(BANK_PATHS_WORK)/slow_100.log $(BANK_PATHS_WORK)/slow_80.log $(BANK_PATHS_WORK)/fast.log
