# hand-off views
# The views come from the routed database and final DEF with an extraction of their own, so they
# exist before the sign-off command runs and it can compare them with the committed ones. Only the
# capture-skew report waits for the sign-off's extraction.
HANDOFF := $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SCRIPTS := $(PROJECT_ROOT)/scripts/handoff

HANDOFF_DATABASE = $(FLOW_RESULTS)/6_final.odb
HANDOFF_FILES = $(SIGNOFF_FILES)
HANDOFF_DEF = $(HANDOFF_FILES)/6_final.def
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CLOCKS := core_clk buf_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
HANDOFF_RESETS := core_rst_n buf_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3
SIGNOFF_RUN := $(PROJECT_ROOT)/build/signoff/rae
SIGNOFF_PARASITICS := $(SIGNOFF_RUN)/parasitics

role_ss_100C_1v60 := slow
role_tt_025C_1v80 := typical
role_ff_n40C_1v95 := fast
rules_ss_100C_1v60 := max
rules_tt_025C_1v80 := nom
rules_ff_n40C_1v95 := min
extraction_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules_$(1)).calibre

# Every run of the views takes four threads, so that runs repeat.
$(HANDOFF)/%: TOOL_THREADS := 4

FUNC_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rae_$(corner).lib)
SHIFT_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rae_shift_$(corner).lib)
HANDOFF_LIBERTY := $(FUNC_LIBERTY) $(SHIFT_LIBERTY)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rae_$(corner).spef)
HANDOFF_GRADES := 80 100
HANDOFF_SDC := $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rae_func_$(grade)_$(corner).sdc)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rae_shift_$(corner).sdc)
HANDOFF_VIEWS := $(HANDOFF)/rae.gds $(HANDOFF)/rae.lef $(HANDOFF_LIBERTY) $(HANDOFF)/rae.v $(HANDOFF)/rae.pg.v \
    $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF)/scan_chains.txt $(HANDOFF)/pins.rst

.PHONY: views handoff capture-skew-report handoff-equivalence views-fails views-copy powered-netlist powered-netlist-fails

views: $(HANDOFF_VIEWS)

handoff: views views-fails capture-skew-report handoff-equivalence powered-netlist powered-netlist-fails

# the GDS that the sign-off judges, fill included
$(HANDOFF)/rae.gds: $(HANDOFF_FILES)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written from each mode's constraints without a driving cell on the clock
# ports, which would count into every arc.
$(HANDOFF_WORK)/%_views.sdc: $(PROJECT_ROOT)/constraints/%.sdc $(HANDOFF_SCRIPTS)/views_sdc.py
	@mkdir -p $(@D)
	python3 $(HANDOFF_SCRIPTS)/views_sdc.py --sdc $< --out $@

# extraction of one corner
OPENROAD ?= openroad

$(HANDOFF)/rae_%.spef: $(HANDOFF_DEF) $(HANDOFF_SCRIPTS)/extract.tcl $(HANDOFF_SCRIPTS)/handoff.tcl | $(SRAM_VIEW_FILES)
	@mkdir -p $(HANDOFF_WORK)
	LEFS='$(LAYOUT_LEFS)' DEF=$(HANDOFF_DEF) RULES=$(call extraction_rules,$*) CORNER=$* SPEF=$@ \
	    $(OPENROAD) -exit -no_splash -no_init -threads $(TOOL_THREADS) $(HANDOFF_SCRIPTS)/extract.tcl \
	    > $(HANDOFF_WORK)/extract_$*.log 2>&1 || { tail -30 $(HANDOFF_WORK)/extract_$*.log; false; }

# port timing of the routed block, or of a model in a wrapper with the block's ports
# $(call port_timing,mode,corner,environment,sdc,table)
define port_timing
LIBS='$(CORNER_LIBS_$(role_$(2)))' $(3) SDC=$(4) OUT=$(5) $(if $(filter shift,$(1)),RESETS='$(HANDOFF_RESETS)') \
    $(call run_layout,$(HANDOFF_SCRIPTS)/port_timing.tcl,$(5:.tsv=.log))
