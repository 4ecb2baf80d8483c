SIGNOFF ?= signoff
JOBS ?= 8
CONFIG := signoff/ebro_xpe.toml

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include flow/handoff.mk

.PHONY: ci bench mutants early check-floorplan signoff

# what CI runs on every landing
ci: bench ci-flow equivalence early check-floorplan

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: build/flow/place/ebro_xpe.def
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early build/flow/place/ebro_xpe.def --out build/signoff/early

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

# small picture for the README
runs/place_small.png: runs/place.png
	convert $< -resize 480x -colors 64 $@
