# Poppy runs the bench in four states. It compiles and simulates in one call, and keeps its work in the cache
# folder, so later runs of the same sources start sooner.
SIMULATOR_SEED ?= 1
SIMULATOR_THREADS ?= 1
SIMULATOR_CACHE = $(BENCH_BUILD)/simulator/cache

simulator_run = poppy sim -f $(1) --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) --seed $(SIMULATOR_SEED) \
	--threads $(SIMULATOR_THREADS) --build-threads $(SIMULATOR_THREADS) --cache $(SIMULATOR_CACHE)