endef

$(HANDOFF_WORK)/wrapper.v: $(HANDOFF)/rae.v $(HANDOFF_SCRIPTS)/compare_ports.py
	python3 $(HANDOFF_SCRIPTS)/compare_ports.py wrapper --netlist $< --out $@

# timing model of one mode and corner
# The model writer folds the resets' recovery and removal into setup and hold arcs. In mode shift,
# where the resets act on the flops directly, model_arcs.py puts recovery and removal arcs in their
# place from the timer's own checks in the same session. In both modes it holds the clock pins'
# pulse widths and periods, as written, against the timer's checks of the cells and macros.
# A Liberty pin holds the port's wire as a lumped capacitance. Where that wire is long, the
# constraints' driver is slower into the pin than into the wire, so the data arrives late in the
# model and its hold slack is too large. model_margins.py times the block and the model on the same
# parasitics and constraints and raises each input's setup and hold arcs by the slack that the
# model gives beyond the block. The inputs bounded without clock latency and the clock ports keep
# their arcs.
# $(call timing_model,mode,corner,spef,work prefix,model,sdc[,environment])
define timing_model
LIBS='$(CORNER_LIBS_$(role_$(2)))' DATABASE=$(HANDOFF_DATABASE) SPEF=$(3) CORNER=$(2) MODE=$(1) $(7) \
    SDC=$(HANDOFF_WORK)/$(1)_views.sdc LIBERTY=$(4).written.lib CHECKS=$(4) \
    $(if $(filter shift,$(1)),RESETS='$(HANDOFF_RESETS)') $(call run_layout,$(HANDOFF_SCRIPTS)/corner.tcl,$(4).log)
python3 $(HANDOFF_SCRIPTS)/model_arcs.py --liberty $(4).written.lib --clocks $(4).clocks.rpt \
    $(if $(filter shift,$(1)),--resets $(4).resets.tsv --reset-ports $(HANDOFF_RESETS)) --out $(4).arcs.lib --table $(4).rst
$(call port_timing,$(1),$(2),DATABASE=$(HANDOFF_DATABASE) SPEF=$(3) $(7),$(6),$(4).block.tsv)
$(call port_timing,$(1),$(2),MODEL=$(4).arcs.lib WRAPPER=$(HANDOFF_WORK)/wrapper.v,$(6),$(4).arcs.tsv)
python3 $(HANDOFF_SCRIPTS)/model_margins.py --liberty $(4).arcs.lib --block $(4).block.tsv --model $(4).arcs.tsv \
    --bounded $(HANDOFF_BOUNDED) --clocks $(HANDOFF_CLOCKS) --out $(5) --table $(4).margins.rst
endef

HANDOFF_BOUNDED := $(HANDOFF_RESETS) scan_en test_mode
MODEL_INPUTS = $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/corner.tcl $(HANDOFF_SCRIPTS)/handoff.tcl $(HANDOFF_SCRIPTS)/model_arcs.py \
    $(HANDOFF_SCRIPTS)/port_timing.tcl $(HANDOFF_SCRIPTS)/model_margins.py $(HANDOFF_WORK)/wrapper.v

# The func models serve both grades and take their margins at 100 MHz, since the period moves the
# block's slack and the model's alike.
$(HANDOFF)/rae_shift_%.lib: $(HANDOFF)/rae_%.spef $(HANDOFF_WORK)/shift_views.sdc $(HANDOFF)/rae_shift_%.sdc $(MODEL_INPUTS) | $(SRAM_VIEW_FILES)
	$(call timing_model,shift,$*,$<,$(HANDOFF_WORK)/model_shift_$*,$@,$(HANDOFF)/rae_shift_$*.sdc)

