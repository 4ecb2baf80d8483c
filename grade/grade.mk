# 1.1 GHz grade: the patched copy of revision 1.1 at the grade's clock periods
GRADE_CONFIG := signoff/ebro_xpe_1100.toml
GRADE_CLOCKS := core_clk=0.909 cfg_clk=1.818 nand_clk=2.5 scan_clk=10.0

build/grade/design.json: $(ECO_COPY)/design.json eco/patched_design.py grade/grade.mk
	@mkdir -p $(@D)
	python3 eco/patched_design.py design.json $(ECO_COPY) $(addprefix --clock ,$(GRADE_CLOCKS)) > $@.new
	@mv $@.new $@

.PHONY: grade-bench grade-bench-ci
grade-bench: build/grade/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/grade_bench

grade-bench-ci: build/grade/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/grade_bench_ci

# the grade's layout: the flow of 1.0 in its own folder, with the grade's scripts standing in where they
# differ, from the netlist of revision 1.1 as synthesized for 1.0
GRADE_ROOT := build/grade/root
GRADE_THREADS ?= $(TOOL_THREADS)
GRADE_STAGES := floorplan pins grid scan global place cts route eco final

.PHONY: grade-root $(addprefix grade-,$(GRADE_STAGES))
grade-root: build/eco/synth/ebro_xpe.v
	@grade/root.sh $(GRADE_ROOT) build/eco/synth/ebro_xpe.v

$(addprefix grade-,$(GRADE_STAGES)): grade-%: grade-root
	$(MAKE) --no-print-directory -C $(GRADE_ROOT) -f $(CURDIR)/grade/root.mk -o build/flow/synth/ebro_xpe.v \
		TOOL_THREADS=$(GRADE_THREADS) $*

# failing setup endpoints by class after a stage of the grade's layout, as grade-classes-STAGE
grade-classes-%: grade-root
	$(MAKE) --no-print-directory -C $(GRADE_ROOT) -f $(CURDIR)/grade/root.mk -o build/flow/synth/ebro_xpe.v \
		-o build/flow/$*/ebro_xpe.odb TOOL_THREADS=4 build/flow/$*/classes.txt

GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_ROOT) -f $(CURDIR)/grade/root.mk -o build/flow/synth/ebro_xpe.v \
	TOOL_THREADS=$(GRADE_THREADS)

# GDS and hand-off views of the grade, by the rules of 1.0 in the grade's folder
.PHONY: grade-gds grade-handoff
grade-gds: grade-root
	$(GRADE_MAKE) gds

grade-handoff: grade-gds
	$(GRADE_MAKE) -f $(CURDIR)/flow/handoff.mk handoff \
		HANDOFF_SDC_VARS="core_period=909 core_setup_uncertainty=27.3 cfg_period=1818 cfg_setup_uncertainty=54.6"

# the project's own checks on the grade's layout
.PHONY: grade-checks grade-check-floorplan grade-check-clocks grade-check-cells grade-scan-check grade-reset-check \
	grade-equivalence-routed grade-abstract grade-abstract-bad
grade-checks: grade-check-floorplan grade-check-clocks grade-check-cells grade-scan-check grade-reset-check \
	grade-equivalence-routed eco-proofs grade-abstract grade-abstract-bad

grade-check-floorplan grade-check-clocks grade-check-cells: grade-check-%: grade-root
	$(GRADE_MAKE) check-$*

grade-scan-check: grade-final
	cd $(GRADE_ROOT) && SCAN_CHECK_DIR=build/verify/scan scripts/scan_shift_check.sh build/flow/final/ebro_xpe.def

grade-reset-check: grade-final
	RESET_X_DIR=build/grade/verify/reset_x tools/sim/reset_x_check.sh rtl $(ECO_COPY)/rtl \
		netlist $(GRADE_ROOT)/build/flow/synth/ebro_xpe.v netlist $(GRADE_ROOT)/build/flow/final/ebro_xpe.v

grade-equivalence-routed: grade-final
	$(call prove_routed,$(GRADE_ROOT)/build/flow/final/ebro_xpe.v,$(ECO_RTL_FILES),$(GRADE_ROOT)/build/flow/synth/stages,$(abspath build)/grade/equivalence_routed)

# the grade drops into the slot of 1.0 and 1.1: its abstract must equal 1.1's in outline and in every pin's
# name, direction, layer and position. The check is also run on a copy with one pin moved by a track, which
# it must refuse.
GRADE_LEF := $(GRADE_ROOT)/build/handoff/ebro_xpe.lef

grade-abstract: grade-handoff eco-handoff
	python3 grade/compare_lef.py build/eco/handoff/ebro_xpe.lef $(GRADE_LEF)

grade-abstract-bad: grade-handoff eco-handoff
	@mkdir -p build/grade/verify
	awk '/^  PIN cfg_rst_n/ {pin = 1} pin && /^ *RECT / {$$3 = sprintf("%.3f", $$3 + 0.576); $$5 = sprintf("%.3f", $$5 + 0.576); pin = 0} {print}' \
		$(GRADE_LEF) > build/grade/verify/moved_pin.lef
	! python3 grade/compare_lef.py build/eco/handoff/ebro_xpe.lef build/grade/verify/moved_pin.lef
	@echo "grade-abstract-bad: the abstract with cfg_rst_n moved by one track is refused, as it must be"

# the grade's flow through global placement with its checks, the equivalence of its stitched netlist, the
# sign-off's early checks on its placement, and the floorplan and scan check, for CI
.PHONY: grade-ci grade-ci-flow grade-equivalence grade-early
grade-ci: grade-ci-flow grade-equivalence grade-early grade-check-floorplan

grade-ci-flow: grade-root
	$(GRADE_MAKE) ci-flow

grade-equivalence: grade-global
	$(call prove_routed,$(GRADE_ROOT)/build/flow/global/ebro_xpe.v,$(ECO_RTL_FILES),$(GRADE_ROOT)/build/flow/synth/stages,$(abspath build)/grade/equivalence_global)

grade-early: grade-place build/grade/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(JOBS) --early $(GRADE_ROOT)/build/flow/place/ebro_xpe.def --out build/signoff/grade_early

# layout picture of the grade's routed design
runs/grade_route.png: $(GRADE_ROOT)/build/flow/final/ebro_xpe.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LAYERS=routed QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
		> build/grade/picture.log 2>&1

# leakage at TT of 1.0 and of the grade, beside each other
.PHONY: grade-leakage
grade-leakage: build/flow/final/ebro_xpe.def
	@mkdir -p build/grade/verify
	for def in build/flow/final/ebro_xpe.def $(GRADE_ROOT)/build/flow/final/ebro_xpe.def; do \
		echo "$$def"; LEAKAGE_DEF=$$def openroad -no_init -exit scripts/leakage.tcl 2>&1 | grep -E "^(Group|Sequential|Combinational|Macro)"; \
	done | tee build/grade/verify/leakage.txt

# the rebuilt grade against the layout of its record run
.PHONY: grade-check-defs
grade-check-defs: grade-final
	grep -v '^#' runs/grade-defs.md5 | md5sum -c -
