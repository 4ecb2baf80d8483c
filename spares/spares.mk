# the layout of revision 1.3: the 1.1 GHz grade's flow on revision 1.3 as synthesized for 1.0, with spare cells
# inserted after global placement
SPARES_CONFIG := $(REV13_CONFIG)
SPARES_ROOT := build/rev13/root
SPARES_THREADS ?= $(TOOL_THREADS)
SPARES_STAGES := floorplan pins grid scan global place cts route eco final

SPARES_MAKE = $(MAKE) --no-print-directory -C $(SPARES_ROOT) -f $(CURDIR)/spares/root.mk -o build/flow/synth/ebro_xpe.v \
	TOOL_THREADS=$(SPARES_THREADS)

.PHONY: spares-root $(addprefix spares-,$(SPARES_STAGES))
spares-root: build/rev13/synth/ebro_xpe.v
	@spares/root.sh $(SPARES_ROOT) build/rev13/synth/ebro_xpe.v

$(addprefix spares-,$(SPARES_STAGES)): spares-%: spares-root
	$(SPARES_MAKE) $*

spares-classes-%: spares-root
	$(SPARES_MAKE) -o build/flow/$*/ebro_xpe.odb TOOL_THREADS=4 build/flow/$*/classes.txt

# GDS and hand-off views, by the rules of 1.0 in the base's folder
.PHONY: spares-gds spares-handoff
spares-gds: spares-root
	$(SPARES_MAKE) gds

spares-handoff: spares-gds
	$(SPARES_MAKE) -f $(CURDIR)/flow/handoff.mk handoff \
		HANDOFF_SDC_VARS="core_period=909 core_setup_uncertainty=27.3 cfg_period=1818 cfg_setup_uncertainty=54.6"
	python3 eco/spare_map.py $(SPARES_ROOT)/build/flow/final/ebro_xpe.def > $(SPARES_ROOT)/build/handoff/ebro_xpe_spares.csv
	@tail -1 $(SPARES_ROOT)/build/handoff/ebro_xpe_spares.csv

# the project's own checks on the base
.PHONY: spares-checks spares-check-floorplan spares-check-clocks spares-check-cells spares-check-spares spares-check-spares-bad \
	spares-scan-check spares-reset-check spares-equivalence-routed spares-abstract
spares-checks: spares-check-floorplan spares-check-clocks spares-check-cells spares-check-spares spares-scan-check \
	spares-reset-check spares-equivalence-routed spares-abstract

spares-check-floorplan spares-check-clocks spares-check-cells: spares-check-%: spares-root
	$(SPARES_MAKE) check-$*

spares-check-spares spares-check-spares-bad: spares-check-%: spares-place
	$(SPARES_MAKE) check-$*

spares-scan-check: spares-final
	cd $(SPARES_ROOT) && SCAN_CHECK_DIR=build/verify/scan scripts/scan_shift_check.sh build/flow/final/ebro_xpe.def

spares-reset-check: spares-final
	RESET_X_DIR=build/rev13/verify/reset_x tools/sim/reset_x_check.sh rtl $(REV13_COPY)/rtl \
		netlist $(SPARES_ROOT)/build/flow/synth/ebro_xpe.v netlist $(SPARES_ROOT)/build/flow/final/ebro_xpe.v

spares-equivalence-routed: spares-final
	$(call prove_routed,$(SPARES_ROOT)/build/flow/final/ebro_xpe.v,$(REV13_RTL_FILES),$(SPARES_ROOT)/build/flow/synth/stages,$(abspath build)/rev13/equivalence_routed)

spares-abstract: spares-handoff eco-handoff
	python3 grade/compare_lef.py build/eco/handoff/ebro_xpe.lef $(SPARES_ROOT)/build/handoff/ebro_xpe.lef

# the base through global placement with its checks, the equivalence of its stitched netlist, the sign-off's
# early checks on its placement, and the floorplan, scan and spare checks, for CI
.PHONY: spares-ci spares-ci-flow spares-equivalence spares-early
spares-ci: spares-ci-flow spares-equivalence spares-early spares-check-floorplan spares-check-spares \
	spares-check-spares-bad

spares-ci-flow: spares-root
	$(SPARES_MAKE) ci-flow

spares-equivalence: spares-global
	$(call prove_routed,$(SPARES_ROOT)/build/flow/global/ebro_xpe.v,$(REV13_RTL_FILES),$(SPARES_ROOT)/build/flow/synth/stages,$(abspath build)/rev13/equivalence_global)

spares-early: spares-place build/rev13/design.json
	$(SIGNOFF) run $(SPARES_CONFIG) -j $(JOBS) --early $(SPARES_ROOT)/build/flow/place/ebro_xpe.def --out build/signoff/spares_early

# layout picture of the routed base
runs/rev13_route.png: $(SPARES_ROOT)/build/flow/final/ebro_xpe.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LAYERS=routed QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
		> build/rev13/picture.log 2>&1

# the rebuilt layout against the layout of its record run
.PHONY: spares-check-defs
spares-check-defs: spares-final
	grep -v '^#' runs/rev13-defs.md5 | md5sum -c -