$(HANDOFF)/rae_%.lib: $(HANDOFF)/rae_%.spef $(HANDOFF_WORK)/func_views.sdc $(HANDOFF)/rae_func_100_%.sdc $(MODEL_INPUTS) | $(SRAM_VIEW_FILES)
	$(call timing_model,func,$*,$<,$(HANDOFF_WORK)/model_func_$*,$@,$(HANDOFF)/rae_func_100_$*.sdc)

# constraints that stand alone, one file for each mode, corner and grade
# Scan shift runs at 25 MHz at both grades, so it has one file for each corner.
# $(call port_sdc,mode,corner,grade)
define port_sdc
CORE_PERIOD=$(CORE_PERIOD_$(3)) LANE_PERIOD=$(LANE_PERIOD_$(3)) \
    LIBS='$(CORNER_LIBS_$(role_$(2)))' DATABASE=$(HANDOFF_DATABASE) SPEF=$(HANDOFF)/rae_$(2).spef \
    SDC=$(PROJECT_ROOT)/constraints/$(1).sdc MODE=$(1) CORNER=$(2) OUT=$@ \
    $(call run_layout,$(HANDOFF_SCRIPTS)/port_sdc.tcl,$(HANDOFF_WORK)/$(notdir $(@:.sdc=.log)))
endef

PORT_SDC_INPUTS = $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/port_sdc.tcl $(HANDOFF_SCRIPTS)/handoff.tcl $(PROJECT_ROOT)/scripts/arrivals.tcl

$(HANDOFF)/rae_func_80_%.sdc: $(HANDOFF)/rae_%.spef $(PROJECT_ROOT)/constraints/func.sdc $(PORT_SDC_INPUTS)
	$(call port_sdc,func,$*,80)

$(HANDOFF)/rae_func_100_%.sdc: $(HANDOFF)/rae_%.spef $(PROJECT_ROOT)/constraints/func.sdc $(PORT_SDC_INPUTS)
	$(call port_sdc,func,$*,100)

$(HANDOFF)/rae_shift_%.sdc: $(HANDOFF)/rae_%.spef $(PROJECT_ROOT)/constraints/shift.sdc $(PORT_SDC_INPUTS)
	$(call port_sdc,shift,$*,100)

# abstract and netlists
$(HANDOFF)/rae.lef $(HANDOFF)/rae.v $(HANDOFF)/rae.pg.v $(HANDOFF_WORK)/rae_equivalence.v &: $(HANDOFF_DATABASE) \
    $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SCRIPTS)/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$(HANDOFF_DATABASE) LEF=$(HANDOFF)/rae.lef NETLIST=$(HANDOFF)/rae.v POWERED_NETLIST=$(HANDOFF)/rae.pg.v \
	    EQUIVALENCE_NETLIST=$(HANDOFF_WORK)/rae_equivalence.v \
	    $(call run_layout,$(HANDOFF_SCRIPTS)/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF)/scan_chains.txt: $(HANDOFF)/rae.v $(HANDOFF_SCRIPTS)/scan_chains.py $(PROJECT_ROOT)/scripts/scan_shift.py
	python3 $(HANDOFF_SCRIPTS)/scan_chains.py --netlist $< --clocks $(HANDOFF_CLOCKS) --out $@

# The abstract's pins, layers and obstructions and the corners of the timing models are checked,
# and the pin table by edge is written from the abstract.
# $(call check_views,lef,func liberty by corner,shift liberty by corner,table)
check_views = python3 $(HANDOFF_SCRIPTS)/check_views.py --netlist $(HANDOFF)/rae.v --lef $(1) --liberty $(2) \
    --shift-liberty $(3) --resets $(HANDOFF_RESETS) $(if $(4),--table $(4))
HANDOFF_LIBERTY_BY_CORNER := $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/rae_$(corner).lib)
SHIFT_LIBERTY_BY_CORNER := $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/rae_shift_$(corner).lib)

