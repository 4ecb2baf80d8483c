# a stage is redone when the content of an input changes, not its date. Each stage keeps the md5 sums of its
# inputs in a file that is rewritten only when they differ.
build/flow/%/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

FLOW_COMMON := flow/settings.tcl $(wildcard flow/base_settings.tcl) flow/libraries.tcl flow/open_stage.tcl constraints/func.sdc

# layout stages, each from the one before
INPUTS_floorplan = flow/floorplan.tcl flow/edges.tcl $(FLOW_COMMON) build/flow/synth/ebro_xpe.v
INPUTS_pins = flow/pins.tcl flow/edges.tcl $(FLOW_COMMON) build/flow/floorplan/ebro_xpe.def
INPUTS_grid = flow/power_grid.tcl $(FLOW_COMMON) build/flow/pins/ebro_xpe.def
INPUTS_scan = flow/scan_swap.tcl $(FLOW_COMMON) build/flow/grid/ebro_xpe.def
INPUTS_global = flow/global_place.tcl flow/regions.tcl flow/scan_stitch.tcl $(FLOW_COMMON) build/flow/scan/ebro_xpe.def
INPUTS_place = flow/place.tcl $(FLOW_COMMON) build/flow/global/ebro_xpe.def
FLOW_CORNERS := flow/corners.tcl flow/open_corners.tcl
INPUTS_cts = flow/cts.tcl flow/skew_schedule.tcl flow/schedule_tune.tcl $(wildcard tools/hooks/cts.tcl) $(FLOW_CORNERS) $(FLOW_COMMON) build/flow/place/ebro_xpe.def
INPUTS_route = flow/route.tcl flow/open_modes.tcl constraints/shift.sdc $(FLOW_COMMON) build/flow/cts/ebro_xpe.def
INPUTS_eco = flow/eco.tcl flow/extract.tcl flow/skew_schedule.tcl flow/schedule_tune.tcl flow/slew_targets.tcl flow/libraries.tcl flow/open_modes.tcl constraints/shift.sdc $(FLOW_COMMON) \
	build/flow/route/ebro_xpe.def
INPUTS_final = flow/final.tcl flow/extract.tcl flow/open_modes.tcl constraints/shift.sdc $(FLOW_COMMON) build/flow/eco/ebro_xpe.def

build/flow/floorplan/inputs.md5: build/flow/synth/ebro_xpe.v
build/flow/pins/inputs.md5: build/flow/floorplan/ebro_xpe.odb
build/flow/grid/inputs.md5: build/flow/pins/ebro_xpe.odb
build/flow/scan/inputs.md5: build/flow/grid/ebro_xpe.odb
build/flow/global/inputs.md5: build/flow/scan/ebro_xpe.odb
build/flow/place/inputs.md5: build/flow/global/ebro_xpe.odb
build/flow/cts/inputs.md5: build/flow/place/ebro_xpe.odb
build/flow/route/inputs.md5: build/flow/cts/ebro_xpe.odb
build/flow/eco/inputs.md5: build/flow/route/ebro_xpe.odb
build/flow/final/inputs.md5: build/flow/eco/ebro_xpe.odb

STAGE_SCRIPT_floorplan := flow/floorplan.tcl
STAGE_SCRIPT_pins := flow/pins.tcl
STAGE_SCRIPT_grid := flow/power_grid.tcl
STAGE_SCRIPT_scan := flow/scan_swap.tcl
STAGE_SCRIPT_global := flow/global_place.tcl
STAGE_SCRIPT_place := flow/place.tcl
STAGE_SCRIPT_cts := flow/cts.tcl
STAGE_SCRIPT_route := flow/route.tcl
STAGE_SCRIPT_eco := flow/eco.tcl
STAGE_SCRIPT_final := flow/final.tcl

build/flow/%/ebro_xpe.odb: build/flow/%/inputs.md5
	$(PLACE_ROUTE) $(STAGE_SCRIPT_$*) > build/flow/$*/stage.log 2>&1 || (tail -20 build/flow/$*/stage.log; false)

build/flow/%/ebro_xpe.def: build/flow/%/ebro_xpe.odb
	@test -f $@

.PHONY: floorplan pins grid scan global place cts route eco final
floorplan pins grid scan global place cts route eco final: %: build/flow/%/ebro_xpe.odb

# flow through global placement for CI
.PHONY: ci-flow
ci-flow: build/flow/global/ebro_xpe.odb
	$(PLACE_ROUTE) flow/checks.tcl > build/flow/global/checks.log 2>&1 || (tail -25 build/flow/global/checks.log; false)
	@tail -1 build/flow/global/checks.log

# the placed design against the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: build/flow/place/ebro_xpe.def
	CHECK_DEF=build/flow/place/ebro_xpe.def $(PLACE_ROUTE) scripts/check_floorplan.tcl > build/flow/place/check_floorplan.log 2>&1 || (grep -v "^read \|^\[" build/flow/place/check_floorplan.log | tail -15; false)
	@grep "^PASS\|^FAIL\|^check_floorplan" build/flow/place/check_floorplan.log

# layout picture of the placed design
runs/place.png: build/flow/place/ebro_xpe.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > build/flow/place/picture.log 2>&1

.PHONY: picture
picture: runs/place.png runs/route.png

# clock trees after the tree and after routing, with extracted wires for the routed design
.PHONY: check-clocks
check-clocks: build/flow/cts/ebro_xpe.def build/flow/final/ebro_xpe.def
	CHECK_DEF=build/flow/cts/ebro_xpe.def $(PLACE_ROUTE) scripts/check_clocks.tcl > build/flow/cts/check_clocks.log 2>&1 || (grep "^PASS\|^FAIL\|rror" build/flow/cts/check_clocks.log; false)
	@grep "^PASS\|^FAIL\|^check_clocks" build/flow/cts/check_clocks.log
	CHECK_DEF=build/flow/final/ebro_xpe.def CHECK_EXTRACT=1 $(PLACE_ROUTE) scripts/check_clocks.tcl > build/flow/final/check_clocks.log 2>&1 || (grep "^PASS\|^FAIL\|rror" build/flow/final/check_clocks.log; false)
	@grep "^PASS\|^FAIL\|^check_clocks" build/flow/final/check_clocks.log

# hold buffers and SLVT cells of the routed design
.PHONY: check-cells
check-cells: build/flow/final/ebro_xpe.def
	CHECK_DEF=$< $(PLACE_ROUTE) scripts/check_hold_share.tcl > build/flow/final/check_hold_share.log 2>&1 || (grep "^FAIL\|rror" build/flow/final/check_hold_share.log; false)
	@grep "^PASS" build/flow/final/check_hold_share.log
	CHECK_DEF=$< $(PLACE_ROUTE) scripts/check_vt_share.tcl > build/flow/final/check_vt_share.log 2>&1 || (grep "^FAIL\|rror" build/flow/final/check_vt_share.log; false)
	@grep "^PASS" build/flow/final/check_vt_share.log

# GDS with the kit's cells, the macros as their LEF views
PYTHON_EXE ?= python3
build/flow/final/ebro_xpe.gds: build/flow/final/ebro_xpe.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ > build/flow/final/gds.log 2>&1 || (tail -5 build/flow/final/gds.log; false)
	@tail -1 build/flow/final/gds.log

.PHONY: gds
gds: build/flow/final/ebro_xpe.gds

# layout picture of the routed design
runs/route.png: build/flow/final/ebro_xpe.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LAYERS=routed QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > build/flow/final/picture.log 2>&1
