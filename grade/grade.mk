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