$(HANDOFF)/pins.rst: $(HANDOFF)/rae.lef $(HANDOFF_LIBERTY) $(HANDOFF)/rae.v $(HANDOFF_SCRIPTS)/check_views.py
	$(call check_views,$(HANDOFF)/rae.lef,$(HANDOFF_LIBERTY_BY_CORNER),$(SHIFT_LIBERTY_BY_CORNER),$@)

# The check must fail on an abstract with one pin off its edge, on a fast model that is the slow
# one, and on a shift model whose recovery arcs are setup arcs, as the model writer leaves them. The
# model arcs must fail on pulse widths below what the cells ask for.
VIEWS_FAILS := $(HANDOFF_WORK)/views_fails

views-fails: $(HANDOFF)/pins.rst
	@mkdir -p $(VIEWS_FAILS)
	sed '/^  PIN rx_clk1$$/,/^  END rx_clk1$$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) 0.49 ;/RECT  \1 5 \2 5.49 ;/' $(HANDOFF)/rae.lef > $(VIEWS_FAILS)/pin_off_edge.lef
	! cmp -s $(HANDOFF)/rae.lef $(VIEWS_FAILS)/pin_off_edge.lef
	! $(call check_views,$(VIEWS_FAILS)/pin_off_edge.lef,$(HANDOFF_LIBERTY_BY_CORNER),$(SHIFT_LIBERTY_BY_CORNER)) > $(VIEWS_FAILS)/pin_off_edge.log
	grep -F 'FAIL: views: pin rx_clk1 lies on no edge, not on the south edge' $(VIEWS_FAILS)/pin_off_edge.log
	! $(call check_views,$(HANDOFF)/rae.lef,$(subst $(HANDOFF)/rae_ff_n40C_1v95.lib,$(HANDOFF)/rae_ss_100C_1v60.lib,$(HANDOFF_LIBERTY_BY_CORNER)),$(SHIFT_LIBERTY_BY_CORNER)) \
	    > $(VIEWS_FAILS)/slow_as_fast.log
	grep -F 'FAIL: views: clock-to-output of mode func does not fall from corner to corner' $(VIEWS_FAILS)/slow_as_fast.log
	sed 's/timing_type : recovery_\(rising\|falling\);/timing_type : setup_\1;/' $(HANDOFF)/rae_shift_ss_100C_1v60.lib > $(VIEWS_FAILS)/rae_shift_ss_100C_1v60.lib
	! $(call check_views,$(HANDOFF)/rae.lef,$(HANDOFF_LIBERTY_BY_CORNER),$(subst $(HANDOFF)/rae_shift_ss_100C_1v60.lib,$(VIEWS_FAILS)/rae_shift_ss_100C_1v60.lib,$(SHIFT_LIBERTY_BY_CORNER))) \
	    > $(VIEWS_FAILS)/recovery_as_setup.log
	grep -F 'FAIL: views: rae_shift_ss_100C_1v60.lib has no recovery arc on core_rst_n' $(VIEWS_FAILS)/recovery_as_setup.log
	sed '/timing_type : min_pulse_width;/,/^      }/s/^ values("[^"]*")/ values("0.1,0.1,0.1,0.1,0.1,0.1,0.1")/' \
	    $(HANDOFF_WORK)/model_func_ss_100C_1v60.written.lib > $(VIEWS_FAILS)/short_pulse.lib
	! cmp -s $(HANDOFF_WORK)/model_func_ss_100C_1v60.written.lib $(VIEWS_FAILS)/short_pulse.lib
	! python3 $(HANDOFF_SCRIPTS)/model_arcs.py --liberty $(VIEWS_FAILS)/short_pulse.lib --clocks $(HANDOFF_WORK)/model_func_ss_100C_1v60.clocks.rpt \
	    --out $(VIEWS_FAILS)/short_pulse_out.lib > $(VIEWS_FAILS)/short_pulse.log
	grep -F 'FAIL: model arcs: core_clk asks for a high pulse of 0.100 ns in the model' $(VIEWS_FAILS)/short_pulse.log
	! $(MAKE) --no-print-directory capture-skew-report SIGNOFF_PARASITICS=$(VIEWS_FAILS)/no_signoff > $(VIEWS_FAILS)/no_signoff.log 2>&1
	grep -F 'FAIL: capture skew report: no sign-off extraction' $(VIEWS_FAILS)/no_signoff.log
	@echo "PASS: views fail on a pin off its edge, a slow model at the fast corner, recovery as setup and a short pulse width, and the capture-skew report without the sign-off's extraction"

