UNIT_WORK := build/units
LOOP_WORK := $(UNIT_WORK)/loop_saturation
LOOP_FAILS := $(UNIT_WORK)/loop_saturation_fails
LOOP_BENCH := tests/units/loop_saturation_tb.sv

.PHONY: loop-saturation loop-saturation-fails

# loop saturation of the channel state
# The generator writes no files when its stimulus misses a limit of F, so a failed run is made again.
$(LOOP_WORK)/stimulus.hex $(LOOP_WORK)/expected.hex &: tests/units/loop_saturation.py model/rae.py model/choices.py
	rm -f $(LOOP_WORK)/stimulus.hex $(LOOP_WORK)/expected.hex
	python3 tests/units/loop_saturation.py --out $(LOOP_WORK)

# $(call loop_saturation_run,folder,cache)
loop_saturation_run = $(call unit_run,$(1)/sources.f,loop_saturation_tb,$(2),+data=$(LOOP_WORK)) \
	> $(1)/simulation.log 2>&1

loop-saturation: $(LOOP_WORK)/expected.hex
	printf '%s\n' rtl/chan_state.sv $(LOOP_BENCH) > $(LOOP_WORK)/sources.f
	$(call loop_saturation_run,$(LOOP_WORK),$(UNIT_WORK)/simulator_cache) || { tail -n 12 $(LOOP_WORK)/simulation.log; false; }
	tail -n 3 $(LOOP_WORK)/simulation.log
	tail -n 1 $(LOOP_WORK)/simulation.log | grep -q '^PASS: loop saturation'

# Each mutant is a sed script on a copy of chan_state.sv, and its run must end on a mismatch.
define loop_saturation_mutant
mkdir -p $(LOOP_FAILS)/$(1)
sed -f tests/units/$(1).sed $(LOOP_FAILS)/clean/chan_state.sv > $(LOOP_FAILS)/$(1)/chan_state.sv
! cmp -s $(LOOP_FAILS)/clean/chan_state.sv $(LOOP_FAILS)/$(1)/chan_state.sv
printf '%s\n' $(LOOP_FAILS)/$(1)/chan_state.sv $(LOOP_BENCH) > $(LOOP_FAILS)/$(1)/sources.f
! $(call loop_saturation_run,$(LOOP_FAILS)/$(1),$(UNIT_WORK)/simulator_cache_fails)
tail -n 1 $(LOOP_FAILS)/$(1)/simulation.log | grep '^FAIL: loop saturation: '
endef

loop-saturation-fails: $(LOOP_WORK)/expected.hex
	rm -rf $(LOOP_FAILS) && mkdir -p $(LOOP_FAILS)/clean
	cp rtl/chan_state.sv $(LOOP_FAILS)/clean/chan_state.sv
	printf '%s\n' $(LOOP_FAILS)/clean/chan_state.sv $(LOOP_BENCH) > $(LOOP_FAILS)/clean/sources.f
	$(call loop_saturation_run,$(LOOP_FAILS)/clean,$(UNIT_WORK)/simulator_cache_fails) \
	    || { tail -n 12 $(LOOP_FAILS)/clean/simulation.log; false; }
	tail -n 1 $(LOOP_FAILS)/clean/simulation.log | grep '^PASS: loop saturation'
	$(call loop_saturation_mutant,phase_low_bit9)
	$(call loop_saturation_mutant,top_detect_bit19)
	$(call loop_saturation_mutant,phase_high_bit15)
	@echo "PASS: loop saturation fails on each of three mutants of chan_state.sv and passes on the copy"

# clock gates and copies of the tap store
TAP_WORK := $(UNIT_WORK)/tap_gates
TAP_FAILS := $(UNIT_WORK)/tap_gates_fails
TAP_SOURCES := rtl/clock_gate.sv rtl/sram_512x32.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/units/tap_gates_tb.sv

.PHONY: tap-gates tap-gates-fails

# $(call tap_gates_run,folder,cache)
tap_gates_run = $(call unit_run,$(1)/sources.f,tap_gates_tb,$(2)) > $(1)/simulation.log 2>&1

tap-gates:
	mkdir -p $(TAP_WORK)
	printf '%s\n' rtl/tap_store.sv $(TAP_SOURCES) > $(TAP_WORK)/sources.f
	$(call tap_gates_run,$(TAP_WORK),$(UNIT_WORK)/simulator_cache_tap_gates) || { tail -n 12 $(TAP_WORK)/simulation.log; false; }
	tail -n 3 $(TAP_WORK)/simulation.log
	tail -n 1 $(TAP_WORK)/simulation.log | grep -q '^PASS: tap gates'

