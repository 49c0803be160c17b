# parasitics of the routed layout
# The layout tool's own extraction reads about 13% more wire capacitance than the one that the sign-off
# runs from the same rules, so the final timing takes its parasitics from OpenROAD instead.
OPENROAD ?= openroad

extract_lefs = $(if $(filter kudu_edf%,$(1)),$(TOP_LEFS),$(PORT_LEFS))

build/%/extract.stamp: build/%/final.odb tools-always
	$(call content_stamp,build/$*/final.def flow/extract.tcl $(call extract_lefs,$*),$(OPENROAD) -version)

build/%/final.spef: build/%/extract.stamp
	@echo "extraction of $*"
	@FLOW_HOME=$(FLOW_HOME) BLOCK_BUILD=$(@D) EXTRACT_LEFS="$(call extract_lefs,$*)" $(OPENROAD) -no_splash -no_init -threads $(FLOW_THREADS) \
		-exit flow/extract.tcl > $(@D)/extract.log 2>&1 || { grep -h "FLOW-FAIL\|ERROR\|Error" $(@D)/extract.log | head -20; exit 1; }

.PRECIOUS: build/%/extract.stamp build/%/final.spef
