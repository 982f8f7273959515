POPPY ?= poppy
DFT_SEED ?= 1
DFT_THREADS ?= 4

# The simulator runs the reset bench on the RTL in four states, so every register starts unknown.
# $(call four_state_run,sources,top,cache)
four_state_run = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(DFT_SEED) \
	--threads 1 --build-threads $(DFT_THREADS) --cache $(3)

# The routed netlist runs with the kit's functional cell models, which get a unit delay on every flop
# and latch, so that a flop behind a longer branch of the clock tree still takes its neighbor's old value.
# $(call netlist_run,sources,top,cache)
netlist_run = $(POPPY) sim -f $(1) -DFUNCTIONAL -DUNIT_DELAY=\#1 --top $(2) --timescale 1ns/1ps --seed $(DFT_SEED) \
	--threads 1 --build-threads $(DFT_THREADS) --cache $(3)

# The unit benches run the same way, with their own arguments after the options.
# $(call unit_run,sources,top,cache,arguments)
UNIT_SEED ?= 1
UNIT_THREADS ?= 4
unit_run = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(UNIT_SEED) \
	--threads 1 --build-threads $(UNIT_THREADS) --cache $(3) $(4)

# unit equivalence
# Each side is synthesized alone and proved against its own RTL, and then the old netlist against
# the new one. Old and new RTL are not compared directly, because the checker found no relation
# between two unlike texts once their products and sums had become gates (tools/README.rst).
UNIT_LIBS = $(PDK_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach sram,$(SRAMS),$(PDK_SRAMS)/lib/$(sram)_TT_1p8V_25C.lib)
UNIT_CLOCK ?= clk
UNIT_RESET ?= rst_n
UNIT_PROOF_THREADS ?= 4
UNIT_PROOF_SECONDS ?= 300
comma := ,
unit_lib_options = $(foreach lib,$(UNIT_LIBS),--lib inputs/$(notdir $(lib)))
unit_lib_list = [$(subst ' ','$(comma) ',$(foreach lib,$(UNIT_LIBS),'inputs/$(notdir $(lib))'))]

# $(call unit_job,golden,candidate,top,more keys)
unit_job = printf '%s\n' "input_paths:" "  - $(1)" "  - $(2)" "verilog_design1_top: '$(3)'" \
	"verilog_design2_top: '$(3)'" "liberty_files: $(unit_lib_list)" "mode: reset" "reset: {$(UNIT_RESET): 0}" \
	"reset_cycles: 2" "golden_x: free" "clock: ['$(UNIT_CLOCK)']" "threads: $(UNIT_PROOF_THREADS)" \
	"budget_wall_s: $(UNIT_PROOF_SECONDS)" "report_json: 'equiv.json'" "log_file: 'equiv.log'" $(4) > job.yaml

# $(call unit_proof,what)
unit_proof = $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	&& echo "$(1): $$(grep -o 'Verdict: [A-Z]* (exit [0-9])' eqcheck.out)" \
	|| { tail -n 8 eqcheck.out; echo "FAIL: unit equivalence: $(1)"; false; }

# $(call unit_side,sources,top,folder,side)
define unit_side
mkdir -p $(3)/inputs && cd $$(realpath $(3)) && cp $(UNIT_LIBS) inputs/ \
    && UNIT_TOP=$(2) UNIT_SOURCES='$(1)' UNIT_LIBS='$(addprefix inputs/,$(notdir $(UNIT_LIBS)))' \
        UNIT_STAGES=inputs/stages UNIT_NETLIST=inputs/net.v UNIT_THREADS=$(UNIT_PROOF_THREADS) \
        $(GATESYN) $(PROJECT_ROOT)/tools/unit_synth.tcl > synth.log 2>&1 \
    && $(GATESYN) ref --top $(2) $(unit_lib_options) --findings inputs/ref.findings -o inputs/ref.v $(1) > ref.log 2>&1 \
    && $(call unit_job,['inputs/ref.v'$(comma) 'inputs/ref.v.boxes'],['inputs/net.v'$(comma) 'inputs/ref.v.boxes'],$(2),\
        "coarse_cells: true" "hints: ['inputs/stages']") \
    && $(call unit_proof,$(4) RTL against its netlist)
endef

# The new unit is the candidate, so it may hold registers that the old one lacks.
# $(call unit_equivalence,old sources,new sources,top,folder)
define unit_equivalence
rm -rf $(4) && mkdir -p $(4)/pair/inputs \
    && ( $(call unit_side,$(abspath $(1)),$(3),$(4)/old,old) ) \
    && ( $(call unit_side,$(abspath $(2)),$(3),$(4)/new,new) ) \
    && ( cd $$(realpath $(4)/pair) && cp ../old/inputs/net.v inputs/old.v && cp ../new/inputs/net.v inputs/new.v \
        && cp ../old/inputs/ref.v.boxes inputs/boxes && cp $(UNIT_LIBS) inputs/ \
        && $(call unit_job,['inputs/old.v'$(comma) 'inputs/boxes'],['inputs/new.v'$(comma) 'inputs/boxes'],$(3)) \
        && $(call unit_proof,old netlist against new) )
endef

# A fault in the new unit must leave each side equal to its own RTL and end the last run with a
# difference and its trace, not with a run that gives no answer.
# $(call unit_equivalence_differs,old sources,new sources,top,folder)
define unit_equivalence_differs
! ( $(call unit_equivalence,$(1),$(2),$(3),$(4)) ) \
    && grep -q 'Verdict: EQUIVALENT (exit 0)' $(4)/new/eqcheck.out \
    && grep -F 'Found difference for PO' $(4)/pair/eqcheck.out \
    && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(4)/pair/eqcheck.out \
    || { echo "FAIL: unit equivalence: no difference with a trace in $(4)"; false; }
endef
