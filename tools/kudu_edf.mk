# top layout stages, read after tools.mk
# The top's stages also depend on its grid and trunk plan, so they get rules of their own ahead of the
# pattern rules.
KUDU_EDF_FLOW := $(LAYOUT_LIBRARY) flow/kudu_edf/setup.tcl constraints/kudu_edf.func.sdc
KUDU_PORT_VIEWS := build/kudu_port/kudu_port.lef build/kudu_port/kudu_port_ss.lib

build/kudu_edf/floorplan.stamp: build/kudu_edf/synth.v $(KUDU_PORT_VIEWS) tools-always
	$(call content_stamp,$< $(KUDU_PORT_VIEWS) $(KUDU_EDF_FLOW) flow/kudu_edf/floorplan.tcl flow/kudu_edf/grid.tcl flow/kudu_edf/trunk_plan.tcl,$(LAYPNR) -version)

build/kudu_edf/place.stamp: build/kudu_edf/floorplan.odb tools-always
	$(call content_stamp,$< $(KUDU_EDF_FLOW) flow/kudu_edf/place.tcl,$(LAYPNR) -version)

# After the tree, stages also read the partition's fast view, and the final stage its layout.
KUDU_PORT_FAST := build/kudu_port/kudu_port_ff.lib

build/kudu_edf/cts.stamp: build/kudu_edf/place.odb $(KUDU_PORT_VIEWS) $(KUDU_PORT_FAST) tools-always
	$(call content_stamp,$< $(KUDU_PORT_VIEWS) $(KUDU_PORT_FAST) $(KUDU_EDF_FLOW) flow/kudu_edf/trunk_plan.tcl flow/kudu_edf/cts.tcl,$(LAYPNR) -version)

build/kudu_edf/route.stamp: build/kudu_edf/cts.odb tools-always
	$(call content_stamp,$< $(KUDU_EDF_FLOW) flow/kudu_edf/route.tcl,$(LAYPNR) -version)

build/kudu_edf/eco.stamp: build/kudu_edf/route.odb tools-always
	$(call content_stamp,$< $(KUDU_EDF_FLOW) flow/kudu_edf/eco.tcl constraints/kudu_edf.shift.sdc,$(LAYPNR) -version)

build/kudu_edf/trim.stamp: build/kudu_edf/eco.odb tools-always
	$(call content_stamp,$< $(KUDU_EDF_FLOW) flow/hold_trim.tcl flow/kudu_edf/trim.tcl constraints/kudu_edf.shift.sdc,$(LAYPNR) -version)

build/kudu_edf/final.stamp: build/kudu_edf/trim.odb build/kudu_port/final.gds tools-always
	$(call content_stamp,$< build/kudu_port/final.gds $(KUDU_EDF_FLOW) flow/kudu_edf/final.tcl,$(LAYPNR) -version)

build/kudu_edf/groute.stamp: build/kudu_edf/place.odb tools-always
	$(call content_stamp,$< $(KUDU_EDF_FLOW) flow/kudu_edf/groute.tcl,$(LAYPNR) -version)

build/kudu_edf/groute.odb: build/kudu_edf/groute.stamp
	$(call run_layout,kudu_edf,groute)
	@grep -h "GRT-9038\|GRT-9011" $(@D)/groute.log

.PRECIOUS: build/kudu_edf/groute.stamp build/kudu_edf/groute.odb

.PHONY: groute-kudu_edf cts-kudu_edf route-kudu_edf final-kudu_edf
groute-kudu_edf: build/kudu_edf/groute.odb
cts-kudu_edf: build/kudu_edf/cts.odb
route-kudu_edf: build/kudu_edf/route.odb
final-kudu_edf: build/kudu_edf/final_slack.rpt

# hand-off views of the top, one session for each corner's timing view
build/kudu_edf/abstract.stamp: build/kudu_edf/final.odb tools-always
	$(call content_stamp,$< $(KUDU_EDF_FLOW) flow/kudu_edf/abstract.tcl,$(LAYPNR) -version)

EDF_VIEWS := build/kudu_edf/kudu_edf.lef $(foreach corner,ss tt ff,build/kudu_edf/kudu_edf_$(corner).lib)

define run_edf_view
	@echo "abstract of kudu_edf at $(1)"
	@CORNER=$(1) BLOCK_BUILD=$(@D) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/kudu_edf/abstract.tcl \
		> $(@D)/abstract_$(1).log 2>&1 || { grep -h "FLOW-FAIL\|ERROR\|Error" $(@D)/abstract_$(1).log | head -20; exit 1; }
endef

$(EDF_VIEWS) &: build/kudu_edf/abstract.stamp
	$(call run_edf_view,FF)
	$(call run_edf_view,TT)
	$(call run_edf_view,SS)

.PHONY: abstract-kudu_edf
abstract-kudu_edf: $(EDF_VIEWS)