# per-lane capture skew from the sign-off's extraction
# The report must come from the parasitics of a sign-off run on this layout, so it fails where
# they are missing or older than the layout.
capture-skew-report: TOOL_THREADS := 4
capture-skew-report:
	@mkdir -p $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
	    test -f $(SIGNOFF_PARASITICS)/$$corner.spef \
	        || { echo "FAIL: capture skew report: no sign-off extraction at $(SIGNOFF_PARASITICS)/$$corner.spef"; exit 1; }; \
	    test $(SIGNOFF_PARASITICS)/$$corner.spef -nt $(HANDOFF_DEF) \
	        || { echo "FAIL: capture skew report: $(SIGNOFF_PARASITICS)/$$corner.spef is older than the layout"; exit 1; }; \
	done
	$(call layout_check,check_capture_skew.tcl,$(HANDOFF_DEF),$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef,slow,$(HANDOFF_WORK)/capture_skew_ss_100C_1v60.log)
	$(call layout_check,check_capture_skew.tcl,$(HANDOFF_DEF),$(SIGNOFF_PARASITICS)/tt_025C_1v80.spef,typical,$(HANDOFF_WORK)/capture_skew_tt_025C_1v80.log)
	$(call layout_check,check_capture_skew.tcl,$(HANDOFF_DEF),$(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef,fast,$(HANDOFF_WORK)/capture_skew_ff_n40C_1v95.log)
	python3 $(HANDOFF_SCRIPTS)/capture_skew_report.py --netlist $(HANDOFF_FILES)/6_final.v \
	    --log $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/capture_skew_$(corner).log) --out $(HANDOFF)/capture_skew.txt

# The hand-off netlist, with its registers renamed, against the RTL.
handoff-equivalence: $(HANDOFF_WORK)/rae_equivalence.v
	$(call run_equivalence,$(DESIGN_FILES),$<,$(HANDOFF)/equivalence)

# The netlist with supply pins against the one that the sign-off's LVS compared the GDS with, which
# the sign-off writes from the layout that it reads. Its report must name this layout.
# $(call check_powered_netlist,netlist)
check_powered_netlist = python3 $(HANDOFF_SCRIPTS)/check_powered_netlist.py --netlist $(1) \
    --reference $(SIGNOFF_RUN)/layout/final.pg.v --report $(SIGNOFF_RUN)/report.json --layout $(HANDOFF_DEF) --lef $(LAYOUT_LEFS)

powered-netlist: $(HANDOFF)/rae.pg.v $(HANDOFF_SCRIPTS)/check_powered_netlist.py
	$(call check_powered_netlist,$<)

# The check must fail on the netlist with the data and scan inputs of one flop swapped, and with one
# well pin left open.
POWERED_FAILS := $(HANDOFF_WORK)/powered_fails

