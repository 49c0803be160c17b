# top layout stages, read after tools.mk
# The top's stages also depend on its grid and trunk plan, so they get rules of their own ahead of the
# pattern rules.
KUDU_EDF_FLOW := flow/lib.tcl flow/kudu_edf/setup.tcl constraints/kudu_edf.func.sdc
KUDU_PORT_VIEWS := build/kudu_port/kudu_port.lef build/kudu_port/kudu_port_ss.lib

build/kudu_edf/floorplan.stamp: build/kudu_edf/synth.v $(KUDU_PORT_VIEWS) tools-always
	$(call content_stamp,$< $(KUDU_PORT_VIEWS) $(KUDU_EDF_FLOW) flow/kudu_edf/floorplan.tcl flow/kudu_edf/grid.tcl flow/kudu_edf/trunk_plan.tcl,$(LAYPNR) -version)

build/kudu_edf/place.stamp: build/kudu_edf/floorplan.odb tools-always
	$(call content_stamp,$< $(KUDU_EDF_FLOW) flow/kudu_edf/place.tcl,$(LAYPNR) -version)

build/kudu_edf/groute.stamp: build/kudu_edf/place.odb tools-always
	$(call content_stamp,$< $(KUDU_EDF_FLOW) flow/kudu_edf/groute.tcl,$(LAYPNR) -version)

build/kudu_edf/groute.odb: build/kudu_edf/groute.stamp
	$(call run_layout,kudu_edf,groute)
	@grep -h "GRT-9038\|GRT-9011" $(@D)/groute.log

.PRECIOUS: build/kudu_edf/groute.stamp build/kudu_edf/groute.odb

.PHONY: groute-kudu_edf
groute-kudu_edf: build/kudu_edf/groute.odb
