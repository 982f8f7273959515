LANE_ALIGN_WORK := build/equivalence/lane_align
LANE_ALIGN_FAILS := build/equivalence/lane_align_fails
LANE_ALIGN_BENCH := tests/equivalence/lane_align_tb.sv
LANE_ALIGN_CYCLES ?= 400000

.PHONY: lane-align-side-by-side lane-align-side-by-side-fails

# release 1.1's lane receiver and aligner, renamed so that they can run beside the current ones
# Release 1.1 drained a disabled lane only from the cycle after its stop, and a word that arrived
# just after the stop could then be dropped. Its copy is drained in the slot 0 of the stop as well,
# so that this rule is the one difference allowed. The current receiver's Gray read pointer steps
# behind the read position, which no compared output shows.
$(LANE_ALIGN_WORK)/release_1_1.sv: tests/equivalence/lane_align.mk tests/equivalence/reference/lane_rx_1_1.sv \
    tests/equivalence/reference/lane_align_1_1.sv
	mkdir -p $(LANE_ALIGN_WORK)
	sed 's/^module lane_rx #/module lane_rx_release #/' $(REFERENCE_RTL)/lane_rx_1_1.sv > $@.tmp
	sed -e 's/^module lane_align (/module lane_align_release (/' \
	    -e 's/^  assign drain = (~lane_running & ~lane_enable) | overflow_event;$$/  assign drain = (~lane_enable \& (~lane_running | {4{slot_zero}})) | overflow_event;/' \
	    $(REFERENCE_RTL)/lane_align_1_1.sv >> $@.tmp
	grep -q '^module lane_rx_release #' $@.tmp
	grep -q '^module lane_align_release (' $@.tmp
	grep -q '^  assign drain = (~lane_enable & (~lane_running | {4{slot_zero}})) | overflow_event;$$' $@.tmp
	mv $@.tmp $@

# $(call lane_align_sources,folder,receiver,aligner) and $(call lane_align_run,folder,cache)
lane_align_sources = printf '%s\n' rtl/sync_2ff.sv rtl/reset_sync.sv $(2) $(3) $(LANE_ALIGN_WORK)/release_1_1.sv \
	$(LANE_ALIGN_BENCH) > $(1)/sources.f
lane_align_run = $(call unit_run,$(1)/sources.f,lane_align_tb,$(2),+cycles=$(LANE_ALIGN_CYCLES)) > $(1)/simulation.log 2>&1

lane-align-side-by-side: $(LANE_ALIGN_WORK)/release_1_1.sv
	$(call lane_align_sources,$(LANE_ALIGN_WORK),rtl/lane_rx.sv,rtl/lane_align.sv)
	$(call lane_align_run,$(LANE_ALIGN_WORK),$(UNIT_WORK)/simulator_cache_lane_align) \
	    || { tail -n 12 $(LANE_ALIGN_WORK)/simulation.log; false; }
	tail -n 3 $(LANE_ALIGN_WORK)/simulation.log
	tail -n 1 $(LANE_ALIGN_WORK)/simulation.log | grep -q '^PASS: lane aligner side by side'

# Each fault is a sed script on a copy of lane_rx.sv and lane_align.sv, and its run must end on a
# mismatch.
define lane_align_fault
mkdir -p $(LANE_ALIGN_FAILS)/$(1)
sed -f tests/equivalence/$(1).sed $(LANE_ALIGN_FAILS)/clean/lane_rx.sv > $(LANE_ALIGN_FAILS)/$(1)/lane_rx.sv
sed -f tests/equivalence/$(1).sed $(LANE_ALIGN_FAILS)/clean/lane_align.sv > $(LANE_ALIGN_FAILS)/$(1)/lane_align.sv
! { cmp -s $(LANE_ALIGN_FAILS)/clean/lane_rx.sv $(LANE_ALIGN_FAILS)/$(1)/lane_rx.sv \
    && cmp -s $(LANE_ALIGN_FAILS)/clean/lane_align.sv $(LANE_ALIGN_FAILS)/$(1)/lane_align.sv; }
$(call lane_align_sources,$(LANE_ALIGN_FAILS)/$(1),$(LANE_ALIGN_FAILS)/$(1)/lane_rx.sv,$(LANE_ALIGN_FAILS)/$(1)/lane_align.sv)
! $(call lane_align_run,$(LANE_ALIGN_FAILS)/$(1),$(UNIT_WORK)/simulator_cache_lane_align_fails)
tail -n 1 $(LANE_ALIGN_FAILS)/$(1)/simulation.log | grep '^FAIL: lane aligner side by side: '
endef

lane-align-side-by-side-fails: $(LANE_ALIGN_WORK)/release_1_1.sv
	rm -rf $(LANE_ALIGN_FAILS) && mkdir -p $(LANE_ALIGN_FAILS)/clean
	cp rtl/lane_rx.sv rtl/lane_align.sv $(LANE_ALIGN_FAILS)/clean/
	$(call lane_align_sources,$(LANE_ALIGN_FAILS)/clean,$(LANE_ALIGN_FAILS)/clean/lane_rx.sv,$(LANE_ALIGN_FAILS)/clean/lane_align.sv)
	$(call lane_align_run,$(LANE_ALIGN_FAILS)/clean,$(UNIT_WORK)/simulator_cache_lane_align_fails) \
	    || { tail -n 12 $(LANE_ALIGN_FAILS)/clean/simulation.log; false; }
	tail -n 1 $(LANE_ALIGN_FAILS)/clean/simulation.log | grep '^PASS: lane aligner side by side'
	$(call lane_align_fault,lane_word_slot_one)
	$(call lane_align_fault,lane_start_newest)
	@echo "PASS: the side-by-side run fails on each of two faults in copies of lane_rx.sv and lane_align.sv and passes on the copies"
