# reference RTL of earlier releases
# The side-by-side runs and the loop-step proof compare the current units with those of earlier
# releases. Copies of them are committed here, so that a checkout without history can run them,
# and this target writes them again from the history.
REFERENCE_RTL := tests/equivalence/reference

.PHONY: reference-rtl

# $(call reference_copy,commit,release,unit)
define reference_copy
{ echo "// release $(2)'s rtl/$(3).sv (commit $(1)), written by make reference-rtl"; git show $(1):rtl/$(3).sv; } \
    > $(REFERENCE_RTL)/$(3)_$(subst .,_,$(2)).sv
endef

reference-rtl:
	mkdir -p $(REFERENCE_RTL)
	$(call reference_copy,853a8dc,1.0.1,chan_state)
	$(call reference_copy,cce9ae5,1.1,chan_state)
	$(call reference_copy,cce9ae5,1.1,xtalk_cancel)
	$(call reference_copy,cce9ae5,1.1,lane_rx)
	$(call reference_copy,cce9ae5,1.1,lane_align)
