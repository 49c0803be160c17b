# clock, gating, threshold voltage and flat timing targets over both levels, read after tools.mk
TARGETS_OUT ?= build/targets
TARGETS_FILE ?= scripts/targets/levels.toml
TARGETS_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

# inputs
# Netlists and parasitics are those of the sign-off runs. CORNER in a path stands for SS or FF, and in the
# partition's timing view for ss or ff.
SIGNOFF_OUT ?= build/signoff
TOP_NETLIST ?= $(SIGNOFF_OUT)/kudu_edf/layout/final.v
PORT_NETLIST ?= $(SIGNOFF_OUT)/kudu_port/layout/final.v
TOP_SPEF ?= $(SIGNOFF_OUT)/kudu_edf/parasitics/CORNER.spef
PORT_SPEF ?= $(SIGNOFF_OUT)/kudu_port/parasitics/CORNER.spef
PORT_VIEW ?= build/kudu_port/kudu_port_CORNER.lib

# The partition clock pins are held to the planned arrival from the port, until the trunk plan gives its own.
PIN_PLAN_PS ?= 250
PIN_PLAN_SOURCE ?= doc/specification.rst, Clock tree and gating

# trial inputs
# Before the sign-off runs, parasitics estimated from the placement of each level's clock-tree database
# stand in for the extracted ones, one file for both corners. make targets-trial writes them, and
# TRIAL=1 points the targets at them.
TRIAL_TOP_DATABASE ?= build/kudu_edf/cts.odb
TRIAL_PORT_DATABASE ?= build/kudu_port/cts.odb
TRIAL_CLOCK_LAYER ?= M5
TRIAL_OUT = $(TARGETS_OUT)/trial
ifeq ($(TRIAL),1)
TOP_NETLIST = $(TRIAL_OUT)/kudu_edf.v
PORT_NETLIST = $(TRIAL_OUT)/kudu_port.v
TOP_SPEF = $(TRIAL_OUT)/kudu_edf.spef
PORT_SPEF = $(TRIAL_OUT)/kudu_port.spef
endif

define estimate_level
	@mkdir -p $(TRIAL_OUT)
	@echo "estimated parasitics of $(1) from $(2)"
	@DATABASE=$(2) SPEF=$(TRIAL_OUT)/$(1).spef NETLIST=$(TRIAL_OUT)/$(1).v CLOCK_WIRE_LAYER=$(TRIAL_CLOCK_LAYER) $(3) \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit scripts/estimate_parasitics.tcl > $(TRIAL_OUT)/$(1)_estimate.log 2>&1 \
	|| { grep -h "FLOW-FAIL\|ERROR\|Error" $(TRIAL_OUT)/$(1)_estimate.log | head -20; exit 1; }
endef

# The databases are no prerequisites, so that a trial never starts a flow stage.
.PHONY: targets-trial
targets-trial:
	$(call estimate_level,kudu_port,$(TRIAL_PORT_DATABASE),PORT_VIEW=)
	$(call estimate_level,kudu_edf,$(TRIAL_TOP_DATABASE),PORT_VIEW=$(subst CORNER,ss,$(PORT_VIEW)))

