CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1200
CHECK_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

# netlists under check
# A check reads the netlist that these name and never starts a flow stage for it, so a missing netlist
# fails the check instead of starting synthesis or layout.
SCAN_PORT_NETLIST ?= build/kudu_port/final.v
SCAN_EDF_NETLIST ?= build/kudu_edf/final.v
RESET_PORT_NETLIST ?= build/kudu_port/synth.v
RESET_EDF_NETLIST ?= build/kudu_edf/synth.v

# port tables that name the control outputs of the four-state check
RESET_PORT_TABLE ?= doc/specification.rst
RESET_PORT_SECTION := Partition ports
RESET_EDF_TABLE ?= doc/interface.rst
RESET_EDF_SECTION := Clocks and ports

SCAN_PORT_OUT ?= $(CHECKS_BUILD)/scan_kudu_port
SCAN_EDF_OUT ?= $(CHECKS_BUILD)/scan_kudu_edf
RESET_PORT_OUT ?= $(CHECKS_BUILD)/four_state_kudu_port
RESET_EDF_OUT ?= $(CHECKS_BUILD)/four_state_kudu_edf
SCAN_CHAIN_EDIT ?=
CHECK_CONSTRAINTS ?= constraints

# cell models
# The kit ships RVT models only, so the LVT cells are generated as wrappers of them in the build folder.
ASAP7_MODELS := $(FLOW_HOME)/platforms/asap7/verilog
KIT_CELL_MODELS := $(sort $(wildcard $(ASAP7_MODELS)/stdcell/asap7sc7p5t_*.v $(ASAP7_MODELS)/stdcell/empty.v))
LVT_CELL_MODELS := $(CHECKS_BUILD)/lvt_cells.v
CELL_PINS := $(KIT_CELL_MODELS) $(ASAP7_MODELS)/fakeram_256x64.v
GATE_MODELS := $(KIT_CELL_MODELS) $(LVT_CELL_MODELS) tb/models/fakeram_256x64.v
GATE_SIMULATION = timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS)

$(LVT_CELL_MODELS): scripts/scan_cell_models.py scripts/scan_netlist.py $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no ASAP7 cell models in $(ASAP7_MODELS)/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) scripts/scan_cell_models.py --cells $(KIT_CELL_MODELS) --out $@

define need_files
	@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(2)
endef

# scan shift
# The chains are traced in the netlist first, and the testbench then shifts a random stream through
# every chain at once and compares each scan output with the traced length and inversion.
define scan_shift
	$(call need_files,$(2) $(CHECK_CONSTRAINTS)/$(1).func.sdc tb/models/fakeram_256x64.v,$(3))
	@echo "scan chains of $(1) in $(2)"
	@$(CHECK_PYTHON) scripts/scan_chains.py --top $(1) --netlist $(2) --cells $(CELL_PINS) --sdc $(CHECK_CONSTRAINTS)/$(1).func.sdc \
		--expect $(3)/chains.txt --report $(3)/chains.tsv $(if $(SCAN_CHAIN_EDIT),--edit $(SCAN_CHAIN_EDIT))
	@echo "scan shift of $(1)"
	@$(GATE_SIMULATION) --top $(1)_scan_tb $(GATE_MODELS) $(2) tb/scan/scan_shift_check.sv tb/scan/$(1)_scan_tb.sv \
		+chains=$(3)/chains.txt > $(3)/shift.log 2>&1 || { grep -h '^ERROR' $(3)/shift.log | head -20; tail -3 $(3)/shift.log; exit 1; }
	@grep -h '^scan shift: [0-9]* passed, 0 failed$$' $(3)/shift.log || { echo "no result in $(3)/shift.log"; exit 1; }
endef

# four-state reset
# The control outputs come from the level's port table, which must agree with the netlist's ports.
define four_state
	$(call need_files,$(2) $(4) tb/models/fakeram_256x64.v,$(3))
	@echo "control outputs of $(1) from $(4), $(5)"
	@$(CHECK_PYTHON) scripts/four_state_outputs.py --top $(1) --netlist $(firstword $(2)) --table $(4) --section "$(5)" \
		--out $(3)/control_outputs.svh
	@echo "four-state reset of $(1) in $(2)"
	@$(GATE_SIMULATION) --top $(1)_reset_tb +incdir+$(3) $(GATE_MODELS) $(2) tb/fourstate/$(1)_reset_tb.sv \
		> $(3)/four_state.log 2>&1 || { grep -h '^ERROR' $(3)/four_state.log | head -30; tail -3 $(3)/four_state.log; exit 1; }
	@grep -h '^four-state: [0-9]* passed, 0 failed$$' $(3)/four_state.log || { echo "no result in $(3)/four_state.log"; exit 1; }
endef

.PHONY: scan-shift-kudu_port scan-shift-kudu_edf four-state-kudu_port four-state-kudu_edf
scan-shift-kudu_port: $(LVT_CELL_MODELS)
	$(call scan_shift,kudu_port,$(SCAN_PORT_NETLIST),$(SCAN_PORT_OUT))

