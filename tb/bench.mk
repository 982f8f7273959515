BENCH_BUILD ?= build/bench
BENCH_DESIGN ?= design.json
BENCH_TOP = rae_tb
BENCH_JOBS ?= 4
BENCH_RUN_ARGS ?=
BENCH_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"].get("timescale") or "1ns/1ps")')

include tools/simulator.mk

# sources
# The design's files come from design.json, followed by the macro and clock gate models and the bench.
$(BENCH_BUILD)/sources.f: $(BENCH_DESIGN) tb/rae_tb.sv $(wildcard tb/models/*.v)
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + sys.argv[2:]))' \
		$(BENCH_DESIGN) $(sort $(wildcard tb/models/*.v)) tb/rae_tb.sv > $@

.PHONY: bench bench-simulator

# Verilator, built once
bench: $(BENCH_BUILD)/sources.f
	rm -rf $(BENCH_BUILD)/verilator
	mkdir -p $(BENCH_BUILD)/verilator/obj
	verilator --binary --timing --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--x-initial unique --x-assign unique -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_BUILD)/verilator/obj -o $(BENCH_TOP) -f $< > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| { grep -m 5 '%Error' $(BENCH_BUILD)/verilator.log; exit 1; }
	python3 tb/run_bench.py --design $(BENCH_DESIGN) --logs $(BENCH_BUILD)/verilator/logs --jobs $(BENCH_JOBS) \
		-- $(BENCH_BUILD)/verilator/obj/$(BENCH_TOP) $(BENCH_RUN_ARGS)

# the same runs in the simulator
bench-simulator: $(BENCH_BUILD)/sources.f
	mkdir -p $(SIMULATOR_CACHE)
	python3 tb/run_bench.py --design $(BENCH_DESIGN) --logs $(BENCH_BUILD)/simulator/logs --jobs $(BENCH_JOBS) \
		-- $(call simulator_run,$<)
