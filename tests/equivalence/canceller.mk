CANCELLER_WORK := build/equivalence/canceller
CANCELLER_FAILS := build/equivalence/canceller_fails
CANCELLER_BENCH := tests/equivalence/canceller_tb.sv
CANCELLER_CYCLES ?= 200000

.PHONY: canceller-side-by-side canceller-side-by-side-fails

# release 1.1's canceller, renamed so that it can run beside the current one
$(CANCELLER_WORK)/xtalk_cancel_release_1_1.sv:
	mkdir -p $(CANCELLER_WORK)
	sed 's/^module xtalk_cancel #/module xtalk_cancel_release_1_1 #/' $(REFERENCE_RTL)/xtalk_cancel_1_1.sv > $@.tmp
	grep -q '^module xtalk_cancel_release_1_1 #' $@.tmp
	mv $@.tmp $@

# $(call canceller_sources,folder,canceller) and $(call canceller_run,folder,cache)
canceller_sources = printf '%s\n' $(2) $(CANCELLER_WORK)/xtalk_cancel_release_1_1.sv $(CANCELLER_BENCH) > $(1)/sources.f
canceller_run = $(call unit_run,$(1)/sources.f,canceller_tb,$(2),+cycles=$(CANCELLER_CYCLES)) > $(1)/simulation.log 2>&1

canceller-side-by-side: $(CANCELLER_WORK)/xtalk_cancel_release_1_1.sv
	$(call canceller_sources,$(CANCELLER_WORK),rtl/xtalk_cancel.sv)
	$(call canceller_run,$(CANCELLER_WORK),$(UNIT_WORK)/simulator_cache_canceller) \
	    || { tail -n 12 $(CANCELLER_WORK)/simulation.log; false; }
	tail -n 3 $(CANCELLER_WORK)/simulation.log
	tail -n 1 $(CANCELLER_WORK)/simulation.log | grep -q '^PASS: canceller side by side'

# Each fault is a sed script on a copy of xtalk_cancel.sv, and its run must end on a mismatch.
define canceller_fault
mkdir -p $(CANCELLER_FAILS)/$(1)
sed -f tests/equivalence/$(1).sed $(CANCELLER_FAILS)/clean/xtalk_cancel.sv > $(CANCELLER_FAILS)/$(1)/xtalk_cancel.sv
! cmp -s $(CANCELLER_FAILS)/clean/xtalk_cancel.sv $(CANCELLER_FAILS)/$(1)/xtalk_cancel.sv
$(call canceller_sources,$(CANCELLER_FAILS)/$(1),$(CANCELLER_FAILS)/$(1)/xtalk_cancel.sv)
! $(call canceller_run,$(CANCELLER_FAILS)/$(1),$(UNIT_WORK)/simulator_cache_canceller_fails)
tail -n 1 $(CANCELLER_FAILS)/$(1)/simulation.log | grep '^FAIL: canceller side by side: '
endef

canceller-side-by-side-fails: $(CANCELLER_WORK)/xtalk_cancel_release_1_1.sv
	rm -rf $(CANCELLER_FAILS) && mkdir -p $(CANCELLER_FAILS)/clean
	cp rtl/xtalk_cancel.sv $(CANCELLER_FAILS)/clean/xtalk_cancel.sv
	$(call canceller_sources,$(CANCELLER_FAILS)/clean,$(CANCELLER_FAILS)/clean/xtalk_cancel.sv)
	$(call canceller_run,$(CANCELLER_FAILS)/clean,$(UNIT_WORK)/simulator_cache_canceller_fails) \
	    || { tail -n 12 $(CANCELLER_FAILS)/clean/simulation.log; false; }
	tail -n 1 $(CANCELLER_FAILS)/clean/simulation.log | grep '^PASS: canceller side by side'
	$(call canceller_fault,canceller_first_prev)
	$(call canceller_fault,canceller_bias)
	$(call canceller_fault,canceller_last_never)
	@echo "PASS: the side-by-side run fails on each of three faults in a copy of xtalk_cancel.sv and passes on the copy"