# trunk plan against the built trunk, one session for each corner; TRUNK_STAGE=route once routed
# Each session also counts the gated share of core_clk flops, on a netlist that it writes from the same
# database, with the partition's routed netlist. Both corners run before the target fails, and a failed
# report is kept for reading but dated back, so that the next run makes it again.
TRUNK_STAGE ?= final
TRUNK_BUILD ?= build/kudu_edf
TRUNK_OUT ?= $(TRUNK_BUILD)
TRUNK_TARGETS ?= scripts/targets/levels.toml
TRUNK_PORT_NETLIST := build/kudu_port/final.v

define trunk_session
	CORNER=$(1) STAGE=$(TRUNK_STAGE) BLOCK_BUILD=$(TRUNK_BUILD) TRUNK_OUT=$(2) TARGETS=$(3) PIN_PLAN_PS="$(PIN_PLAN_PS)" \
	PYTHON="$(PYTHON)" PORT_NETLIST=$(TRUNK_PORT_NETLIST) GATING_LIBERTY="$(TARGET_LIBERTY)" \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/kudu_edf/trunk_report.tcl > $(2)/trunk_$(TRUNK_STAGE)_$(1).log 2>&1
endef

define run_trunk_report
	@mkdir -p $(TRUNK_OUT); status=0; for corner in SS FF; do \
		echo "trunk of kudu_edf at $$corner on $(TRUNK_STAGE)"; \
		$(call trunk_session,$$corner,$(TRUNK_OUT),$(TRUNK_TARGETS)) || status=1; \
		grep -hE "^(PASS|FAIL|REPORTED|FLOW-FAIL|ERROR|Error)" $(TRUNK_OUT)/trunk_$(TRUNK_STAGE)_$$corner.log; \
	done; [ $$status -eq 0 ] || touch -c -d @0 $(TRUNK_REPORTS); exit $$status
endef

TRUNK_REPORTS = $(foreach corner,ss ff,$(TRUNK_OUT)/trunk_$(TRUNK_STAGE)_$(corner).rpt)

$(TRUNK_REPORTS) &: $(TRUNK_BUILD)/$(TRUNK_STAGE).odb flow/kudu_edf/trunk_report.tcl flow/kudu_edf/trunk_plan.tcl $(KUDU_EDF_FLOW) \
		$(KUDU_PORT_FAST) $(TRUNK_PORT_NETLIST) scripts/gating.py $(TRUNK_TARGETS)
	$(run_trunk_report)

.PHONY: trunk-kudu_edf trunk-kudu_edf-fails
trunk-kudu_edf: $(TRUNK_REPORTS)

# the same report against tight targets, which must fail on the partition clock pins and the regions
trunk-kudu_edf-fails: build/kudu_edf/$(TRUNK_STAGE).odb
	@mkdir -p build/kudu_edf/trunk_fails
	@echo "expected to fail: trunk report at SS against tests/cases/levels_tight.toml"
	@if $(call trunk_session,SS,build/kudu_edf/trunk_fails,tests/cases/levels_tight.toml); then \
		echo "the trunk report passed tight targets"; exit 1; \
	else for reason in "partition clock pins" "top regions"; do \
		grep -hE "^FAIL $$reason" build/kudu_edf/trunk_fails/trunk_$(TRUNK_STAGE)_SS.log \
		|| { tail -5 build/kudu_edf/trunk_fails/trunk_$(TRUNK_STAGE)_SS.log; echo "failed without the expected reason: $$reason"; exit 1; }; \
	done; fi

# core_clk arrivals by tree and gate kind, and scan_clk at the partition pins, from the routed top, one
# session for each corner
define run_clock_report
	@echo "clocks of kudu_edf at $(1) on $(TRUNK_STAGE)"
	@CORNER=$(1) STAGE=$(TRUNK_STAGE) BLOCK_BUILD=$(TRUNK_BUILD) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/kudu_edf/clocks.tcl \
		> $(@D)/clocks_$(TRUNK_STAGE)_$(1).log 2>&1 || { grep -h "FLOW-FAIL\|ERROR\|Error" $(@D)/clocks_$(TRUNK_STAGE)_$(1).log | head -20; exit 1; }
endef

CLOCK_REPORTS = $(foreach corner,ss ff,$(TRUNK_BUILD)/clocks_$(TRUNK_STAGE)_$(corner).rpt)

$(CLOCK_REPORTS) &: $(TRUNK_BUILD)/$(TRUNK_STAGE).odb flow/kudu_edf/clocks.tcl flow/kudu_edf/clock_report.tcl flow/kudu_edf/trunk_plan.tcl $(KUDU_EDF_FLOW) $(KUDU_PORT_FAST)
	$(call run_clock_report,SS)
	$(call run_clock_report,FF)

.PHONY: clocks-kudu_edf
clocks-kudu_edf: $(CLOCK_REPORTS)
