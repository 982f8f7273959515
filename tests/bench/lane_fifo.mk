# the run clock_offset on faulty copies of the lane FIFO's read side
# An aligner that drains a disabled lane only after its stop must fail the three reads of LANE 1
# after the starts, and a receiver whose Gray read pointer jumps must fail read_pointer_steps.
LANE_FIFO_FAILS := $(BENCH_BUILD)/lane_fifo_fails

.PHONY: lane-fifo-fails

# $(call lane_fifo_sources,folder,receiver,aligner) and $(call lane_fifo_run,folder)
lane_fifo_sources = sed -e 's\#^rtl/lane_rx.sv$$\#$(2)\#' -e 's\#^rtl/lane_align.sv$$\#$(3)\#' $(BENCH_BUILD)/sources.f > $(1)/sources.f
lane_fifo_run = $(call simulator_run,$(1)/sources.f) +test=clock_offset > $(1)/simulation.log 2>&1

lane-fifo-fails: $(BENCH_BUILD)/sources.f
	rm -rf $(LANE_FIFO_FAILS) && mkdir -p $(LANE_FIFO_FAILS)/clean $(LANE_FIFO_FAILS)/drain_after_stop \
	    $(LANE_FIFO_FAILS)/read_pointer_jumps $(SIMULATOR_CACHE)
	cp rtl/lane_rx.sv rtl/lane_align.sv $(LANE_FIFO_FAILS)/clean/
	$(call lane_fifo_sources,$(LANE_FIFO_FAILS)/clean,$(LANE_FIFO_FAILS)/clean/lane_rx.sv,$(LANE_FIFO_FAILS)/clean/lane_align.sv)
	$(call lane_fifo_run,$(LANE_FIFO_FAILS)/clean) || { tail -n 12 $(LANE_FIFO_FAILS)/clean/simulation.log; false; }
	tail -n 1 $(LANE_FIFO_FAILS)/clean/simulation.log | grep '^BENCH PASS'

	sed -f tests/bench/drain_after_stop.sed $(LANE_FIFO_FAILS)/clean/lane_align.sv > $(LANE_FIFO_FAILS)/drain_after_stop/lane_align.sv
	! cmp -s $(LANE_FIFO_FAILS)/clean/lane_align.sv $(LANE_FIFO_FAILS)/drain_after_stop/lane_align.sv
	$(call lane_fifo_sources,$(LANE_FIFO_FAILS)/drain_after_stop,rtl/lane_rx.sv,$(LANE_FIFO_FAILS)/drain_after_stop/lane_align.sv)
	$(call lane_fifo_run,$(LANE_FIFO_FAILS)/drain_after_stop)
	tail -n 1 $(LANE_FIFO_FAILS)/drain_after_stop/simulation.log | grep '^BENCH FAIL'
	test $$(grep -c '^mismatch: register operation [0-9]* (read 0x009) .* expected reg_rdata 0012...., seen 000' \
	    $(LANE_FIFO_FAILS)/drain_after_stop/simulation.log) -eq 3

	sed -f tests/bench/read_pointer_jumps.sed $(LANE_FIFO_FAILS)/clean/lane_rx.sv > $(LANE_FIFO_FAILS)/read_pointer_jumps/lane_rx.sv
	! cmp -s $(LANE_FIFO_FAILS)/clean/lane_rx.sv $(LANE_FIFO_FAILS)/read_pointer_jumps/lane_rx.sv
	$(call lane_fifo_sources,$(LANE_FIFO_FAILS)/read_pointer_jumps,$(LANE_FIFO_FAILS)/read_pointer_jumps/lane_rx.sv,rtl/lane_align.sv)
	! $(call lane_fifo_run,$(LANE_FIFO_FAILS)/read_pointer_jumps)
	line=$$(grep -n '^  assert property (read_pointer_steps);$$' $(LANE_FIFO_FAILS)/read_pointer_jumps/lane_rx.sv | cut -d: -f1) \
	    && grep -i -m 1 "lane_rx.sv:$$line: .*assertion failed" $(LANE_FIFO_FAILS)/read_pointer_jumps/simulation.log
	@echo "PASS: clock_offset fails on the aligner that drains a disabled lane after its stop and on the jumping Gray read pointer, and passes on the copies"
