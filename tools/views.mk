# hand-off views read back against the routed databases, read after targets.mk
# Each level's database is recorded, the top is timed with the partition's timing view and flat at SS and
# FF, and every constraint file is read against its netlist. The read-back then holds the views against
# these records. Old records are removed first, and every session runs before the target fails.
VIEWS_CHECK_OUT ?= build/views_check
VIEWS_TARGETS ?= scripts/targets/views.toml
VIEWS_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(or $(PYTHON_EXE),$(PYTHON))

# one session: name, inputs, script
define views_session
	( log=$(VIEWS_CHECK_OUT)/$(1).log; $(2) VIEWS=build/views OUT=$(VIEWS_CHECK_OUT)/$(1).txt \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit scripts/$(3).tcl > $$log 2>&1 \
	|| { grep -hE "FLOW-FAIL|ERROR|Error" $$log | head -5; echo "$(1) fails, see $$log"; exit 1; } )
endef

views_read_back = $(VIEWS_PYTHON) scripts/views_check.py --views build/views --check $(VIEWS_CHECK_OUT) \
	--layer-map $(VIEWS_LAYER_MAP) --targets $(VIEWS_TARGETS) $(1)

.PHONY: views-check views-check-fails

views-check:
	@mkdir -p $(VIEWS_CHECK_OUT) && rm -f $(VIEWS_CHECK_OUT)/*.txt; status=0; \
	$(call views_session,kudu_port_database,LEVEL=kudu_port DATABASE=build/kudu_port/final.odb,views_database) || status=1; \
	$(call views_session,kudu_edf_database,LEVEL=kudu_edf DATABASE=$(VIEWS_TOP_BUILD)/final.odb,views_database) || status=1; \
	for corner in SS FF; do for analysis in view flat; do \
		$(call views_session,timing_$${analysis}_$${corner}_func,ANALYSIS=$$analysis CORNER=$$corner MODE=func,views_timing) || status=1; \
	done; done; \
	$(call views_session,timing_view_SS_shift,ANALYSIS=view CORNER=SS MODE=shift,views_timing) || status=1; \
	for mode in func shift; do \
		$(call views_session,timing_alone_SS_$${mode},ANALYSIS=alone CORNER=SS MODE=$$mode,views_timing) || status=1; \
	done; \
	$(call views_read_back) || status=1; \
	exit $$status

# the read-back with a partition LEF whose pipe_clk pin stands on the south edge, on the records of the
# last views-check
views-check-fails:
	@echo "expected to fail: views read back with tests/cases/kudu_port_pin_moved.lef"
	@if $(call views_read_back,--lef kudu_port=tests/cases/kudu_port_pin_moved.lef) > $(VIEWS_CHECK_OUT)/expected_failure.log 2>&1; then \
		cat $(VIEWS_CHECK_OUT)/expected_failure.log; echo "passed a wrong LEF"; exit 1; \
	elif grep -q "lef kudu_port: pipe_clk on south, database north" $(VIEWS_CHECK_OUT)/expected_failure.log; then \
		grep -hE "^FAIL|lef kudu_port: pipe_clk" $(VIEWS_CHECK_OUT)/expected_failure.log; \
	else cat $(VIEWS_CHECK_OUT)/expected_failure.log; echo "failed without the expected reason"; exit 1; fi
