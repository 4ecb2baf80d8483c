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
