# ECO 1 on the routed top of release 1.3, read after tools.mk and kudu_edf.mk
# The frozen design's stages stay as they are. The ECO synthesizes the patched sources only for the
# sign-off's comparison, and edits the routed top database in a build folder of its own.
ECO1_BUILD := build/kudu_edf_eco1
ECO1_START := build/kudu_edf/final.odb
ECO1_EDF_RTL := $(addprefix $(ECO1_SRC)/,$(KUDU_EDF_RTL))

$(ECO1_BUILD)/synth.stamp: $(ECO1_SRC)/applied.stamp tools-always
	$(call content_stamp,$(ECO1_EDF_RTL) constraints/kudu_edf.func.sdc tools/synth.tcl tools/tools.mk,$(GATESYN) --version)

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.stamp
	$(call run_synthesis,kudu_edf,$(ECO1_EDF_RTL),$(SRAM_LIB),kudu_port)

$(ECO1_BUILD)/final.stamp: $(ECO1_START) build/kudu_port/final.gds tools-always
	$(call content_stamp,$< build/kudu_port/final.gds $(KUDU_EDF_FLOW) flow/hold_trim.tcl flow/extract.tcl flow/kudu_edf/eco1.tcl,$(LAYPNR) -version; $(OPENROAD) -version)

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/final.stamp
	@echo "eco1 of kudu_edf"
	@ECO_START=$(ECO1_START) BLOCK_BUILD=$(@D) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/kudu_edf/eco1.tcl > $(@D)/eco1.log 2>&1 \
	|| { grep -h "FLOW-FAIL\|ERROR\|Error" $(@D)/eco1.log | head -20; exit 1; }
	@grep -h "^eco1: " $(@D)/eco1.log

$(ECO1_BUILD)/report.stamp: $(ECO1_BUILD)/final.spef tools-always
	$(call content_stamp,$< $(ECO1_BUILD)/final.odb $(KUDU_EDF_FLOW) flow/kudu_edf/report.tcl \
		build/kudu_port/kudu_port_ss.lib build/kudu_port/kudu_port_ff.lib,$(LAYPNR) -version)

$(ECO1_BUILD)/final_slack.rpt: $(ECO1_BUILD)/report.stamp
	$(call run_report,kudu_edf,SS)
	$(call run_report,kudu_edf,FF)
	@cat $@

.PRECIOUS: $(ECO1_BUILD)/synth.stamp $(ECO1_BUILD)/synth.v $(ECO1_BUILD)/final.stamp $(ECO1_BUILD)/final.odb
.PRECIOUS: $(ECO1_BUILD)/report.stamp $(ECO1_BUILD)/final_slack.rpt

.PHONY: eco1 synth-eco1
synth-eco1: $(ECO1_BUILD)/synth.v
eco1: $(ECO1_BUILD)/final_slack.rpt

# equivalence of the ECO netlist with the patched RTL
# The netlist keeps release 1.3's synthesis structure, so its hints come from that synthesis. Scan is held
# off, and the partitions are compared at their pins.
$(ECO1_BUILD)/eqcheck/in/ref.v: $(ECO1_BUILD)/final.odb $(ECO1_SRC)/applied.stamp tools/eqcheck_job.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "reference of kudu_edf from the patched RTL"
	@$(GATESYN) ref --top kudu_edf $(foreach lib,$(call block_libs,kudu_edf),--lib $(lib)) --blackbox kudu_port \
		--remove-port scan_out --findings $(@D)/findings.txt -o $@ $(ECO1_EDF_RTL) > $(@D)/ref.log 2>&1 || { tail -5 $(@D)/ref.log; exit 1; }
	@EQCHECK_NETLIST=$(ECO1_BUILD)/final.v EQCHECK_HINTS=build/kudu_edf/stages EQCHECK_CONSTANTS="scan_en: 0, scan_mode: 0" \
		tclsh tools/eqcheck_job.tcl kudu_edf $(realpath $(ECO1_BUILD))/eqcheck "$(call block_clocks,kudu_edf)" $(call block_libs,kudu_edf)

.PHONY: equivalence-eco1 equivalence-eco1-synth
equivalence-eco1: $(ECO1_BUILD)/eqcheck/in/ref.v
	$(call run_eqcheck,kudu_edf_eco1)

# the ECO netlist against the synthesis of the patched sources, register by register
$(ECO1_BUILD)/eqcheck_synthesis/job.yaml: $(ECO1_BUILD)/eqcheck/in/ref.v $(ECO1_BUILD)/synth.v tools/eqcheck_job.tcl
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@cp $(ECO1_BUILD)/eqcheck/in/ref.v.boxes $(@D)/in/
	@EQCHECK_NETLIST=$(ECO1_BUILD)/final.v EQCHECK_GOLDEN=$(ECO1_BUILD)/synth.v EQCHECK_CONSTANTS="scan_en: 0, scan_mode: 0" \
		tclsh tools/eqcheck_job.tcl kudu_edf $(realpath $(ECO1_BUILD))/eqcheck_synthesis "$(call block_clocks,kudu_edf)" $(call block_libs,kudu_edf)

equivalence-eco1-synth: $(ECO1_BUILD)/eqcheck_synthesis/job.yaml
	@echo "equivalence of kudu_edf_eco1 with the synthesis of the patched sources"
	@cd $(realpath $(ECO1_BUILD))/eqcheck_synthesis && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -3 eqcheck.log; exit $$status

# hand-off views of the ECO top, one session for each corner's timing view
$(ECO1_BUILD)/abstract.stamp: $(ECO1_BUILD)/final.odb tools-always
	$(call content_stamp,$< $(KUDU_EDF_FLOW) flow/kudu_edf/abstract.tcl,$(LAYPNR) -version)

ECO1_VIEWS := $(ECO1_BUILD)/kudu_edf.lef $(foreach corner,ss tt ff,$(ECO1_BUILD)/kudu_edf_$(corner).lib)

$(ECO1_VIEWS) &: $(ECO1_BUILD)/abstract.stamp
	$(call run_edf_view,FF)
	$(call run_edf_view,TT)
	$(call run_edf_view,SS)

.PHONY: abstract-eco1
abstract-eco1: $(ECO1_VIEWS)

# the same comparison against release 1.3's synthesis, whose release_gap resets to 32, must find a difference
.PHONY: equivalence-eco1-synth-fails
equivalence-eco1-synth-fails: $(ECO1_BUILD)/eqcheck/in/ref.v build/kudu_edf/synth.v tools/eqcheck_job.tcl
	@rm -rf $(ECO1_BUILD)/eqcheck_fails && mkdir -p $(ECO1_BUILD)/eqcheck_fails/in
	@cp $(ECO1_BUILD)/eqcheck/in/ref.v.boxes $(ECO1_BUILD)/eqcheck_fails/in/
	@EQCHECK_NETLIST=$(ECO1_BUILD)/final.v EQCHECK_GOLDEN=build/kudu_edf/synth.v EQCHECK_CONSTANTS="scan_en: 0, scan_mode: 0" \
		tclsh tools/eqcheck_job.tcl kudu_edf $(realpath $(ECO1_BUILD))/eqcheck_fails "$(call block_clocks,kudu_edf)" $(call block_libs,kudu_edf)
	@echo "expected to fail: the ECO netlist against release 1.3's synthesis"
	@cd $(realpath $(ECO1_BUILD))/eqcheck_fails && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -h "Verdict" eqcheck.log | cut -c1-300; \
	[ $$status -eq 1 ] || { echo "the comparison exits $$status, 1 (a difference) expected"; exit 1; }