# The mutant ties the enable of u_gate_a1 to 1 in a copy of tap_store.sv, and its run must end on a mismatch.
tap-gates-fails:
	rm -rf $(TAP_FAILS) && mkdir -p $(TAP_FAILS)/clean $(TAP_FAILS)/a1_open
	cp rtl/tap_store.sv $(TAP_FAILS)/clean/tap_store.sv
	printf '%s\n' $(TAP_FAILS)/clean/tap_store.sv $(TAP_SOURCES) > $(TAP_FAILS)/clean/sources.f
	$(call tap_gates_run,$(TAP_FAILS)/clean,$(UNIT_WORK)/simulator_cache_tap_gates_fails) \
	    || { tail -n 12 $(TAP_FAILS)/clean/simulation.log; false; }
	tail -n 1 $(TAP_FAILS)/clean/simulation.log | grep '^PASS: tap gates'
	sed -f tests/units/tap_gates_a1_open.sed $(TAP_FAILS)/clean/tap_store.sv > $(TAP_FAILS)/a1_open/tap_store.sv
	! cmp -s $(TAP_FAILS)/clean/tap_store.sv $(TAP_FAILS)/a1_open/tap_store.sv
	printf '%s\n' $(TAP_FAILS)/a1_open/tap_store.sv $(TAP_SOURCES) > $(TAP_FAILS)/a1_open/sources.f
	! $(call tap_gates_run,$(TAP_FAILS)/a1_open,$(UNIT_WORK)/simulator_cache_tap_gates_fails)
	tail -n 1 $(TAP_FAILS)/a1_open/simulation.log | grep '^FAIL: tap gates: .*bank A port 1: 1 clock edges, expected 0'
	@echo "PASS: tap gates fails on the mutant that holds bank A's port-1 gate open and passes on the copy"

# canceller against its formula
FORMULA_WORK := $(UNIT_WORK)/canceller_formula
FORMULA_FAILS := $(UNIT_WORK)/canceller_formula_fails
FORMULA_BENCH := tests/units/canceller_formula_tb.sv

.PHONY: canceller-formula canceller-formula-fails

# $(call canceller_formula_run,folder,cache)
canceller_formula_run = $(call unit_run,$(1)/sources.f,canceller_formula_tb,$(2)) > $(1)/simulation.log 2>&1

canceller-formula:
	mkdir -p $(FORMULA_WORK)
	printf '%s\n' rtl/xtalk_cancel.sv $(FORMULA_BENCH) > $(FORMULA_WORK)/sources.f
	$(call canceller_formula_run,$(FORMULA_WORK),$(UNIT_WORK)/simulator_cache_canceller_formula) \
	    || { tail -n 12 $(FORMULA_WORK)/simulation.log; false; }
	tail -n 4 $(FORMULA_WORK)/simulation.log
	tail -n 1 $(FORMULA_WORK)/simulation.log | grep -q '^PASS: canceller formula'

# Each mutant is a sed script on a copy of xtalk_cancel.sv, and its run must end on a mismatch at
# the channel that the mutant reaches.
# $(call canceller_formula_mutant,script,channel)
define canceller_formula_mutant
mkdir -p $(FORMULA_FAILS)/$(1)
sed -f tests/units/$(1).sed $(FORMULA_FAILS)/clean/xtalk_cancel.sv > $(FORMULA_FAILS)/$(1)/xtalk_cancel.sv
! cmp -s $(FORMULA_FAILS)/clean/xtalk_cancel.sv $(FORMULA_FAILS)/$(1)/xtalk_cancel.sv
printf '%s\n' $(FORMULA_FAILS)/$(1)/xtalk_cancel.sv $(FORMULA_BENCH) > $(FORMULA_FAILS)/$(1)/sources.f
! $(call canceller_formula_run,$(FORMULA_FAILS)/$(1),$(UNIT_WORK)/simulator_cache_canceller_formula_fails)
tail -n 1 $(FORMULA_FAILS)/$(1)/simulation.log | grep '^FAIL: canceller formula: .* channel $(2) period '
endef