powered-netlist-fails: $(HANDOFF)/rae.pg.v $(HANDOFF_SCRIPTS)/check_powered_netlist.py
	@mkdir -p $(POWERED_FAILS)
	perl -0777 -pe 's/(sky130_fd_sc_hd__sdfrtp_1 [^(]*\(\.D\()([^)]*)(\).*?\.SCD\()([^)]*)/$$1$$4$$3$$2/s' $< > $(POWERED_FAILS)/swapped.v
	! cmp -s $< $(POWERED_FAILS)/swapped.v
	! $(call check_powered_netlist,$(POWERED_FAILS)/swapped.v) > $(POWERED_FAILS)/swapped.log
	grep -F 'pins are joined otherwise than in the sign-off' $(POWERED_FAILS)/swapped.log
	sed '0,/^    \.VPB(VDD),$$/{//d}' $< > $(POWERED_FAILS)/open_well.v
	! cmp -s $< $(POWERED_FAILS)/open_well.v
	! $(call check_powered_netlist,$(POWERED_FAILS)/open_well.v) > $(POWERED_FAILS)/open_well.log
	grep -F '/VPB is on nothing, not VDD' $(POWERED_FAILS)/open_well.log
	@echo "PASS: the powered netlist check fails on a flop with its data and scan inputs swapped and on a cell with an open well pin"

# The committed views are copies of the built ones.
views-copy: $(HANDOFF)/pins.rst
	@mkdir -p $(PROJECT_ROOT)/views
	cp $(HANDOFF)/rae.lef $(HANDOFF_LIBERTY) $(PROJECT_ROOT)/views/

# The timing models of both modes against the sign-off's timing of the same ports: the routed block
# on the sign-off's parasitics with its constraints in numbers, the model in a wrapper and the routed
# block on the hand-off parasitics, both with the hand-off constraints, and a model written from the
# sign-off's parasitics. In mode shift every run also times the resets' recovery and removal.
COMPARE_WORK := $(HANDOFF_WORK)/compare
compare_model_func = $(1)/rae_$(2).lib
compare_model_shift = $(1)/rae_shift_$(2).lib
compare_sdc_func = $(HANDOFF)/rae_func_100_$(1).sdc
compare_sdc_shift = $(HANDOFF)/rae_shift_$(1).sdc

# $(call compare_corner,mode,corner)
define compare_corner
LIBS='$(CORNER_LIBS_$(role_$(2)))' DATABASE=$(HANDOFF_DATABASE) KEEP_NAMES=1 SPEF=$(SIGNOFF_PARASITICS)/$(2).spef \
    SDC=$(PROJECT_ROOT)/constraints/$(1).sdc MODE=$(1) CORNER=$(2) OUT=$(COMPARE_WORK)/signoff_$(1)_$(2).sdc \
    $(call run_layout,$(HANDOFF_SCRIPTS)/port_sdc.tcl,$(COMPARE_WORK)/signoff_$(1)_$(2).log)
$(call port_timing,$(1),$(2),DATABASE=$(HANDOFF_DATABASE) KEEP_NAMES=1 SPEF=$(SIGNOFF_PARASITICS)/$(2).spef,$(COMPARE_WORK)/signoff_$(1)_$(2).sdc,$(COMPARE_WORK)/signoff_$(1)_$(2).tsv)
$(call port_timing,$(1),$(2),MODEL=$(call compare_model_$(1),$(HANDOFF),$(2)) WRAPPER=$(HANDOFF_WORK)/wrapper.v,$(call compare_sdc_$(1),$(2)),$(COMPARE_WORK)/model_$(1)_$(2).tsv)
$(call port_timing,$(1),$(2),DATABASE=$(HANDOFF_DATABASE) SPEF=$(HANDOFF)/rae_$(2).spef,$(call compare_sdc_$(1),$(2)),$(COMPARE_WORK)/flat_$(1)_$(2).tsv)
$(call timing_model,$(1),$(2),$(SIGNOFF_PARASITICS)/$(2).spef,$(COMPARE_WORK)/signoff_model_$(1)_$(2),$(call compare_model_$(1),$(COMPARE_WORK)/signoff,$(2)),$(COMPARE_WORK)/signoff_$(1)_$(2).sdc,KEEP_NAMES=1)
$(call port_timing,$(1),$(2),MODEL=$(call compare_model_$(1),$(COMPARE_WORK)/signoff,$(2)) WRAPPER=$(HANDOFF_WORK)/wrapper.v,$(COMPARE_WORK)/signoff_$(1)_$(2).sdc,$(COMPARE_WORK)/model_signoff_$(1)_$(2).tsv)
endef

