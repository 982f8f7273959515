ifndef TOOLS_INCLUDED
TOOLS_INCLUDED := 1

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8

# The stock flow runs its layout steps in laypnr.
export OPENROAD_EXE := $(LAYPNR)

# synthesis
# $(call run_synthesis,top,sources,sdc,libs,lefs,netlist,folder)
define run_synthesis
mkdir -p $(7)/stages $(7)/reports
cd $(7) && SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' SYNTH_LEFS='$(5)' \
    SYNTH_OUT='$(6)' SYNTH_STAGES='$(7)/stages' SYNTH_REPORTS='$(7)/reports' SYNTH_THREADS=$(TOOL_THREADS) \
    $(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl > $(7)/synth.log 2>&1 || { tail -30 $(7)/synth.log; false; }
endef

# layout scripts outside the stock flow, which take their inputs from the environment
# $(call run_layout,script,log)
define run_layout
$(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); false; }
endef

# equivalence
# The checker refuses inputs behind a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
# The stages of the synthesis run that read the same RTL guide the proof.
# $(call run_equivalence,sources,netlist,folder[,synthesis folder])
define run_equivalence
rm -rf $(3) && mkdir -p $(3)/inputs
cd $$(realpath $(3)) && \
    $(GATESYN) ref --top rae $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
        --findings inputs/ref.findings -o inputs/ref.v $(1) > ref.log 2>&1 && \
    cp $(2) inputs/net.v && \
    cp $(word 1,$(SYNTH_LIBS)) inputs/cells.lib && \
    cp $(word 2,$(SYNTH_LIBS)) inputs/sram_256x32.lib && \
    cp $(word 3,$(SYNTH_LIBS)) inputs/sram_512x32.lib && \
    cp -r $(if $(4),$(4),$(SYNTH_WORK))/stages inputs/stages && \
    cp $(PROJECT_ROOT)/tools/equiv.yaml equiv.yaml && \
    $(EQCHECK) --config equiv.yaml > eqcheck.out 2>&1 || { tail -30 ref.log eqcheck.out; false; }
endef

# The result of a proof folder in plain words: equivalent from every power-up of the netlist (the
# project's job), equivalent after the reset (the job of two netlists), not equivalent, or no answer.
# $(call equivalence_result,folder)
equivalence_result = sed -n -e 's/.*Verdict: EQUIVALENT (exit 0).*certificate of mode replace.*/equivalent from every power-up of the netlist/p' \
    -e 's/.*Verdict: EQUIVALENT (exit 0).*certificate of mode reset.*/equivalent after the reset/p' \
    -e 's/.*Verdict: NOT-EQUIVALENT (exit 1).*/not equivalent/p' -e 's/.*Verdict: INCONCLUSIVE (exit 2).*/no answer/p' $(1)/eqcheck.out

# Two netlists of the same layout, where the second adds copies of registers, are compared in mode
# reset with every reset held for four cycles and test_mode and scan_en at 0. A copy has no
# partner in the RTL, and against the reference the checker found no relation between the
# registers within its 900 s budget, in modes replace, settled and reset. Against a netlist whose
# other registers keep their names, the copy is proved in seconds.
# $(call run_netlist_equivalence,golden netlist,candidate netlist,folder)
define run_netlist_equivalence
rm -rf $(3) && mkdir -p $(3)/inputs && cd $$(realpath $(3)) && \
    cp $(1) inputs/golden.v && \
    cp $(2) inputs/candidate.v && \
    cp $(word 1,$(SYNTH_LIBS)) inputs/cells.lib && \
    cp $(word 2,$(SYNTH_LIBS)) inputs/sram_256x32.lib && \
    cp $(word 3,$(SYNTH_LIBS)) inputs/sram_512x32.lib && \
    cp $(PROJECT_ROOT)/tools/equiv_netlists.yaml equiv.yaml && \
    $(EQCHECK) --config equiv.yaml > eqcheck.out 2>&1 || { tail -30 eqcheck.out; false; }
endef

endif