canceller-formula-fails:
	rm -rf $(FORMULA_FAILS) && mkdir -p $(FORMULA_FAILS)/clean
	cp rtl/xtalk_cancel.sv $(FORMULA_FAILS)/clean/xtalk_cancel.sv
	printf '%s\n' $(FORMULA_FAILS)/clean/xtalk_cancel.sv $(FORMULA_BENCH) > $(FORMULA_FAILS)/clean/sources.f
	$(call canceller_formula_run,$(FORMULA_FAILS)/clean,$(UNIT_WORK)/simulator_cache_canceller_formula_fails) \
	    || { tail -n 12 $(FORMULA_FAILS)/clean/simulation.log; false; }
	tail -n 1 $(FORMULA_FAILS)/clean/simulation.log | grep '^PASS: canceller formula'
	$(call canceller_formula_mutant,last_visit_engine3,31)
	$(call canceller_formula_mutant,last_visit_engine0,0)
	@echo "PASS: canceller formula fails on the last visits of engines 3 and 0 without the port and passes on the copy"

# reset synchronizers and their bypass in test_mode
BYPASS_WORK := $(UNIT_WORK)/reset_bypass
BYPASS_FAILS := $(UNIT_WORK)/reset_bypass_fails
BYPASS_BENCH := tests/units/reset_bypass_tb.sv
BYPASS_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BYPASS_MODELS := $(sort $(wildcard tb/models/*.v))

.PHONY: reset-bypass reset-bypass-fails

# $(call reset_bypass_sources,folder,rtl) and $(call reset_bypass_run,folder,cache)
reset_bypass_sources = printf '%s\n' $(2) $(BYPASS_MODELS) $(BYPASS_BENCH) > $(1)/sources.f
reset_bypass_run = $(call unit_run,$(1)/sources.f,reset_bypass_tb,$(2)) > $(1)/simulation.log 2>&1

reset-bypass:
	mkdir -p $(BYPASS_WORK)
	$(call reset_bypass_sources,$(BYPASS_WORK),$(BYPASS_RTL))
	$(call reset_bypass_run,$(BYPASS_WORK),$(UNIT_WORK)/simulator_cache_reset_bypass) \
	    || { tail -n 12 $(BYPASS_WORK)/simulation.log; false; }
	tail -n 2 $(BYPASS_WORK)/simulation.log
	tail -n 1 $(BYPASS_WORK)/simulation.log | grep -q '^PASS: reset bypass'

# Each mutant is a sed script on a copy of one RTL file, and its run must end on the mismatch given.
# $(call reset_bypass_mutant,script,file,mismatch)
define reset_bypass_mutant
mkdir -p $(BYPASS_FAILS)/$(1)
sed -f tests/units/$(1).sed $(BYPASS_FAILS)/clean/$(2) > $(BYPASS_FAILS)/$(1)/$(2)
! cmp -s $(BYPASS_FAILS)/clean/$(2) $(BYPASS_FAILS)/$(1)/$(2)
$(call reset_bypass_sources,$(BYPASS_FAILS)/$(1),$(patsubst rtl/$(2),$(BYPASS_FAILS)/$(1)/$(2),$(BYPASS_RTL)))
! $(call reset_bypass_run,$(BYPASS_FAILS)/$(1),$(UNIT_WORK)/simulator_cache_reset_bypass_fails)
tail -n 1 $(BYPASS_FAILS)/$(1)/simulation.log | grep '^FAIL: reset bypass: .* first: .*$(3)'
endef

reset-bypass-fails:
	rm -rf $(BYPASS_FAILS) && mkdir -p $(BYPASS_FAILS)/clean
	cp $(BYPASS_RTL) $(BYPASS_FAILS)/clean/
	$(call reset_bypass_sources,$(BYPASS_FAILS)/clean,$(patsubst rtl/%,$(BYPASS_FAILS)/clean/%,$(BYPASS_RTL)))
	$(call reset_bypass_run,$(BYPASS_FAILS)/clean,$(UNIT_WORK)/simulator_cache_reset_bypass_fails) \
	    || { tail -n 12 $(BYPASS_FAILS)/clean/simulation.log; false; }
	tail -n 1 $(BYPASS_FAILS)/clean/simulation.log | grep '^PASS: reset bypass'
	$(call reset_bypass_mutant,lane1_without_bypass,rae.sv,lane 1. test_mode 1: reset of the logic 0)
	$(call reset_bypass_mutant,reset_one_stage,reset_sync.sv,test_mode 0: reset of the logic 1 at the first edge)
	@echo "PASS: reset bypass fails on lane 1 without the bypass and on a one-stage synchronizer and passes on the copies"
