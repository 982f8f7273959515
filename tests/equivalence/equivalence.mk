LOOP_STEP_WORK := build/equivalence/loop_step
LOOP_STEP_RELEASE := 853a8dc
LOOP_STEP_RESTRUCTURED := cce9ae5

.PHONY: loop-step-equivalence loop-step-equivalence-fails

# loop step of the channel state
# Release 1.0.1's channel state against release 1.1's restructure, which keeps every register and
# adds four. Release 1.2 stages the loop step and changes registers, so its channel state is run
# beside release 1.1's instead (loop-step-side-by-side).
$(LOOP_STEP_WORK)/release/chan_state.sv:
	mkdir -p $(@D)
	git show $(LOOP_STEP_RELEASE):rtl/chan_state.sv > $@.new && mv $@.new $@

$(LOOP_STEP_WORK)/restructured/chan_state.sv:
	mkdir -p $(@D)
	git show $(LOOP_STEP_RESTRUCTURED):rtl/chan_state.sv > $@.new && mv $@.new $@

loop-step-equivalence: $(LOOP_STEP_WORK)/release/chan_state.sv $(LOOP_STEP_WORK)/restructured/chan_state.sv
	@$(call unit_equivalence,$<,$(LOOP_STEP_WORK)/restructured/chan_state.sv,chan_state,$(LOOP_STEP_WORK)/proof)

# a phase-and-frequency sum off by one
LOOP_STEP_FAULT := $(LOOP_STEP_WORK)/drift_sum

loop-step-equivalence-fails: $(LOOP_STEP_WORK)/release/chan_state.sv $(LOOP_STEP_WORK)/restructured/chan_state.sv
	rm -rf $(LOOP_STEP_FAULT) && mkdir -p $(LOOP_STEP_FAULT)
	sed -f tests/equivalence/drift_sum.sed $(LOOP_STEP_WORK)/restructured/chan_state.sv > $(LOOP_STEP_FAULT)/chan_state.sv
	! cmp -s $(LOOP_STEP_WORK)/restructured/chan_state.sv $(LOOP_STEP_FAULT)/chan_state.sv
	@$(call unit_equivalence_differs,$<,$(LOOP_STEP_FAULT)/chan_state.sv,chan_state,$(LOOP_STEP_FAULT)/proof)
	@echo "PASS: the loop step's equivalence fails on a phase-and-frequency sum off by one"
