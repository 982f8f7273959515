PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all model model-check ci ci-signoff ci-early checks signoff signoff-run clean

all: bench

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/spare_trial.mk
include tb/bench.mk
include tests/bench/lane_fifo.mk
include scripts/checks.mk
include tests/equivalence/lane_align.mk
include tests/units/units.mk
include tests/equivalence/reference.mk
include tests/equivalence/equivalence.mk
include tests/equivalence/canceller.mk
include tests/equivalence/chan_state.mk

# reference model and its generated bench runs at both grades
model:
	$(PYTHON) model/generate.py
	$(PYTHON) model/generate.py --grade 100

model-check:
	$(PYTHON) model/check_model.py
	! $(PYTHON) model/check_model.py --broken > build/model_check_broken.log 2>&1

# continuous integration: sources, bench, coverage and mutants, then the flow through global
# placement with its checks, equivalence and the early sign-off of the placed design
# Coverage and mutants run at the 80 MHz grade only, since the 100 MHz grade's cases make the same
# core_clk cycles. The flow, its bound and the early sign-off run at the 100 MHz grade, which binds.
ci-signoff:
	$(SIGNOFF) run signoff/rae.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci
	$(SIGNOFF) run signoff/rae_100.toml --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_100

ci-early: ci-flow
	$(SIGNOFF) run signoff/rae_100.toml --early build/flow/rae_global_place.def -j $(SIGNOFF_CORES) --out build/signoff/early

ci: model-check ci-signoff ci-flow floorplan-check floorplan-check-fails placed-checks-fails equivalence ci-early \
    reset-unknowns reset-unknowns-fails loop-saturation loop-saturation-fails tap-gates tap-gates-fails \
    canceller-formula canceller-formula-fails reset-bypass reset-bypass-fails lane-fifo-fails \
    loop-step-equivalence loop-step-equivalence-fails canceller-side-by-side canceller-side-by-side-fails \
    loop-step-side-by-side loop-step-side-by-side-fails lane-align-side-by-side lane-align-side-by-side-fails

# the project's own checks of the routed design
checks: layout-checks layout-checks-fail scan-shift scan-shift-fails reset-unknowns reset-unknowns-fails

# whole sign-off from a clean build: every stage to GDS, the command, then the own checks
# Both grades are signed off on the one layout, one after the other.
signoff-run:
	status=0; \
	$(SIGNOFF) run signoff/rae.toml -j $(SIGNOFF_CORES) --out build/signoff/rae $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/rae_100.toml -j $(SIGNOFF_CORES) --out build/signoff/rae_100 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# The views are built before the command runs, since it compares them with the committed ones. The
# own checks and the rest of the hand-off run even where the command fails, and the target then
# fails.
signoff: signoff-layout
	status=0; $(MAKE) -k layout-checks layout-checks-fail || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k signoff-clocks scan-shift scan-shift-fails reset-unknowns reset-unknowns-fails || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
