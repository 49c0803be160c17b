GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
FLOW_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS := $(foreach vt,RVT LVT,$(foreach group,INVBUF AO OA SIMPLE SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIB := $(ASAP7_LIB)/fakeram_256x64.lib
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

KUDU_COMMON_RTL ?= rtl/common/kudu_pkg.sv rtl/common/kudu_sync.sv rtl/common/kudu_reset_sync.sv rtl/common/kudu_clock_gate.sv
KUDU_PORT_RTL ?= $(KUDU_COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
KUDU_EDF_RTL ?= $(KUDU_COMMON_RTL) rtl/common/kudu_clock_mux.sv rtl/common/kudu_sram_256x64.sv \
	$(sort $(wildcard rtl/top/*.sv)) rtl/port/kudu_port.sv

block_rtl = $(if $(filter kudu_edf,$(1)),$(KUDU_EDF_RTL),$(KUDU_PORT_RTL))
block_clocks = $(if $(filter kudu_edf,$(1)),core_clk cfg_clk $(foreach n,0 1 2 3 4 5 6 7,pipe_clk_$(n)),core_clk pipe_clk)
block_libs = $(ASAP7_SS_LIBS) $(if $(filter kudu_edf,$(1)),$(SRAM_LIB))

# content stamps
# A stamp is rewritten only when the hash of its inputs, the tool's version or the thread count changes,
# so a stage reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ $(2); echo "threads $(FLOW_THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: tools-always
tools-always:

# synthesis
define run_synthesis
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	SYNTH_LIBS="$(ASAP7_SS_LIBS) $(3)" SYNTH_RTL="$(2)" SYNTH_BLACKBOXES="$(4)" SYNTH_SDC=constraints/$(1).func.sdc \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|slack" $(@D)/synth_results.txt
endef

build/kudu_port/synth.stamp: tools-always
	$(call content_stamp,$(KUDU_PORT_RTL) constraints/kudu_port.func.sdc tools/synth.tcl tools/tools.mk,$(GATESYN) --version)

build/kudu_port/synth.v: build/kudu_port/synth.stamp
	$(call run_synthesis,kudu_port,$(KUDU_PORT_RTL),,)

build/kudu_edf/synth.stamp: tools-always
	$(call content_stamp,$(KUDU_EDF_RTL) constraints/kudu_edf.func.sdc tools/synth.tcl tools/tools.mk,$(GATESYN) --version)

build/kudu_edf/synth.v: build/kudu_edf/synth.stamp
	$(call run_synthesis,kudu_edf,$(KUDU_EDF_RTL),$(SRAM_LIB),kudu_port)

# layout stages
# Each stage starts from the database of the one before and is rerun when that database, its own
# scripts or the constraints change.
LAYOUT_LIBRARY := flow/lib.tcl flow/spares.tcl tools/layout_hooks.tcl

define run_layout
	@echo "$(2) of $(1)"
	@BLOCK_BUILD=$(@D) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/$(1)/$(2).tcl > $(@D)/$(2).log 2>&1 \
	|| { grep -h "FLOW-FAIL\|ERROR\|Error" $(@D)/$(2).log | head -20; exit 1; }
endef

build/%/floorplan.stamp: build/%/synth.v tools-always
	$(call content_stamp,$< $(LAYOUT_LIBRARY) flow/$*/setup.tcl flow/$*/floorplan.tcl $(wildcard flow/$*/pins.lef) constraints/$*.func.sdc,$(LAYPNR) -version)

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call run_layout,$*,floorplan)

build/%/place.stamp: build/%/floorplan.odb tools-always
	$(call content_stamp,$< $(LAYOUT_LIBRARY) flow/$*/setup.tcl flow/$*/place.tcl constraints/$*.func.sdc,$(LAYPNR) -version)

build/%/place.odb: build/%/place.stamp
	$(call run_layout,$*,place)
	@cat $(@D)/place_slack.rpt

build/%/cts.stamp: build/%/place.odb tools-always
	$(call content_stamp,$< $(LAYOUT_LIBRARY) flow/$*/setup.tcl flow/$*/cts.tcl constraints/$*.func.sdc,$(LAYPNR) -version)

build/%/cts.odb: build/%/cts.stamp
	$(call run_layout,$*,cts)
	@cat $(@D)/cts_slack.rpt

build/%/route.stamp: build/%/cts.odb tools-always
	$(call content_stamp,$< $(LAYOUT_LIBRARY) flow/$*/setup.tcl flow/$*/route.tcl constraints/$*.func.sdc,$(LAYPNR) -version)

build/%/route.odb: build/%/route.stamp
	$(call run_layout,$*,route)
	@cat $(@D)/groute_slack.rpt

build/%/eco.stamp: build/%/route.odb tools-always
	$(call content_stamp,$< $(LAYOUT_LIBRARY) flow/$*/setup.tcl flow/$*/eco.tcl flow/hold_trim.tcl constraints/$*.shift.sdc,$(LAYPNR) -version)

build/%/eco.odb: build/%/eco.stamp
	$(call run_layout,$*,eco)

build/%/trim.stamp: build/%/eco.odb tools-always
	$(call content_stamp,$< $(LAYOUT_LIBRARY) flow/$*/setup.tcl flow/hold_trim.tcl flow/$*/trim.tcl flow/extract.tcl \
		constraints/$*.func.sdc constraints/$*.shift.sdc,$(LAYPNR) -version; $(OPENROAD) -version)

build/%/trim.odb: build/%/trim.stamp
	$(call run_layout,$*,trim)
	@grep -h "^trim: .* removed" $(@D)/trim.log

build/%/final.stamp: build/%/trim.odb tools-always
	$(call content_stamp,$< $(LAYOUT_LIBRARY) flow/$*/setup.tcl flow/$*/final.tcl constraints/$*.func.sdc,$(LAYPNR) -version)

build/%/final.odb: build/%/final.stamp
	$(call run_layout,$*,final)

# timing of the routed layout on the parasitics of flow/parasitics.mk, one session for each corner
# The top also reads the partition's timing views.
define run_report
	@echo "timing of $(1) at $(2)"
	@CORNER=$(2) BLOCK_BUILD=$(@D) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/$(1)/report.tcl > $(@D)/report_$(2).log 2>&1 \
	|| { grep -h "FLOW-FAIL\|ERROR\|Error" $(@D)/report_$(2).log | head -20; exit 1; }
endef

build/%/report.stamp: build/%/final.spef tools-always
	$(call content_stamp,$< build/$*/final.odb $(LAYOUT_LIBRARY) flow/$*/setup.tcl flow/$*/report.tcl constraints/$*.func.sdc \
		$(if $(filter kudu_edf,$*),build/kudu_port/kudu_port_ss.lib build/kudu_port/kudu_port_ff.lib),$(LAYPNR) -version)

build/%/final_slack.rpt: build/%/report.stamp
	$(call run_report,$*,SS)
	$(call run_report,$*,FF)
	@cat $@

.PRECIOUS: build/%/floorplan.stamp build/%/floorplan.odb build/%/place.stamp build/%/place.odb
.PRECIOUS: build/%/cts.stamp build/%/cts.odb build/%/route.stamp build/%/route.odb build/%/eco.stamp build/%/eco.odb build/%/trim.stamp build/%/trim.odb build/%/final.stamp build/%/final.odb
.PRECIOUS: build/%/report.stamp build/%/final_slack.rpt

# partition views for the top
# The views come from the routed partition. CI places the top on views of the placed partition, with
# PORT_VIEW_STAGE=place, because it routes nothing.
PORT_VIEW_STAGE ?= final

build/kudu_port/abstract.stamp: build/kudu_port/$(PORT_VIEW_STAGE).odb tools-always
	$(call content_stamp,$< $(LAYOUT_LIBRARY) flow/kudu_port/setup.tcl flow/kudu_port/abstract.tcl constraints/kudu_port.func.sdc,$(LAYPNR) -version)

PORT_VIEWS := build/kudu_port/kudu_port.lef $(foreach corner,ss tt ff,build/kudu_port/kudu_port_$(corner).lib)

# one session for each corner's view
define run_view
	@echo "abstract of kudu_port at $(1)"
	@CORNER=$(1) VIEW_STAGE=$(PORT_VIEW_STAGE) BLOCK_BUILD=$(@D) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/kudu_port/abstract.tcl \
		> $(@D)/abstract_$(1).log 2>&1 || { grep -h "FLOW-FAIL\|ERROR\|Error" $(@D)/abstract_$(1).log | head -20; exit 1; }
endef

$(PORT_VIEWS) &: build/kudu_port/abstract.stamp
	$(call run_view,FF)
	$(call run_view,TT)
	$(call run_view,SS)

# equivalence of the placed netlist with the RTL
# The reference and a copy of the netlist lose the scan outputs, and scan_en is held low, so the
# chains that the layout stitched play no part.
build/%/eqcheck/in/ref.v: build/%/place.odb tools/eqcheck_job.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "reference of $*"
	@$(GATESYN) ref --top $* $(foreach lib,$(call block_libs,$*),--lib $(lib)) --remove-port scan_out \
		--findings $(@D)/findings.txt -o $@ $(call block_rtl,$*) > $(@D)/ref.log 2>&1 || { tail -5 $(@D)/ref.log; exit 1; }
	@tclsh tools/eqcheck_job.tcl $* $(realpath build/$*)/eqcheck "$(call block_clocks,$*)" $(call block_libs,$*)

# eqcheck refuses a path through the build link, so it runs in the real folder
define run_eqcheck
	@echo "equivalence of $(1)"
	@cd $(realpath build/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 eqcheck.log; exit $$status
endef

# stage targets
.PHONY: synth-kudu_port floorplan-kudu_port place-kudu_port cts-kudu_port route-kudu_port final-kudu_port
.PHONY: abstract-kudu_port equivalence-kudu_port
.PHONY: synth-kudu_edf floorplan-kudu_edf place-kudu_edf
synth-kudu_port: build/kudu_port/synth.v
floorplan-kudu_port: build/kudu_port/floorplan.odb
place-kudu_port: build/kudu_port/place.odb
abstract-kudu_port: $(PORT_VIEWS)
equivalence-kudu_port: build/kudu_port/eqcheck/in/ref.v
	$(call run_eqcheck,kudu_port)
cts-kudu_port: build/kudu_port/cts.odb
route-kudu_port: build/kudu_port/route.odb
final-kudu_port: build/kudu_port/final_slack.rpt
synth-kudu_edf: build/kudu_edf/synth.v
floorplan-kudu_edf: build/kudu_edf/floorplan.odb
place-kudu_edf: build/kudu_edf/place.odb

# installed tools
# CI stops here when a tool is missing, since a check that cannot run must fail.
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) signoff verilator openroad yosys; do \
		command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
