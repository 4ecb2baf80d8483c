# views for chip integration, each redone when the content of its inputs changes
HANDOFF_CORNERS := SS TT FF

build/handoff/work/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(HANDOFF_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# copies of the routed design and the constraints
HANDOFF_INPUTS_odb = build/flow/final/ebro_xpe.odb
HANDOFF_INPUTS_def = build/flow/final/ebro_xpe.def
HANDOFF_INPUTS_gds = build/flow/final/ebro_xpe.gds
HANDOFF_INPUTS_netlist = build/flow/final/ebro_xpe.v
HANDOFF_INPUTS_sdc = constraints/func.sdc constraints/shift.sdc

build/handoff/work/odb.md5: build/flow/final/ebro_xpe.odb
build/handoff/work/def.md5: build/flow/final/ebro_xpe.def
build/handoff/work/gds.md5: build/flow/final/ebro_xpe.gds
build/handoff/work/netlist.md5: build/flow/final/ebro_xpe.odb
build/handoff/work/sdc.md5: constraints/func.sdc constraints/shift.sdc

build/handoff/ebro_xpe.odb build/handoff/ebro_xpe.def build/handoff/ebro_xpe.gds: build/handoff/ebro_xpe.%: build/handoff/work/%.md5
	cp build/flow/final/ebro_xpe.$* $@

build/handoff/ebro_xpe.v: build/handoff/work/netlist.md5
	cp build/flow/final/ebro_xpe.v $@

# a configuration whose clocks are not the constraints' defaults gives them as NAME=VALUE, and they head its
# copies
HANDOFF_SDC_VARS ?=

build/handoff/func.sdc build/handoff/shift.sdc: build/handoff/%.sdc: build/handoff/work/sdc.md5
	{ $(foreach var,$(HANDOFF_SDC_VARS),echo "set ::$(subst =, ,$(var))";) cat constraints/$*.sdc; } > $@

# abstract
HANDOFF_INPUTS_lef = flow/handoff.tcl build/flow/final/ebro_xpe.odb

build/handoff/work/lef.md5: build/flow/final/ebro_xpe.odb

build/handoff/ebro_xpe.lef: build/handoff/work/lef.md5
	$(PLACE_ROUTE) flow/handoff.tcl > build/handoff/work/lef.log 2>&1 || (tail -20 build/handoff/work/lef.log; false)

# timing views and parasitics, one session a corner
HANDOFF_CORNER_INPUTS := flow/handoff_corner.tcl flow/extract.tcl constraints/func.sdc build/flow/final/ebro_xpe.odb
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_INPUTS_$(corner) = $(HANDOFF_CORNER_INPUTS)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval build/handoff/work/$(corner).md5: build/flow/final/ebro_xpe.odb))

build/handoff/ebro_xpe_%.lib: build/handoff/work/%.md5
	HANDOFF_CORNER=$* $(PLACE_ROUTE) flow/handoff_corner.tcl > build/handoff/work/$*.log 2>&1 || (tail -20 build/handoff/work/$*.log; false)
	@grep "^handoff" build/handoff/work/$*.log

build/handoff/ebro_xpe_%.spef: build/handoff/ebro_xpe_%.lib
	@test -f $@

# skew schedule, one session a corner for the slow and fast timing, then one table
HANDOFF_INPUTS_schedule_SS = flow/schedule_view.tcl flow/extract.tcl flow/skew_schedule.tcl constraints/func.sdc \
	build/flow/final/ebro_xpe.odb
HANDOFF_INPUTS_schedule_FF = $(HANDOFF_INPUTS_schedule_SS)

build/handoff/work/schedule_SS.md5 build/handoff/work/schedule_FF.md5: build/flow/final/ebro_xpe.odb

build/handoff/work/schedule_%.csv: build/handoff/work/schedule_%.md5
	HANDOFF_CORNER=$* $(PLACE_ROUTE) flow/schedule_view.tcl > build/handoff/work/schedule_$*.log 2>&1 || (tail -20 build/handoff/work/schedule_$*.log; false)
	@grep "^schedule" build/handoff/work/schedule_$*.log

build/handoff/ebro_xpe_schedule.csv: flow/schedule_merge.tcl build/handoff/work/schedule_SS.csv build/handoff/work/schedule_FF.csv
	tclsh $^ $@

# scan chains traced through the routed netlist
HANDOFF_INPUTS_scan = scripts/scan_chains.py build/flow/final/ebro_xpe.v

build/handoff/work/scan.md5: build/flow/final/ebro_xpe.odb

build/handoff/ebro_xpe_scan.csv: build/handoff/work/scan.md5
	python3 scripts/scan_chains.py build/flow/final/ebro_xpe.v build/handoff/work/chains.txt build/handoff/work/chains.svh $@.new
	@mv $@.new $@

# each view read back, the abstract by OpenROAD with the kit's technology and each timing view by OpenSTA
HANDOFF_INPUTS_lef_check = flow/handoff_lef_check.tcl build/handoff/ebro_xpe.lef build/handoff/ebro_xpe.v
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_INPUTS_lib_check_$(corner) = flow/handoff_lib_check.tcl \
	build/handoff/ebro_xpe_$(corner).lib build/handoff/work/arrival_$(corner).txt))

build/handoff/work/lef_check.md5: build/handoff/ebro_xpe.lef build/handoff/ebro_xpe.v
$(foreach corner,$(HANDOFF_CORNERS),$(eval build/handoff/work/lib_check_$(corner).md5: build/handoff/ebro_xpe_$(corner).lib))

build/handoff/work/lef_check.log: build/handoff/work/lef_check.md5
	openroad -no_init -exit flow/handoff_lef_check.tcl > $@.new 2>&1 || (grep "^handoff\|rror" $@.new; false)
	@mv $@.new $@
	@grep "^handoff" $@

build/handoff/work/lib_check_%.log: build/handoff/work/lib_check_%.md5
	HANDOFF_CORNER=$* sta -no_init -exit flow/handoff_lib_check.tcl > $@.new 2>&1 || (grep "^handoff\|rror" $@.new; false)
	@mv $@.new $@
	@grep "^handoff" $@

HANDOFF_VIEWS := build/handoff/ebro_xpe.odb build/handoff/ebro_xpe.def build/handoff/ebro_xpe.gds \
	build/handoff/ebro_xpe.lef build/handoff/ebro_xpe.v build/handoff/func.sdc build/handoff/shift.sdc \
	build/handoff/ebro_xpe_schedule.csv build/handoff/ebro_xpe_scan.csv \
	$(foreach corner,$(HANDOFF_CORNERS),build/handoff/ebro_xpe_$(corner).lib build/handoff/ebro_xpe_$(corner).spef)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) build/handoff/work/lef_check.log \
	$(foreach corner,$(HANDOFF_CORNERS),build/handoff/work/lib_check_$(corner).log)
