LOOP_STEP_WORK := build/equivalence/loop_step
LOOP_STEP_FAILS := build/equivalence/loop_step_fails
LOOP_STEP_BENCH := tests/equivalence/chan_state_tb.sv
LOOP_STEP_CYCLES ?= 200000

.PHONY: loop-step-side-by-side loop-step-side-by-side-fails

# release 1.1's channel state, renamed so that it can run beside the current one
$(LOOP_STEP_WORK)/chan_state_release_1_1.sv:
	mkdir -p $(LOOP_STEP_WORK)
	sed 's/^module chan_state #/module chan_state_release_1_1 #/' $(REFERENCE_RTL)/chan_state_1_1.sv > $@.tmp
	grep -q '^module chan_state_release_1_1 #' $@.tmp
	mv $@.tmp $@

# $(call loop_step_sources,folder,channel state) and $(call loop_step_run,folder,cache)
loop_step_sources = printf '%s\n' $(2) $(LOOP_STEP_WORK)/chan_state_release_1_1.sv $(LOOP_STEP_BENCH) > $(1)/sources.f
loop_step_run = $(call unit_run,$(1)/sources.f,chan_state_tb,$(2),+cycles=$(LOOP_STEP_CYCLES)) > $(1)/simulation.log 2>&1

loop-step-side-by-side: $(LOOP_STEP_WORK)/chan_state_release_1_1.sv
	$(call loop_step_sources,$(LOOP_STEP_WORK),rtl/chan_state.sv)
	$(call loop_step_run,$(LOOP_STEP_WORK),$(UNIT_WORK)/simulator_cache_loop_step) \
	    || { tail -n 12 $(LOOP_STEP_WORK)/simulation.log; false; }
	tail -n 4 $(LOOP_STEP_WORK)/simulation.log
	tail -n 1 $(LOOP_STEP_WORK)/simulation.log | grep -q '^PASS: loop step side by side'

# Each fault is a sed script on a copy of chan_state.sv, and its run must end on a mismatch.
define loop_step_fault
mkdir -p $(LOOP_STEP_FAILS)/$(1)
sed -f tests/equivalence/$(1).sed $(LOOP_STEP_FAILS)/clean/chan_state.sv > $(LOOP_STEP_FAILS)/$(1)/chan_state.sv
! cmp -s $(LOOP_STEP_FAILS)/clean/chan_state.sv $(LOOP_STEP_FAILS)/$(1)/chan_state.sv
$(call loop_step_sources,$(LOOP_STEP_FAILS)/$(1),$(LOOP_STEP_FAILS)/$(1)/chan_state.sv)
! $(call loop_step_run,$(LOOP_STEP_FAILS)/$(1),$(UNIT_WORK)/simulator_cache_loop_step_fails)
tail -n 1 $(LOOP_STEP_FAILS)/$(1)/simulation.log | grep '^FAIL: loop step side by side: '
endef

loop-step-side-by-side-fails: $(LOOP_STEP_WORK)/chan_state_release_1_1.sv
	rm -rf $(LOOP_STEP_FAILS) && mkdir -p $(LOOP_STEP_FAILS)/clean
	cp rtl/chan_state.sv $(LOOP_STEP_FAILS)/clean/chan_state.sv
	$(call loop_step_sources,$(LOOP_STEP_FAILS)/clean,$(LOOP_STEP_FAILS)/clean/chan_state.sv)
	$(call loop_step_run,$(LOOP_STEP_FAILS)/clean,$(UNIT_WORK)/simulator_cache_loop_step_fails) \
	    || { tail -n 12 $(LOOP_STEP_FAILS)/clean/simulation.log; false; }
	tail -n 1 $(LOOP_STEP_FAILS)/clean/simulation.log | grep '^PASS: loop step side by side'
	$(call loop_step_fault,loop_count_clear)
	$(call loop_step_fault,loop_count_read)
	$(call loop_step_fault,loop_low_byte_carry)
	$(call loop_step_fault,loop_stage_forward)
	@echo "PASS: the side-by-side run fails on each of four faults in a copy of chan_state.sv and passes on the copy"
