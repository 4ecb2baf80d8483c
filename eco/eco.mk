# revision 1.1: the patched copy of the RTL and bench, its synthesis, and the functional ECO on the routed
# database of release 1.0
ECO_CONFIG := signoff/ebro_xpe_eco.toml
ECO_COPY := build/eco/src
ECO_RTL_FILES := $(addprefix $(ECO_COPY)/,$(RTL_FILES))
ECO_BENCH_FILES := $(wildcard tb/*.sv tb/models/*.v) model/xpe_ref_model.sv

build/eco/work/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(INPUTS_ECO_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patched copy
INPUTS_ECO_copy = design.json $(RTL_FILES) $(ECO_BENCH_FILES) eco/rtl.patch $(wildcard eco/bench.patch) eco/patched_design.py

$(ECO_COPY)/design.json: build/eco/work/copy.md5
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	cp --parents $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_COPY)/
	patch -s -p1 -d $(ECO_COPY) < eco/rtl.patch
	if [ -f eco/bench.patch ]; then patch -s -p1 -d $(ECO_COPY) < eco/bench.patch; fi
	python3 eco/patched_design.py design.json $(ECO_COPY) > $@

$(ECO_RTL_FILES): $(ECO_COPY)/design.json
	@test -f $@

.PHONY: eco-copy eco-bench
eco-copy: $(ECO_COPY)/design.json

eco-bench: $(ECO_COPY)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench

# synthesis of the patched copy, with the script of 1.0
INPUTS_ECO_synth = tools/synth.tcl constraints/func.sdc $(ECO_COPY)/design.json $(ECO_RTL_FILES)

build/eco/work/synth.md5: $(ECO_COPY)/design.json

build/eco/synth/ebro_xpe.v: build/eco/work/synth.md5
	@mkdir -p $(@D)
	$(SYNTHESIZE) build/eco/synth $(ECO_RTL_FILES) > build/eco/synth/synth.log 2>&1 || (tail -20 build/eco/synth/synth.log; false)
	@grep -h "FLOW-040" build/eco/synth/synth.log

# changed registers and the cones to copy, from the two syntheses and the routed netlist of 1.0
INPUTS_ECO_plan = eco/compare_netlists.py build/flow/synth/ebro_xpe.v build/eco/synth/ebro_xpe.v \
	build/flow/final/ebro_xpe.v build/flow/final/ebro_xpe.def

build/eco/work/plan.md5: build/eco/synth/ebro_xpe.v build/flow/final/ebro_xpe.odb

build/eco/plan/plan.txt: build/eco/work/plan.md5
	@mkdir -p $(@D)
	python3 eco/compare_netlists.py --inserted 'scan_out*' --old build/flow/synth/ebro_xpe.v \
		--new build/eco/synth/ebro_xpe.v --routed build/flow/final/ebro_xpe.v --routed-def build/flow/final/ebro_xpe.def \
		--plan $@.new --report build/eco/plan/report.txt $(LIBERTY_SLOW)
	@mv $@.new $@

# the ECO on the routed database of 1.0: copied cones, swept gates, new cells placed and their nets routed
INPUTS_ECO_final = eco/eco.tcl flow/open_modes.tcl flow/extract.tcl constraints/shift.sdc $(FLOW_COMMON) \
	build/eco/plan/plan.txt build/flow/final/ebro_xpe.def

build/eco/work/final.md5: build/eco/plan/plan.txt build/flow/final/ebro_xpe.odb

build/eco/final/ebro_xpe.odb: build/eco/work/final.md5
	@mkdir -p $(@D)
	$(PLACE_ROUTE) eco/eco.tcl > build/eco/final/stage.log 2>&1 || (tail -20 build/eco/final/stage.log; false)
	@grep "^eco:" build/eco/final/stage.log

build/eco/final/ebro_xpe.def build/eco/final/ebro_xpe.v: build/eco/final/ebro_xpe.odb
	@test -f $@

build/eco/final/ebro_xpe.gds: build/eco/final/ebro_xpe.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ > build/eco/final/gds.log 2>&1 || (tail -5 build/eco/final/gds.log; false)
	@tail -1 build/eco/final/gds.log

.PHONY: eco-synth eco-plan eco-layout eco-gds
eco-synth: build/eco/synth/ebro_xpe.v
eco-plan: build/eco/plan/plan.txt
eco-layout: build/eco/final/ebro_xpe.odb
eco-gds: build/eco/final/ebro_xpe.gds