scan-shift-kudu_edf: $(LVT_CELL_MODELS)
	$(call scan_shift,kudu_edf,$(SCAN_EDF_NETLIST) $(SCAN_PORT_NETLIST),$(SCAN_EDF_OUT))

four-state-kudu_port: $(LVT_CELL_MODELS)
	$(call four_state,kudu_port,$(RESET_PORT_NETLIST),$(RESET_PORT_OUT),$(RESET_PORT_TABLE),$(RESET_PORT_SECTION))

four-state-kudu_edf: $(LVT_CELL_MODELS)
	$(call four_state,kudu_edf,$(RESET_EDF_NETLIST) $(RESET_PORT_NETLIST),$(RESET_EDF_OUT),$(RESET_EDF_TABLE),$(RESET_EDF_SECTION))

# bad inputs
# Each case in tests/cases/ changes a netlist (the partition's unless it names the top's level), the traced
# chain list or the port table, and names the lines that the failing check must print. A case that passes,
# or fails without those lines, fails the target.
SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.txt))
FOUR_STATE_CASES := $(sort $(wildcard tests/cases/four_state_*.txt))

define check_expectations
	if [ -z "$$(sed -n 's/^expect //p' $$case)" ]; then echo "$$name: no expect lines"; status=1; continue; fi; \
	missing=$$(sed -n 's/^expect //p' $$case | while IFS= read -r line; do \
		grep -qF -- "$$line" $$out/check.log || echo "$$line"; done); \
	if [ -n "$$missing" ]; then \
		echo "$$name: failed without printing: $$missing"; tail -5 $$out/check.log; status=1; \
	else \
		echo "$$name: $$(cat $$out/mutate.log | tr '\n' ' ')"; \
		sed -n 's/^expect //p' $$case | while IFS= read -r line; do grep -hF -- "$$line" $$out/check.log | head -1; done \
			| sed 's/^/    /'; \
		caught=$$((caught + 1)); \
	fi
endef

.PHONY: scan-shift-fails four-state-fails
scan-shift-fails: $(LVT_CELL_MODELS)
	@test -n "$(SCAN_CASES)" || { echo "no scan cases in tests/cases"; exit 1; }
	@status=0; caught=0; for case in $(SCAN_CASES); do \
		name=$$(basename $$case .txt); out=$(CHECKS_BUILD)/cases/$$name; mkdir -p $$out; \
		if grep -q '^level kudu_edf$$' $$case; then \
			level=kudu_edf; netlist=$(SCAN_EDF_NETLIST); blocks="$(SCAN_PORT_NETLIST)"; \
			settings="SCAN_EDF_NETLIST=$$out/kudu_edf.v SCAN_EDF_OUT=$$out"; \
		else \
			level=kudu_port; netlist=$(SCAN_PORT_NETLIST); blocks=; \
			settings="SCAN_PORT_NETLIST=$$out/kudu_port.v SCAN_PORT_OUT=$$out"; \
		fi; \
		$(CHECK_PYTHON) scripts/scan_mutate.py --case $$case --top $$level --netlist $$netlist --blocks $$blocks \
			--cells $(CELL_PINS) --out $$out/$$level.v > $$out/mutate.log 2>&1 \
			|| { echo "$$name: no netlist made"; cat $$out/mutate.log; status=1; continue; }; \
		if $(MAKE) --no-print-directory scan-shift-$$level $$settings SCAN_CHAIN_EDIT=$$case > $$out/check.log 2>&1; then \
			echo "$$name: the check passed"; status=1; continue; fi; \
		$(check_expectations); \
	done; echo "$$caught of $(words $(SCAN_CASES)) bad inputs failed the scan shift check as expected"; exit $$status

four-state-fails: $(LVT_CELL_MODELS)
	@test -n "$(FOUR_STATE_CASES)" || { echo "no four-state cases in tests/cases"; exit 1; }
	@status=0; caught=0; for case in $(FOUR_STATE_CASES); do \
		name=$$(basename $$case .txt); out=$(CHECKS_BUILD)/cases/$$name; mkdir -p $$out; \
		$(CHECK_PYTHON) scripts/four_state_mutate.py --case $$case --top kudu_port --netlist $(RESET_PORT_NETLIST) \
			--cells $(CELL_PINS) --out $$out/kudu_port.v --table $(RESET_PORT_TABLE) --section "$(RESET_PORT_SECTION)" \
			--table-out $$out/ports.rst > $$out/mutate.log 2>&1 \
			|| { echo "$$name: no netlist made"; cat $$out/mutate.log; status=1; continue; }; \
		if $(MAKE) --no-print-directory four-state-kudu_port RESET_PORT_NETLIST=$$out/kudu_port.v \
			RESET_PORT_TABLE=$$out/ports.rst RESET_PORT_OUT=$$out > $$out/check.log 2>&1; then \
			echo "$$name: the check passed"; status=1; continue; fi; \
		$(check_expectations); \
	done; echo "$$caught of $(words $(FOUR_STATE_CASES)) bad inputs failed the four-state check as expected"; exit $$status
