SIGNOFF ?= signoff
JOBS ?= 8
SIGNOFF_FLAGS ?=
CONFIG := signoff/ebro_xpe.toml

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include flow/handoff.mk
include tb/formal/formal.mk
include eco/eco.mk
include eco/rev12.mk
include eco/rev13.mk
include grade/grade.mk
include spares/spares.mk

.PHONY: ci bench mutants early check-floorplan signoff

# what CI runs on every landing. The unit proofs also run on the units of 1.1, which the grade shares, the
# layouts of 1.0 and of the grade run side by side, at seven threads each, and then revision 1.3's layout
# with spare cells through placement with its spare check.
ci: bench eco-bench grade-bench-ci rev12-bench-case rev13-bench-ci rev13-bench-case bench-cases proofs proofs-bad \
	eco-proofs ci-layouts

.PHONY: ci-layouts
ci-layouts: build/eco/synth/ebro_xpe.v
	@mkdir -p build/ci
	( $(MAKE) --no-print-directory TOOL_THREADS=7 ci-flow equivalence early check-floorplan > build/ci/release.log 2>&1; \
		echo $$? > build/ci/release.status ) & \
	( $(MAKE) --no-print-directory TOOL_THREADS=7 grade-ci > build/ci/grade.log 2>&1; echo $$? > build/ci/grade.status ) & \
	wait; cat build/ci/release.log build/ci/grade.log; \
	[ "$$(cat build/ci/release.status)" = 0 ] && [ "$$(cat build/ci/grade.status)" = 0 ]
	$(MAKE) --no-print-directory TOOL_THREADS=14 EQUIV_THREADS=14 spares-ci

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: build/flow/place/ebro_xpe.def
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early build/flow/place/ebro_xpe.def --out build/signoff/early

# whole sign-off from a clean checkout: 1.0, its ECO and the grade to GDS and hand-off views, the project's
# own checks on the three layouts, then the command on the three configurations side by side. A release run
# adds SIGNOFF_FLAGS=--release, and ECO_SIGNOFF_FLAGS or GRADE_SIGNOFF_FLAGS=--record renews one
# configuration's figures alone. Two commands at seven jobs each, with the own checks beside them, outgrew the
# 47 GB of memory (each command holds about 7 GB and each layout session about 2.6 GB), so they run at four
# jobs each, after the own checks.
SIGNOFF_JOBS ?= 4
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff: gds handoff eco-gds eco-handoff build/eco/bad_cone/ebro_xpe.def grade-handoff build/grade/design.json
	@mkdir -p build/signoff
	@echo "signoff: layouts and views built at $$(date -u +%T)"
	status=0; \
	$(MAKE) -k own-checks grade-checks || status=1; \
	echo "signoff: own checks ended at $$(date -u +%T)"; \
	( $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full > build/signoff/full.log 2>&1; \
		echo $$? > build/signoff/full.status; echo "signoff: 1.0 command ended at $$(date -u +%T)" ) & \
	( $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) --out build/signoff/eco > build/signoff/eco.log 2>&1; \
		echo $$? > build/signoff/eco.status; echo "signoff: 1.1 command ended at $$(date -u +%T)" ) & \
	( $(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS) --out build/signoff/grade > build/signoff/grade.log 2>&1; \
		echo $$? > build/signoff/grade.status; echo "signoff: grade command ended at $$(date -u +%T)" ) & \
	wait; \
	tail -1 build/signoff/full.log; tail -1 build/signoff/eco.log; tail -1 build/signoff/grade.log; \
	[ "$$(cat build/signoff/full.status)" = 0 ] || status=1; \
	[ "$$(cat build/signoff/eco.status)" = 0 ] || status=1; \
	[ "$$(cat build/signoff/grade.status)" = 0 ] || status=1; \
	exit $$status

# the grade's whole sign-off with its own checks, beside 1.0 and 1.1 rebuilt to GDS with every stage's DEF
# equal to the released ones, for a release of the grade alone. 1.0's and 1.1's own sign-off then stands
# from their release run.
GRADE_SIGNOFF_JOBS ?= 8

.PHONY: grade-signoff
grade-signoff: gds eco-gds grade-handoff build/grade/design.json
	@mkdir -p build/signoff
	@echo "grade-signoff: layouts and views built at $$(date -u +%T)"
	status=0; \
	$(MAKE) -k grade-checks check-release-defs eco-check-release-def grade-check-defs || status=1; \
	echo "grade-signoff: own checks ended at $$(date -u +%T)"; \
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(GRADE_SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS) --out build/signoff/grade > build/signoff/grade.log 2>&1 \
		|| status=1; \
	echo "grade-signoff: command ended at $$(date -u +%T)"; \
	tail -1 build/signoff/grade.log; \
	exit $$status

# the project's own checks on both layouts, and the rebuilt 1.0 against the release
.PHONY: own-checks check-release-defs
own-checks: check-release-defs check-floorplan check-clocks check-cells scan-check reset-check equivalence-routed \
	proofs eco-checks

check-release-defs: build/flow/final/ebro_xpe.def
	grep -v '^#' runs/release-1.0-defs.md5 | md5sum -c -

.PHONY: scan-check reset-check
scan-check: build/flow/final/ebro_xpe.def
	scripts/scan_shift_check.sh $<

reset-check: build/flow/synth/ebro_xpe.v build/flow/final/ebro_xpe.v
	tools/sim/reset_x_check.sh rtl rtl netlist build/flow/synth/ebro_xpe.v netlist build/flow/final/ebro_xpe.v

# revision 1.3: its layout with spare cells to GDS and hand-off views, beside 1.1's views for the abstract
# check, the own checks on the layout, then the command on revision 1.3's configuration. The metal-only ECO of
# revision 1.2 on the earlier spare-cell base is not part of the build (see the README).
REV13_SIGNOFF_JOBS ?= 8
REV13_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: rev13-signoff
rev13-signoff: spares-handoff eco-handoff build/rev13/design.json
	@mkdir -p build/signoff
	@echo "rev13-signoff: layouts and views built at $$(date -u +%T)"
	status=0; \
	$(MAKE) -k spares-check-defs spares-checks spares-check-spares-bad rev13-bench-case || status=1; \
	echo "rev13-signoff: own checks ended at $$(date -u +%T)"; \
	$(SIGNOFF) run $(REV13_CONFIG) -j $(REV13_SIGNOFF_JOBS) $(REV13_SIGNOFF_FLAGS) --out build/signoff/rev13 \
		> build/signoff/rev13.log 2>&1 || status=1; \
	echo "rev13-signoff: command ended at $$(date -u +%T)"; \
	tail -1 build/signoff/rev13.log; \
	exit $$status

# small pictures for the README
runs/%_small.png: runs/%.png
	convert $< -resize 480x -colors 64 $@