# The router's own extraction of the slow corner, from its database and from the DEF and with a
# wider reach and a deeper context for coupling, net by net beside the hand-off's and the sign-off's.
EXTRACTOR_WORK := $(HANDOFF_WORK)/extractors
EXTRACTOR_NETS := clknet_0_buf_clk clknet_0_core_clk bm_out_data[48]
EXTRACTOR_RUNS := router router_def router_reach router_depth

# $(call router_extraction,name,environment)
define router_extraction
LEFS='$(LAYOUT_LEFS)' DEF=$(HANDOFF_DEF) RULES=$(call extraction_rules,ss_100C_1v60) CORNER=ss_100C_1v60 \
    SPEF=$(EXTRACTOR_WORK)/$(1).spef $(2) $(call run_layout,$(HANDOFF_SCRIPTS)/extract.tcl,$(EXTRACTOR_WORK)/$(1).log)
endef

.PHONY: views-extractors
views-extractors: TOOL_THREADS := 4
views-extractors: $(HANDOFF)/rae_ss_100C_1v60.spef $(HANDOFF_SCRIPTS)/extract.tcl $(HANDOFF_SCRIPTS)/spef_nets.py
	@mkdir -p $(EXTRACTOR_WORK)
	$(call router_extraction,router,DATABASE=$(HANDOFF_DATABASE))
	$(call router_extraction,router_def,)
	$(call router_extraction,router_reach,DATABASE=$(HANDOFF_DATABASE) OPTIONS='-cc_model 10')
	$(call router_extraction,router_depth,DATABASE=$(HANDOFF_DATABASE) OPTIONS='-context_depth 5')
	python3 $(HANDOFF_SCRIPTS)/spef_nets.py --def $(HANDOFF_DEF) --nets $(EXTRACTOR_NETS) \
	    --spef $(foreach run,$(EXTRACTOR_RUNS),$(run)=$(EXTRACTOR_WORK)/$(run).spef) \
	    hand-off=$(HANDOFF)/rae_ss_100C_1v60.spef sign-off=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef \
	    --out $(EXTRACTOR_WORK)/nets.rst

# The comparison fails where a model gives any port more than 5 ps beyond the sign-off: more setup,
# hold, recovery or removal slack at an input, or at an output a later earliest or an earlier latest
# clock to output. The resets, scan_en and test_mode, which the constraints bound without clock
# latency, and the clock ports are listed with their figures and not judged.
# $(call compare_table,modes,reset modes,corners,runs,folder)
compare_table = python3 $(HANDOFF_SCRIPTS)/compare_ports.py table --modes $(1) --reset-modes $(2) --corners $(3) --runs $(4) \
    --out $(5)/ports.rst --summary $(5)/summary.rst --limit 5 --clocks $(HANDOFF_CLOCKS)

.PHONY: views-compare views-compare-fails
views-compare: TOOL_THREADS := 4
views-compare: $(HANDOFF)/pins.rst $(HANDOFF_SDC) $(HANDOFF_WORK)/wrapper.v $(HANDOFF_SCRIPTS)/port_timing.tcl $(HANDOFF_SCRIPTS)/compare_ports.py
	@mkdir -p $(COMPARE_WORK)/signoff
	$(call compare_corner,func,ss_100C_1v60)
	$(call compare_corner,func,tt_025C_1v80)
	$(call compare_corner,func,ff_n40C_1v95)
	$(call compare_corner,shift,ss_100C_1v60)
	$(call compare_corner,shift,tt_025C_1v80)
	$(call compare_corner,shift,ff_n40C_1v95)
	$(call compare_table,func shift,shift,$(HANDOFF_CORNERS),sign-off=$(COMPARE_WORK)/signoff_MODE_CORNER.tsv \
	    model=$(COMPARE_WORK)/model_MODE_CORNER.tsv flat=$(COMPARE_WORK)/flat_MODE_CORNER.tsv \
	    model-on-sign-off=$(COMPARE_WORK)/model_signoff_MODE_CORNER.tsv,$(COMPARE_WORK))