TARGET_LIBERTY := $(foreach group,INVBUF AO OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(wildcard $(SRAM_LIB))

# one timing session: script, corner, mode, targets file and any input given otherwise
# The corner may be a shell variable of a loop, so the partition view's name is made by the shell.
define targets_session
	( mkdir -p $(TARGETS_OUT) && log=$(TARGETS_OUT)/$(1)_$(2)_$(3).log && \
	CORNER=$(2) MODE=$(3) TARGETS=$(strip $(4)) REPORTS=$(TARGETS_OUT) TOP_NETLIST=$(TOP_NETLIST) PORT_NETLIST=$(PORT_NETLIST) \
	TOP_SPEF=$(subst CORNER,$(2),$(TOP_SPEF)) PORT_SPEF=$(subst CORNER,$(2),$(PORT_SPEF)) \
	PORT_VIEW=$(subst CORNER,$$(echo $(2) | tr A-Z a-z),$(PORT_VIEW)) \
	PIN_PLAN_PS="$(PIN_PLAN_PS)" PIN_PLAN_SOURCE="$(PIN_PLAN_SOURCE)" $(strip $(5)) \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit scripts/$(1).tcl > $$log 2>&1; status=$$?; \
	grep -hE '^(level|top |u_port|both|plan:|parasitics:|setup |hold |PASS|FAIL|REPORTED|FLOW-FAIL)' $$log; \
	[ $$status -eq 0 ] || echo "$(1) at $(2) in $(3) mode exits $$status, see $$log"; exit $$status )
endef

gating_check = $(TARGETS_PYTHON) scripts/gating.py --top $(1) --block $(2) --liberty $(TARGET_LIBERTY) --targets $(3)
slvt_check = $(TARGETS_PYTHON) scripts/slvt.py --top $(1) --block $(2) --targets $(3)

# every corner of a timing script, and every mode too for flat timing, each in a session of its own
corner_sessions = ( status=0; for corner in SS FF; do \
	$(call targets_session,$(1),$${corner},func,$(2)) || status=1; done; exit $$status )
mode_sessions = ( status=0; for mode in func shift; do for corner in SS FF; do \
	$(call targets_session,$(1),$${corner},$${mode},$(2)) || status=1; done; done; exit $$status )

.PHONY: targets targets-gating targets-slvt targets-clock targets-pins targets-flat targets-fails

targets:
	@status=0; \
	$(call gating_check,$(TOP_NETLIST),$(PORT_NETLIST),$(TARGETS_FILE)) || status=1; \
	$(call slvt_check,$(TOP_NETLIST),$(PORT_NETLIST),$(TARGETS_FILE)) || status=1; \
	$(call corner_sessions,clock_targets,$(TARGETS_FILE)) || status=1; \
	$(call corner_sessions,clock_pins,$(TARGETS_FILE)) || status=1; \
	$(call mode_sessions,flat_timing,$(TARGETS_FILE)) || status=1; \
	exit $$status

targets-gating:
	@$(call gating_check,$(TOP_NETLIST),$(PORT_NETLIST),$(TARGETS_FILE))

targets-slvt:
	@$(call slvt_check,$(TOP_NETLIST),$(PORT_NETLIST),$(TARGETS_FILE))

targets-clock:
	@$(call corner_sessions,clock_targets,$(TARGETS_FILE))

targets-pins:
	@$(call corner_sessions,clock_pins,$(TARGETS_FILE))

targets-flat:
	@$(call mode_sessions,flat_timing,$(TARGETS_FILE))

# the same checks on wrong inputs, each of which must fail for the reason given
# The netlist checks first pass on the right small case, to show that they can.
define expect_failure
	@echo "expected to fail: $(1)"
	@if $(2) > $(TARGETS_OUT)/expected_failure.log 2>&1; then \
		cat $(TARGETS_OUT)/expected_failure.log; echo "passed a wrong input: $(1)"; exit 1; \
	else grep -hE '$(3)' $(TARGETS_OUT)/expected_failure.log || { cat $(TARGETS_OUT)/expected_failure.log; \
		echo "failed without the expected reason: $(1)"; exit 1; }; fi
endef

define expect_pass
	@if $(2) > $(TARGETS_OUT)/expected_pass.log 2>&1; then tail -1 $(TARGETS_OUT)/expected_pass.log; \
	else cat $(TARGETS_OUT)/expected_pass.log; echo "failed a right input: $(1)"; exit 1; fi
endef

targets-fails:
	@mkdir -p $(TARGETS_OUT)
	$(call expect_pass,gating of the small case,$(call gating_check,tests/cases/gating_top.v,tests/cases/gating_port.v,$(TARGETS_FILE)))
	$(call expect_failure,gating with the regional gate of u_port_1 removed,\
		$(call gating_check,tests/cases/gating_top_ungated.v,tests/cases/gating_port.v,$(TARGETS_FILE)),^FAIL gating)
	$(call expect_failure,gating with an AND cell on a clock,\
		$(call gating_check,tests/cases/gating_top_clock_logic.v,tests/cases/gating_port.v,$(TARGETS_FILE)),which is no buffer)
	$(call expect_pass,gating of the small case with a tied spare flop,\
		$(call gating_check,tests/cases/gating_top_spare.v,tests/cases/gating_port.v,$(TARGETS_FILE)))
	$(call expect_failure,gating with a tied flop that is no spare,\
		$(call gating_check,tests/cases/gating_top_tied_flop.v,tests/cases/gating_port.v,$(TARGETS_FILE)),has a tied clock and is no spare)
	$(call expect_pass,SLVT share of the small case,$(call slvt_check,tests/cases/gating_top.v,tests/cases/gating_port.v,$(TARGETS_FILE)))
	$(call expect_failure,SLVT share of a partition made of SLVT cells,\
		$(call slvt_check,tests/cases/gating_top.v,tests/cases/slvt_port.v,$(TARGETS_FILE)),^FAIL slvt)
	$(call expect_failure,clock targets against tight targets,\
		$(call corner_sessions,clock_targets,tests/cases/levels_tight.toml),^FAIL (core_clk skew|pipe_clk_7 ))
	$(call expect_failure,partition clock pins against tight targets,\
		$(call corner_sessions,clock_pins,tests/cases/levels_tight.toml),^FAIL partition clock pins)
	$(call expect_failure,flat timing against tight targets,\
		$(call targets_session,flat_timing,SS,shift,tests/cases/levels_tight.toml),^FAIL flat setup)
	$(call expect_failure,flat timing with a partition without parasitics,$(call targets_session,flat_timing,SS,func,\
		$(TARGETS_FILE),PORT_SPEF=tests/cases/partition_clock_only.spef),loaded drivers without parasitics)
	$(call expect_failure,flat timing with no path from cfg_clk to core_clk,$(call targets_session,flat_timing,FF,func,\
		$(TARGETS_FILE),EXTRA_SDC=tests/cases/flat_cfg_to_core_cut.sdc),no setup path from cfg_clk to core_clk)

# the flow's routed timing beside the sign-off's
# The sign-off's worst 50 endpoints of setup at SS and of hold at FF, in both modes for hold, each with the
# flow's slack from its own final.odb and final.spef, one session a mode and corner. COMPARE_BUILD holds
# kudu_port/ and kudu_edf/, and each sign-off run folder has timing/MODE/CORNER/sta.tsv.
COMPARE_BUILD ?= build
COMPARE_PORT_SIGNOFF ?= $(SIGNOFF_OUT)/kudu_port
COMPARE_EDF_SIGNOFF ?= $(SIGNOFF_OUT)/kudu_edf
COMPARE_OUT ?= build/timing_compare
COMPARE_SESSIONS := func_SS func_FF shift_FF

define endpoint_session
	echo "endpoint slacks of $(1) in $(2) at $(3)"; \
	LEVEL=$(1) MODE=$(2) CORNER=$(3) BLOCK_BUILD=$(COMPARE_BUILD)/$(1) PORT_VIEWS=$(COMPARE_BUILD)/kudu_port \
	OUT=$(COMPARE_OUT)/flow/$(1)_$(2)_$(3).tsv $(LAYPNR) -threads $(FLOW_THREADS) -exit scripts/endpoint_slack.tcl \
	> $(COMPARE_OUT)/flow/$(1)_$(2)_$(3).log 2>&1 \
	|| { grep -h "FLOW-FAIL\|ERROR\|Error" $(COMPARE_OUT)/flow/$(1)_$(2)_$(3).log | head -5; exit 1; }
endef

compare_tables = $(PYTHON) scripts/timing_compare.py --flow $(1) --out $(2) \
	--level kudu_port $(COMPARE_PORT_SIGNOFF) --level kudu_edf $(COMPARE_EDF_SIGNOFF)

.PHONY: timing-compare timing-compare-fails
timing-compare:
	@rm -rf $(COMPARE_OUT) && mkdir -p $(COMPARE_OUT)/flow
	@$(foreach level,kudu_port kudu_edf,$(foreach session,$(COMPARE_SESSIONS),\
		$(call endpoint_session,$(level),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))));))
	@$(call compare_tables,$(COMPARE_OUT)/flow,$(COMPARE_OUT))

