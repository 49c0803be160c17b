# layout pictures of the placed and routed levels
OPENROAD ?= openroad
PICTURE_WIDTH ?= 800
picture_lefs_kudu_port =
picture_lefs_kudu_edf = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/kudu_port/kudu_port.lef

build/%/place.png: build/%/place.odb flow/picture.tcl
	@rm -f $@
	@echo "picture of $*"
	@FLOW_HOME=$(FLOW_HOME) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_DEF=build/$*/place.def PICTURE_PNG=$@ PICTURE_LEFS="$(picture_lefs_$*)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > build/$*/picture.log 2>&1
	@test -s $@ || { tail -5 build/$*/picture.log; echo "no picture of $*"; exit 1; }

build/%/final.png: build/%/final.odb flow/picture.tcl
	@rm -f $@
	@echo "picture of routed $*"
	@FLOW_HOME=$(FLOW_HOME) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_DEF=build/$*/final.def PICTURE_PNG=$@ PICTURE_LEFS="$(picture_lefs_$*)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > build/$*/picture_final.log 2>&1
	@test -s $@ || { tail -5 build/$*/picture_final.log; echo "no picture of $*"; exit 1; }

.PHONY: pictures
pictures: build/kudu_port/place.png build/kudu_edf/place.png build/kudu_port/final.png build/kudu_edf/final.png \
	build/kudu_port/spares.png build/kudu_edf/spares.png

# the routed levels' cells with the spare cells highlighted
build/%/spares.png: build/%/final.odb flow/picture_spares.tcl
	@rm -f $@
	@echo "picture of the spares of $*"
	@FLOW_HOME=$(FLOW_HOME) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_DEF=build/$*/final.def PICTURE_PNG=$@ PICTURE_LEFS="$(picture_lefs_$*)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture_spares.tcl > build/$*/picture_spares.log 2>&1
	@test -s $@ || { tail -5 build/$*/picture_spares.log; echo "no picture of the spares of $*"; exit 1; }
