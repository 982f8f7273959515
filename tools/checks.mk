POPPY ?= poppy
DFT_SEED ?= 1
DFT_THREADS ?= 4

# The simulator runs the reset bench on the RTL in four states, so every register starts unknown.
# $(call four_state_run,sources,top,cache)
four_state_run = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(DFT_SEED) \
	--threads 1 --build-threads $(DFT_THREADS) --cache $(3)

# The unit benches run the same way, with their own arguments after the options.
# $(call unit_run,sources,top,cache,arguments)
UNIT_SEED ?= 1
UNIT_THREADS ?= 4
unit_run = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(UNIT_SEED) \
	--threads 1 --build-threads $(UNIT_THREADS) --cache $(3) $(4)
