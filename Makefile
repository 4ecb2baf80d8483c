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

.PHONY: ci bench mutants early check-floorplan signoff

# what CI runs on every landing
ci: bench proofs proofs-bad ci-flow equivalence early check-floorplan

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: build/flow/place/ebro_xpe.def
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early build/flow/place/ebro_xpe.def --out build/signoff/early

# whole sign-off from a clean checkout: the flow to GDS, the command, and the project's own checks. A release
# run adds SIGNOFF_FLAGS=--release.
signoff: gds handoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) -k check-floorplan check-clocks check-cells scan-check reset-check equivalence-routed proofs || status=1; \
	exit $$status

.PHONY: scan-check reset-check
scan-check: build/flow/final/ebro_xpe.def
	scripts/scan_shift_check.sh $<

reset-check: build/flow/synth/ebro_xpe.v build/flow/final/ebro_xpe.v
	tools/sim/reset_x_check.sh rtl rtl netlist build/flow/synth/ebro_xpe.v netlist build/flow/final/ebro_xpe.v

# small pictures for the README
runs/%_small.png: runs/%.png
	convert $< -resize 480x -colors 64 $@
