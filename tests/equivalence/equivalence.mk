LOOP_PROOF_WORK := build/equivalence/loop_proof
LOOP_PROOF_RESTRUCTURED := cce9ae5

.PHONY: loop-step-equivalence loop-step-equivalence-fails

# loop step of the channel state
# Release 1.0.1's channel state against release 1.1's restructure, which keeps every register and
# adds four. Release 1.2 stages the loop step and changes registers, so its channel state is run
# beside release 1.1's instead (loop-step-side-by-side).
$(LOOP_PROOF_WORK)/release/chan_state.sv: $(REFERENCE_RTL)/chan_state_1_0_1.sv
	mkdir -p $(@D)
	cp $< $@

$(LOOP_PROOF_WORK)/restructured/chan_state.sv: $(REFERENCE_RTL)/chan_state_1_1.sv
	mkdir -p $(@D)
	cp $< $@

loop-step-equivalence: $(LOOP_PROOF_WORK)/release/chan_state.sv $(LOOP_PROOF_WORK)/restructured/chan_state.sv
	@$(call unit_equivalence,$<,$(LOOP_PROOF_WORK)/restructured/chan_state.sv,chan_state,$(LOOP_PROOF_WORK)/proof)

# a phase-and-frequency sum off by one
LOOP_PROOF_FAULT := $(LOOP_PROOF_WORK)/drift_sum

loop-step-equivalence-fails: $(LOOP_PROOF_WORK)/release/chan_state.sv $(LOOP_PROOF_WORK)/restructured/chan_state.sv
	rm -rf $(LOOP_PROOF_FAULT) && mkdir -p $(LOOP_PROOF_FAULT)
	sed -f tests/equivalence/drift_sum.sed $(LOOP_PROOF_WORK)/restructured/chan_state.sv > $(LOOP_PROOF_FAULT)/chan_state.sv
	! cmp -s $(LOOP_PROOF_WORK)/restructured/chan_state.sv $(LOOP_PROOF_FAULT)/chan_state.sv
	@$(call unit_equivalence_differs,$<,$(LOOP_PROOF_FAULT)/chan_state.sv,chan_state,$(LOOP_PROOF_FAULT)/proof)
	@echo "PASS: the loop step's equivalence fails on a phase-and-frequency sum off by one"

# read address of the delay banks
# Release 1.1's engine against the same engine with release 1.2's read address alone, which keeps
# every register, for a descending and an ascending engine. It takes up to 40 minutes, so it runs
# outside CI (run grade-2).
READ_ADDRESS_WORK := build/equivalence/read_address
READ_ADDRESS_CHANGE := 1d57672
READ_ADDRESS_UNITS := sram_256x32 interp_coefficients chan_state xtalk_cancel
.PHONY: read-address-equivalence

# $(call read_address_sources,commit,engine,folder)
define read_address_sources
mkdir -p $(3)
for unit in $(READ_ADDRESS_UNITS); do git show $(LOOP_PROOF_RESTRUCTURED):rtl/$$unit.sv > $(3)/$$unit.sv || exit 1; done
git show $(1):rtl/interp_engine.sv | sed 's/parameter int ENGINE = 0/parameter int ENGINE = $(2)/' > $(3)/interp_engine.sv
endef

read_address_files = $(foreach unit,$(READ_ADDRESS_UNITS) interp_engine,$(1)/$(unit).sv)

# $(call read_address_proof,engine)
define read_address_proof
$(call read_address_sources,$(LOOP_PROOF_RESTRUCTURED),$(1),$(READ_ADDRESS_WORK)/$(1)/release)
$(call read_address_sources,$(READ_ADDRESS_CHANGE),$(1),$(READ_ADDRESS_WORK)/$(1)/change)
@$(call unit_equivalence,$(call read_address_files,$(READ_ADDRESS_WORK)/$(1)/release),$(call read_address_files,$(READ_ADDRESS_WORK)/$(1)/change),interp_engine,$(READ_ADDRESS_WORK)/$(1)/proof)
endef

read-address-equivalence: UNIT_PROOF_SECONDS := 2400
read-address-equivalence:
	$(call read_address_proof,0)
	$(call read_address_proof,1)