# The comparison must fail on the fast model with the hold arc of reg_req 20 ps smaller, where the
# model's port timing is missing and where a figure is no number. It takes the sign-off's port
# timing and the model's from make views-compare.
COMPARE_FAILS := $(HANDOFF_WORK)/compare_fails
compare_fails_runs = sign-off=$(COMPARE_WORK)/signoff_MODE_CORNER.tsv model=$(COMPARE_FAILS)/$(1)_MODE_CORNER.tsv

views-compare-fails: TOOL_THREADS := 4
views-compare-fails: $(HANDOFF)/rae_ff_n40C_1v95.lib $(HANDOFF_WORK)/wrapper.v $(COMPARE_WORK)/signoff_func_ff_n40C_1v95.tsv \
    $(COMPARE_WORK)/model_func_ff_n40C_1v95.tsv $(HANDOFF_SCRIPTS)/port_timing.tcl $(HANDOFF_SCRIPTS)/compare_ports.py
	@mkdir -p $(COMPARE_FAILS)
	perl -0777 -pe 's{(    pin\("reg_req"\) \{.*?timing_type : hold_rising;.*?\n      \}\n)}{$$1 =~ s/(?<=[",])(-?[\d.]+)(?=[",])/sprintf("%.5f", $$1 - 0.020)/ger}se' \
	    $< > $(COMPARE_FAILS)/rae_ff_n40C_1v95.lib
	! cmp -s $< $(COMPARE_FAILS)/rae_ff_n40C_1v95.lib
	$(call port_timing,func,ff_n40C_1v95,MODEL=$(COMPARE_FAILS)/rae_ff_n40C_1v95.lib WRAPPER=$(HANDOFF_WORK)/wrapper.v,$(call compare_sdc_func,ff_n40C_1v95),$(COMPARE_FAILS)/short_hold_func_ff_n40C_1v95.tsv)
	! $(call compare_table,func,,ff_n40C_1v95,$(call compare_fails_runs,short_hold),$(COMPARE_FAILS)) > $(COMPARE_FAILS)/short_hold.log
	grep -F 'FAIL: compare: reg_req, mode func, ff_n40C_1v95, hold slack:' $(COMPARE_FAILS)/short_hold.log
	! $(call compare_table,func,,ff_n40C_1v95,$(call compare_fails_runs,missing),$(COMPARE_FAILS)) > $(COMPARE_FAILS)/missing.log
	grep -F 'FAIL: compare: no port timing at $(COMPARE_FAILS)/missing_func_ff_n40C_1v95.tsv' $(COMPARE_FAILS)/missing.log
	sed 's/^\(reg_ack\toutput\t[^\t]*\t[^\t]*\t\)[^\t]*/\1none/' $(COMPARE_WORK)/model_func_ff_n40C_1v95.tsv > $(COMPARE_FAILS)/unread_func_ff_n40C_1v95.tsv
	! cmp -s $(COMPARE_WORK)/model_func_ff_n40C_1v95.tsv $(COMPARE_FAILS)/unread_func_ff_n40C_1v95.tsv
	! $(call compare_table,func,,ff_n40C_1v95,$(call compare_fails_runs,unread),$(COMPARE_FAILS)) > $(COMPARE_FAILS)/unread.log
	grep -F "column latest, holds 'none', which is no number" $(COMPARE_FAILS)/unread.log
	@echo "PASS: the comparison fails on a model with one hold arc 20 ps smaller, on missing port timing and on a figure that is no number"