# The partition's setup table loses the sign-off's worst endpoint, which must stop the comparison.
timing-compare-fails:
	@rm -rf $(COMPARE_OUT)/bad && mkdir -p $(COMPARE_OUT)/bad/flow
	@cp $(COMPARE_OUT)/flow/*.tsv $(COMPARE_OUT)/bad/flow/
	@worst=$$(awk -F'\t' '$$1 == "slack" && $$2 == "max" {print $$5 "\t" $$6}' $(COMPARE_PORT_SIGNOFF)/timing/func/SS/sta.tsv \
		| sort -g | head -1 | cut -f2); \
	grep -vF "	$$worst	" $(COMPARE_OUT)/flow/kudu_port_func_SS.tsv > $(COMPARE_OUT)/bad/flow/kudu_port_func_SS.tsv; \
	echo "expected to fail: kudu_port setup table without $$worst"; \
	if $(call compare_tables,$(COMPARE_OUT)/bad/flow,$(COMPARE_OUT)/bad) > $(COMPARE_OUT)/bad/expected_failure.log 2>&1; then \
		cat $(COMPARE_OUT)/bad/expected_failure.log; echo "passed a table without the worst endpoint"; exit 1; \
	elif grep -qF "the first $$worst" $(COMPARE_OUT)/bad/expected_failure.log; then \
		cat $(COMPARE_OUT)/bad/expected_failure.log; \
	else cat $(COMPARE_OUT)/bad/expected_failure.log; echo "failed without the expected reason"; exit 1; fi
