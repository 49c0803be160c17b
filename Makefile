SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF ?= signoff
VERILATOR ?= verilator
BENCH_THREADS ?= 4

include tools/tools.mk
include tools/kudu_edf.mk
include flow/pictures.mk
include flow/parasitics.mk
include tools/checks.mk
include tools/targets.mk
include tools/views.mk

KUDU_ALL_RTL := rtl/common/kudu_pkg.sv $(filter-out rtl/common/kudu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_FILES := model/kudu_model.sv $(sort $(wildcard tb/*.sv))
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/kudu_edf.json"))["bench"]["plusargs"]))')

.PHONY: all lint bench ci signoff views clean

all: bench place-kudu_port

# lint
lint:
	$(VERILATOR) --lint-only -Wall -Wno-fatal --top-module kudu_edf $(KUDU_ALL_RTL) tb/models/fakeram_256x64.v

# testbench, every run of designs/kudu_edf.json, as the sign-off tool builds it
# The testbench's coroutines come out as one source file of about 19 MB, which the compiler needs 40
# minutes for at -Os and over 15 at -O1, so that file is compiled without optimization.
build/bench/obj/Vkudu_tb: $(KUDU_ALL_RTL) $(BENCH_FILES) $(BENCH_MODELS) scripts/bench_classes.py
	@rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --top-module kudu_tb \
		--output-split-cfuncs 1000 -Mdir $(@D) -o Vkudu_tb $(KUDU_ALL_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
		> build/bench/verilate.log 2>&1 || { tail -30 build/bench/verilate.log; exit 1; }
	$(PYTHON) scripts/bench_classes.py $(@D)/Vkudu_tb_classes.mk
	$(MAKE) -s -C $(@D) -f Vkudu_tb.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= Vkudu_tb \
		> build/bench/compile.log 2>&1 || { tail -30 build/bench/compile.log; exit 1; }

bench: build/bench/obj/Vkudu_tb
	@status=0; for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		build/bench/obj/Vkudu_tb $$args +period_ns=1.0667 > build/bench/$$run.log 2>&1; \
		last=$$(grep -v '^- ' build/bench/$$run.log | tail -1); \
		printf '%-40s %s\n' "$$run" "$$last"; \
		grep -h '^FIGURE' build/bench/$$run.log || true; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# CI: the sign-off groups that need only sources at both levels, beside the partition's flow through
# global placement, the equivalence of its placed netlist, the top's placement, early sign-off of both
# levels and the layout targets
# The top's mutants are the longest part (about 14 minutes on six cores, beside the rest), so the top's
# group gets the most cores and the partition's, which ended nine minutes earlier, the fewest.
CI_EDF_CORES ?= 8
CI_PORT_CORES ?= 3
.PHONY: ci ci-function ci-function-kudu_edf ci-function-kudu_port ci-layout
ci: tools-check
	$(MAKE) --no-print-directory -j 4 ci-function-kudu_edf ci-function-kudu_port ci-layout

ci-function-kudu_edf:
	$(SIGNOFF) run signoff/kudu_edf.toml --only lock,design,bench,mutants,coverage -j $(CI_EDF_CORES) --out build/ci/kudu_edf

ci-function-kudu_port:
	$(SIGNOFF) run signoff/kudu_port.toml --only lock,design,bench,mutants,coverage -j $(CI_PORT_CORES) --out build/ci/kudu_port

ci-layout:
	$(MAKE) --no-print-directory place-kudu_port
	$(MAKE) --no-print-directory equivalence-kudu_port
	$(SIGNOFF) run signoff/kudu_port.toml --early build/kudu_port/place.def -j 2 --out build/ci/early_kudu_port
	$(MAKE) --no-print-directory place-kudu_edf PORT_VIEW_STAGE=place
	$(SIGNOFF) run signoff/kudu_edf.toml --early build/kudu_edf/place.def -j 2 --out build/ci/early_kudu_edf
	$(MAKE) --no-print-directory layout-check-kudu_port layout-check-kudu_edf layout-check-fails spares-fails

# floorplan and scan targets of the placed partition, and the same check seen to fail on wrong targets
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
PORT_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef

TOP_LEFS := $(PORT_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef build/kudu_port/kudu_port.lef

.PHONY: layout-check-kudu_port layout-check-kudu_edf layout-check-fails
LAYOUT_CHECK_EDF_DEF ?= build/kudu_edf/place.def
layout-check-kudu_edf: build/kudu_edf/place.odb
	$(PYTHON) scripts/check_layout.py --def $(LAYOUT_CHECK_EDF_DEF) --targets scripts/targets/kudu_edf.toml \
		--lef $(TOP_LEFS) --settings flow/kudu_edf/place.tcl

layout-check-kudu_port: build/kudu_port/place.odb
	$(PYTHON) scripts/check_layout.py --def build/kudu_port/place.def --targets scripts/targets/kudu_port.toml \
		--lef $(PORT_LEFS) --settings flow/kudu_port/place.tcl

layout-check-fails: build/kudu_port/place.odb
	@if $(PYTHON) scripts/check_layout.py --def build/kudu_port/place.def --targets tests/cases/kudu_port_swapped_sides.toml \
		--lef $(PORT_LEFS) > build/kudu_port/layout_check_fails.log 2>&1; then \
		echo "the layout check passed wrong targets"; exit 1; \
	else grep -c '^FAIL' build/kudu_port/layout_check_fails.log | sed 's/$$/ failures on wrong targets, as expected/'; fi

# sign-off of every level, from the checkout to GDS, with the project's own checks after the command's
# runs; every step runs, and the target fails if any failed
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift-kudu_port scan-shift-kudu_edf four-state-kudu_port four-state-kudu_edf targets \
	trunk-kudu_edf clocks-kudu_edf layout-check-kudu_port layout-check-kudu_edf check-feed-points-kudu_edf \
	spares-kudu_port spares-kudu_edf

signoff:
	$(MAKE) --no-print-directory final-kudu_port abstract-kudu_port final-kudu_edf
	@status=0; \
	$(SIGNOFF) run signoff/kudu_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kudu_port || status=1; \
	$(SIGNOFF) run signoff/kudu_edf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kudu_edf || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of
# both modes
VIEWS_TOP_BUILD ?= build/kudu_edf
VIEWS_TOP_FILES := $(VIEWS_TOP_BUILD)/kudu_edf.lef $(foreach corner,ss tt ff,$(VIEWS_TOP_BUILD)/kudu_edf_$(corner).lib)
views: $(PORT_VIEWS) $(VIEWS_TOP_FILES) build/kudu_port/final.spef $(VIEWS_TOP_BUILD)/final.spef
	@for pair in kudu_port:build/kudu_port kudu_edf:$(VIEWS_TOP_BUILD); do \
		level=$${pair%%:*}; folder=$${pair#*:}; \
		rm -rf build/views/$$level && mkdir -p build/views/$$level; \
		cp $$folder/final.gds build/views/$$level/$$level.gds; \
		cp $$folder/final.v build/views/$$level/$$level.v; \
		cp $$folder/final.spef build/views/$$level/$$level.spef; \
		cp $$folder/$$level.lef $$folder/$${level}_ss.lib $$folder/$${level}_tt.lib \
			$$folder/$${level}_ff.lib build/views/$$level/; \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc build/views/$$level/; \
		$(PYTHON) scripts/spare_cells.py --def $$folder/final.def --lef $(TOP_LEFS) \
			--targets scripts/targets/$$level.toml --list build/views/$$level/$${level}_spares.tsv > /dev/null \
			|| { echo "no spare cell list of $$level"; exit 1; }; \
		echo "$$level views from $$folder"; \
	done
	@ls build/views/*

# spare cells of each routed level against the spare plan: kinds in every island, ties, open outputs,
# clocks, the distance bound, share, area and leakage at TT
SPARE_OUT ?= build/targets
SPARE_TT_LIBS := $(foreach group,INVBUF AO OA SIMPLE SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_RVT_TT_nldm_2*.lib*))
SPARE_SS_LIBS := $(foreach group,INVBUF AO OA SIMPLE SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*))
spare_report = $(PYTHON) scripts/spare_cells.py --def $(1) --lef $(TOP_LEFS) --targets $(2) --liberty $(SPARE_TT_LIBS) \
	--liberty-ss $(SPARE_SS_LIBS)
.PHONY: spares-kudu_port spares-kudu_edf spares-fails
spares-kudu_port: build/kudu_port/final.odb
	@mkdir -p $(SPARE_OUT)
	$(call spare_report,build/kudu_port/final.def,scripts/targets/kudu_port.toml) --report $(SPARE_OUT)/spares_kudu_port.rpt
	@cat $(SPARE_OUT)/spares_kudu_port.rpt | head -13

spares-kudu_edf: build/kudu_edf/final.odb
	@mkdir -p $(SPARE_OUT)
	$(call spare_report,build/kudu_edf/final.def,scripts/targets/kudu_edf.toml) --report $(SPARE_OUT)/spares_kudu_edf.rpt
	@cat $(SPARE_OUT)/spares_kudu_edf.rpt | head -13

# bad copies of the placed partition, each made by a sed script, on which the report must fail for the
# reason given
define spare_failure
	@sed '$(2)' build/kudu_port/place.def > $(SPARE_OUT)/spares_$(1).def
	@if $(call spare_report,$(SPARE_OUT)/spares_$(1).def,$(if $(4),$(4),scripts/targets/kudu_port.toml)) \
		> $(SPARE_OUT)/spares_fails.log 2>&1; then \
		cat $(SPARE_OUT)/spares_fails.log; echo "the spare report passed a partition with $(1)"; exit 1; \
	else grep -h '^FAIL spares/$(3)' $(SPARE_OUT)/spares_fails.log \
		|| { cat $(SPARE_OUT)/spares_fails.log; echo "the spare report failed on $(1) for another reason"; exit 1; }; fi
endef

spares-fails: build/kudu_port/place.odb
	@mkdir -p $(SPARE_OUT)
	@sed 's/^distance_um = .*/distance_um = 10.0/' scripts/targets/kudu_port.toml > $(SPARE_OUT)/spares_tight.toml
	$(call spare_failure,missing_kind,/^ *- spare_r1c3_xor2 /d,kinds)
	$(call spare_failure,untied_input,s/( spare_r0c0_inv A ) //,ties)
	$(call spare_failure,loaded_output,s/^\( *- _00001_ \)/\1( spare_r0c0_nand2 Y ) /,outputs)
	$(call spare_failure,far_spare,,distance/inv,$(SPARE_OUT)/spares_tight.toml)
	$(call spare_failure,untied_clock,s/( spare_r[0-9]*c[0-9]*_dff_core CLK ) //,clocks)
	@echo "the spare report fails on all five bad inputs"

# both levels' LEF outline and pins against release 1.4's, which the chip's floorplan was made for, and
# the comparison seen to fail on a LEF with one pin moved
LEF_COMPARE = $(PYTHON) scripts/lef_compare.py
.PHONY: lef-check lef-check-fails
lef-check: $(PORT_VIEWS) build/kudu_edf/kudu_edf.lef
	$(LEF_COMPARE) --macro kudu_port flow/kudu_port/pins.lef build/kudu_port/kudu_port.lef
	$(LEF_COMPARE) --macro kudu_edf flow/kudu_edf/pins.lef build/kudu_edf/kudu_edf.lef

lef-check-fails: build/kudu_edf/kudu_edf.lef
	@awk '/PIN egr_valid_0$$/ {pin = 1} pin && /^ *RECT / && !done {sub(/RECT +[0-9.]+/, "RECT 1.000"); done = 1} {print}' \
		build/kudu_edf/kudu_edf.lef > build/kudu_edf/kudu_edf_pin_moved.lef
	@if $(LEF_COMPARE) --macro kudu_edf flow/kudu_edf/pins.lef build/kudu_edf/kudu_edf_pin_moved.lef \
		> build/kudu_edf/lef_compare_fails.log 2>&1; then \
		echo "the LEF comparison passed a moved pin"; exit 1; \
	else grep -h "^FAIL" build/kudu_edf/lef_compare_fails.log; fi

clean:
	rm -rf build/*

# feed points of the top's drop analysis
# The floorplan stage writes them where the chip's M8 straps cross the top's M7 straps, and the sign-off
# configuration includes the committed copy, which must match the layout that is built.
.PHONY: feed-points-kudu_edf check-feed-points-kudu_edf
feed-points-kudu_edf: build/kudu_edf/floorplan.odb
	cp build/kudu_edf/feed_points.toml signoff/kudu_edf.feed_points.toml

check-feed-points-kudu_edf: build/kudu_edf/floorplan.odb
	@cmp -s build/kudu_edf/feed_points.toml signoff/kudu_edf.feed_points.toml \
		|| { echo "signoff/kudu_edf.feed_points.toml differs from the floorplan's feed points: run make feed-points-kudu_edf"; exit 1; }

# scan wire of each placed level, between consecutive scan flops of every chain
.PHONY: scan-wire
scan-wire: build/kudu_port/place.odb build/kudu_edf/place.odb
	@for level in kudu_port kudu_edf; do printf '%-10s ' $$level; $(PYTHON) scripts/scan_wire.py --def build/$$level/place.def || exit 1; done

# where each level's hold buffers sit, by the source and endpoint of each chain, from the sign-off netlists;
# the report fails on a netlist without hold buffers, on an undriven net and on an unknown cell
HOLD_OUT ?= build/targets
HOLD_LIBERTY = $(TARGET_LIBERTY)
hold_report = $(PYTHON) scripts/hold_buffers.py --level top --netlist $(1) --block $(2) --liberty $(HOLD_LIBERTY)
hold_port_report = $(PYTHON) scripts/hold_buffers.py --level partition --netlist $(1) --liberty $(HOLD_LIBERTY)
HOLD_PORT_CASE := tests/cases/hold_buffers_port.v
.PHONY: hold-buffers-kudu_edf hold-buffers-crosspoint hold-buffers-kudu_port hold-buffers-fails
hold-buffers-kudu_edf:
	@mkdir -p $(HOLD_OUT); set -o pipefail; \
	$(call hold_report,$(TOP_NETLIST),$(PORT_NETLIST)) | tee $(HOLD_OUT)/hold_buffers.rpt

# the class that release 1.2 left at 696 cells: chains from logic into merge registers and from
# crosspoint heads into logic
hold-buffers-crosspoint:
	@mkdir -p $(HOLD_OUT); set -o pipefail; \
	$(call hold_report,$(TOP_NETLIST),$(PORT_NETLIST)) --cells $(HOLD_OUT)/hold_cells_kudu_edf.tsv > /dev/null
	@awk -F'\t' '($$2 == "top logic -> top flop D" && $$4 ~ /u_merge_arbiter\./) || \
		($$2 == "top flop -> top logic" && $$3 ~ /g_crosspoint.*u_crosspoint\.head/) {count++} \
		END {printf "crosspoint heads to merge registers: %d hold buffers\n", count}' $(HOLD_OUT)/hold_cells_kudu_edf.tsv

hold-buffers-kudu_port:
	@mkdir -p $(HOLD_OUT); set -o pipefail; \
	$(call hold_port_report,$(PORT_NETLIST)) | tee $(HOLD_OUT)/hold_buffers_kudu_port.rpt

# a bad copy of the partition case, made by a sed script, on which the report must fail for the reason given
define hold_port_failure
	@sed '$(2)' $(HOLD_PORT_CASE) > $(HOLD_OUT)/hold_buffers_port_$(1).v
	@if $(call hold_port_report,$(HOLD_OUT)/hold_buffers_port_$(1).v) > $(HOLD_OUT)/hold_buffers_fails.log 2>&1; then \
		cat $(HOLD_OUT)/hold_buffers_fails.log; echo "the hold buffer report passed a partition with $(1)"; exit 1; \
	else grep -h '^FAIL hold buffers: .*$(3)' $(HOLD_OUT)/hold_buffers_fails.log \
		|| { cat $(HOLD_OUT)/hold_buffers_fails.log; echo "the hold buffer report failed on $(1) for another reason"; exit 1; }; fi
endef

hold-buffers-fails:
	@mkdir -p $(HOLD_OUT)
	@$(call hold_report,tests/cases/hold_buffers_top.v,tests/cases/gating_port.v) > $(HOLD_OUT)/hold_buffers_case.log \
		&& grep -q '^       2       1  top flop -> top flop SI$$' $(HOLD_OUT)/hold_buffers_case.log \
		&& grep -q '^       1       1  input port d -> partition input d$$' $(HOLD_OUT)/hold_buffers_case.log \
		&& grep -q '^       1       1  one leaf net$$' $(HOLD_OUT)/hold_buffers_case.log \
		|| { cat $(HOLD_OUT)/hold_buffers_case.log; echo "the hold buffer report misreads the small case"; exit 1; }
	@$(call hold_port_report,$(HOLD_PORT_CASE)) > $(HOLD_OUT)/hold_buffers_port_case.log \
		&& grep -q '^       2       1  flop -> flop SI$$' $(HOLD_OUT)/hold_buffers_port_case.log \
		&& grep -q '^       1       1  flop -> synchronizer first stage D$$' $(HOLD_OUT)/hold_buffers_port_case.log \
		&& grep -q '^       1       1  input port ing -> flop D$$' $(HOLD_OUT)/hold_buffers_port_case.log \
		&& grep -q '^       1       0  one clock gate$$' $(HOLD_OUT)/hold_buffers_port_case.log \
		&& grep -q '^       1       1  different gates$$' $(HOLD_OUT)/hold_buffers_port_case.log \
		&& grep -q '^       2       2  pipe_clk$$' $(HOLD_OUT)/hold_buffers_port_case.log \
		|| { cat $(HOLD_OUT)/hold_buffers_port_case.log; echo "the hold buffer report misreads the small partition"; exit 1; }
	@echo "the hold buffer report reads both small cases right"
	@if $(call hold_report,tests/cases/gating_top.v,tests/cases/gating_port.v) > $(HOLD_OUT)/hold_buffers_fails.log 2>&1; then \
		cat $(HOLD_OUT)/hold_buffers_fails.log; echo "the hold buffer report passed a netlist without hold buffers"; exit 1; \
	else grep -h '^FAIL hold buffers: no hold buffer found' $(HOLD_OUT)/hold_buffers_fails.log; fi
	$(call hold_port_failure,no_hold_buffer,s/ hold\([0-9]\) / repair\1 /,no hold buffer found)
	$(call hold_port_failure,undriven_net,s/A(first_qn)/A(floating)/,net floating has no driver)
	$(call hold_port_failure,unknown_cell,s/BUFx4_ASAP7_75t_R hold2/BUFx4_UNKNOWN hold2/,cell BUFx4_UNKNOWN is in no Liberty file read)
