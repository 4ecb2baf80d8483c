# revision 1.2 as a metal-only ECO on the routed base with spare cells: the patch mapped onto free spares,
# only the nets whose pins change routed again on M2 to M4, every other net's wiring held
METAL_CONFIG := signoff/ebro_xpe_metal_eco.toml
METAL_BASE := $(SPARES_ROOT)/build/flow/final
METAL_PATCH := eco/metal_patch_1_2.txt
METAL_LONG_HOP ?= 20

build/metal_eco/work/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(INPUTS_METAL_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# spares bound to the patch's gates where their connections are shortest, on the routed base
INPUTS_METAL_plan = eco/metal_pick.tcl eco/metal_patch.tcl $(METAL_PATCH) $(METAL_BASE)/ebro_xpe.def

build/metal_eco/work/plan.md5: spares-final

build/metal_eco/plan/binding.txt: build/metal_eco/work/plan.md5
	@mkdir -p $(@D)
	cd $(SPARES_ROOT) && METAL_BASE=build/flow/final/ebro_xpe.odb METAL_PATCH=$(CURDIR)/$(METAL_PATCH) METAL_LONG_HOP=$(METAL_LONG_HOP) \
		METAL_BINDING=$(CURDIR)/$@ $(PLACE_ROUTE) eco/metal_pick.tcl > $(CURDIR)/build/metal_eco/plan/pick.log 2>&1 \
		|| (tail -20 $(CURDIR)/build/metal_eco/plan/pick.log; false)
	@cat $@

# the ECO stage: the patch applied to the routed base and its nets routed again
INPUTS_METAL_final = eco/metal_edits.tcl eco/metal_patch.tcl eco/metal_route.tcl eco/metal_route_scratch.tcl \
	eco/metal_route_lef.tcl $(METAL_PATCH) build/metal_eco/plan/binding.txt $(METAL_BASE)/ebro_xpe.def

build/metal_eco/work/final.md5: build/metal_eco/plan/binding.txt

build/metal_eco/final/ebro_xpe.odb: build/metal_eco/work/final.md5
	@mkdir -p $(@D)
	cd $(SPARES_ROOT) && METAL_ROUTE_INPUT=build/flow/final/ebro_xpe.odb METAL_ROUTE_EDITS=$(CURDIR)/eco/metal_edits.tcl \
		METAL_PATCH=$(CURDIR)/$(METAL_PATCH) METAL_BINDING=$(CURDIR)/build/metal_eco/plan/binding.txt \
		METAL_ROUTE_NETS=$(CURDIR)/build/metal_eco/final/nets.txt METAL_ROUTE_OUT=$(CURDIR)/build/metal_eco/final \
		$(PLACE_ROUTE) eco/metal_route.tcl > $(CURDIR)/build/metal_eco/final/stage.log 2>&1 \
		|| (tail -20 $(CURDIR)/build/metal_eco/final/stage.log; false)
	@grep "^metal_patch:\|^metal_route: [0-9]" build/metal_eco/final/stage.log

build/metal_eco/final/ebro_xpe.def build/metal_eco/final/ebro_xpe.v: build/metal_eco/final/ebro_xpe.odb
	@test -f $@

build/metal_eco/final/ebro_xpe.gds: build/metal_eco/final/ebro_xpe.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ > build/metal_eco/final/gds.log 2>&1 || (tail -5 build/metal_eco/final/gds.log; false)
	@tail -1 build/metal_eco/final/gds.log

.PHONY: metal-plan metal-layout metal-gds
metal-plan: build/metal_eco/plan/binding.txt
metal-layout: build/metal_eco/final/ebro_xpe.odb
metal-gds: build/metal_eco/final/ebro_xpe.gds

# setup and hold of the changed endpoints at SS and FF, on the base and on the ECO, each corner in a session of
# its own
.PHONY: metal-timing
metal-timing: build/metal_eco/final/ebro_xpe.odb
	@mkdir -p build/metal_eco/timing
	for corner in SS FF; do \
		for layout in base:build/flow/final/ebro_xpe.odb eco:$(CURDIR)/build/metal_eco/final/ebro_xpe.odb; do \
			cd $(CURDIR)/$(SPARES_ROOT) && TIMING_CORNER=$$corner TIMING_ODB=$${layout#*:} TIMING_OUT=$(CURDIR)/build/metal_eco/timing/$${layout%%:*} \
				$(PLACE_ROUTE) eco/metal_timing.tcl > $(CURDIR)/build/metal_eco/timing/$${layout%%:*}_$$corner.log 2>&1 \
				|| { tail -5 $(CURDIR)/build/metal_eco/timing/$${layout%%:*}_$$corner.log; exit 1; }; \
			grep "^metal_timing:" $(CURDIR)/build/metal_eco/timing/$${layout%%:*}_$$corner.log | sed "s/^/$${layout%%:*} /"; \
		done; \
	done | tee build/metal_eco/timing/summary.txt

# the project's own checks on the ECO, in the base's folder with the grade's settings. The floorplan check
# judges the placed design, whose chain tracer follows buffers and inverter pairs but not the odd inverter
# chains of repair after the tree, and the ECO moves no cell, which the frozen check proves, so it runs on the
# base's placement alone.
METAL_DEF := $(CURDIR)/build/metal_eco/final/ebro_xpe.def

.PHONY: metal-checks metal-check-clocks metal-check-cells metal-scan-check metal-reset-check \
	metal-equivalence-routed metal-spare-map metal-masks
metal-checks: metal-check-clocks metal-check-cells metal-scan-check metal-reset-check \
	metal-equivalence-routed metal-spare-map metal-masks

metal-check-clocks: build/metal_eco/final/ebro_xpe.def
	cd $(SPARES_ROOT) && CHECK_DEF=$(METAL_DEF) CHECK_EXTRACT=1 $(PLACE_ROUTE) scripts/check_clocks.tcl > $(CURDIR)/build/metal_eco/final/check_clocks.log 2>&1 \
		|| (grep "^PASS\|^FAIL\|rror" $(CURDIR)/build/metal_eco/final/check_clocks.log; false)
	@grep "^PASS\|^FAIL\|^check_clocks" build/metal_eco/final/check_clocks.log

metal-check-cells: build/metal_eco/final/ebro_xpe.def
	cd $(SPARES_ROOT) && CHECK_DEF=$(METAL_DEF) $(PLACE_ROUTE) scripts/check_hold_share.tcl > $(CURDIR)/build/metal_eco/final/check_hold_share.log 2>&1 \
		|| (grep "^FAIL\|rror" $(CURDIR)/build/metal_eco/final/check_hold_share.log; false)
	@grep "^PASS" build/metal_eco/final/check_hold_share.log
	cd $(SPARES_ROOT) && CHECK_DEF=$(METAL_DEF) $(PLACE_ROUTE) scripts/check_vt_share.tcl > $(CURDIR)/build/metal_eco/final/check_vt_share.log 2>&1 \
		|| (grep "^FAIL\|rror" $(CURDIR)/build/metal_eco/final/check_vt_share.log; false)
	@grep "^PASS" build/metal_eco/final/check_vt_share.log

metal-scan-check: build/metal_eco/final/ebro_xpe.def
	SCAN_CHECK_DIR=build/metal_eco/verify/scan scripts/scan_shift_check.sh $<

metal-reset-check: build/metal_eco/final/ebro_xpe.v build/rev12/synth/ebro_xpe.v
	RESET_X_DIR=build/metal_eco/verify/reset_x tools/sim/reset_x_check.sh rtl $(REV12_COPY)/rtl \
		netlist build/rev12/synth/ebro_xpe.v netlist build/metal_eco/final/ebro_xpe.v

metal-equivalence-routed: build/metal_eco/final/ebro_xpe.v build/rev12/design.json
	$(call prove_routed,build/metal_eco/final/ebro_xpe.v,$(REV12_RTL_FILES),build/rev12/synth/stages,$(abspath build)/metal_eco/equivalence_routed)

# every spare with its kind, place and whether the ECO took it, and the layers whose shapes differ from the base
metal-spare-map: build/metal_eco/final/ebro_xpe.def
	@mkdir -p build/metal_eco/handoff
	python3 eco/spare_map.py $(METAL_BASE)/ebro_xpe.def $< build/metal_eco/plan/binding.txt > build/metal_eco/handoff/ebro_xpe_spares.csv
	@tail -1 build/metal_eco/handoff/ebro_xpe_spares.csv

metal-masks: build/metal_eco/final/ebro_xpe.def
	@mkdir -p build/metal_eco/handoff
	python3 eco/changed_masks.py $(METAL_BASE)/ebro_xpe.def $< > build/metal_eco/handoff/ebro_xpe_masks.txt
	@cat build/metal_eco/handoff/ebro_xpe_masks.txt

# hand-off views of the ECO, made by the rules of 1.0 in a folder whose build/flow/final is the ECO's and whose
# flow is the base's
METAL_VIEW_ROOT := build/metal_eco/view

$(METAL_VIEW_ROOT)/build/flow/final: | spares-root
	mkdir -p $(METAL_VIEW_ROOT)/build/flow build/metal_eco/handoff
	ln -sfn $(abspath $(SPARES_ROOT))/flow $(METAL_VIEW_ROOT)/flow
	ln -sfn $(CURDIR)/constraints $(METAL_VIEW_ROOT)/constraints
	ln -sfn $(CURDIR)/scripts $(METAL_VIEW_ROOT)/scripts
	ln -sfn $(CURDIR)/tools $(METAL_VIEW_ROOT)/tools
	ln -sfn $(abspath build/metal_eco/handoff) $(METAL_VIEW_ROOT)/build/handoff
	ln -sfn $(abspath build/metal_eco/final) $@

.PHONY: metal-handoff metal-abstract
metal-handoff: build/metal_eco/final/ebro_xpe.gds $(METAL_VIEW_ROOT)/build/flow/final metal-spare-map metal-masks
	$(MAKE) --no-print-directory -C $(METAL_VIEW_ROOT) -f flow/handoff.mk handoff PLACE_ROUTE="$(PLACE_ROUTE)" \
		HANDOFF_SDC_VARS="core_period=909 core_setup_uncertainty=27.3 cfg_period=1818 cfg_setup_uncertainty=54.6"

metal-abstract: metal-handoff eco-handoff
	python3 grade/compare_lef.py build/eco/handoff/ebro_xpe.lef build/metal_eco/handoff/ebro_xpe.lef
