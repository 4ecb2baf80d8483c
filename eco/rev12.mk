# revision 1.2: COMMANDS held at 0xFFFF and ID version 2, patched onto the copy of revision 1.1 and run at the
# clocks of the 1.1 GHz grade
REV12_CONFIG := signoff/ebro_xpe_metal_eco.toml
REV12_COPY := build/rev12/src

build/rev12/work/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(INPUTS_REV12_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patched copy
INPUTS_REV12_copy = $(INPUTS_ECO_copy) eco/rtl_1_2.patch eco/bench_1_2.patch

build/rev12/work/copy.done: build/rev12/work/copy.md5 $(ECO_COPY)/design.json
	rm -rf $(REV12_COPY) && mkdir -p $(REV12_COPY)
	cp -r $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model $(REV12_COPY)/
	patch -s -p1 -d $(REV12_COPY) < eco/rtl_1_2.patch
	patch -s -p1 -d $(REV12_COPY) < eco/bench_1_2.patch
	touch $@

build/rev12/design.json: build/rev12/work/copy.done eco/patched_design.py grade/grade.mk
	python3 eco/patched_design.py design.json $(REV12_COPY) $(addprefix --clock ,$(GRADE_CLOCKS)) > $@.new
	@mv $@.new $@

.PHONY: rev12-copy rev12-bench rev12-bench-ci rev12-bench-case
rev12-copy: build/rev12/design.json

rev12-bench: build/rev12/design.json
	$(SIGNOFF) run $(REV12_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/rev12_bench

rev12-bench-ci: build/rev12/design.json
	$(SIGNOFF) run $(REV12_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/rev12_bench_ci

# the hold term one count off, so that 0xFFFF wraps, must fail the csr run at the check after 0xFFFF
REV12_CASE := build/rev12/cases/rev12_commands_wraps

rev12-bench-case: build/rev12/design.json
	rm -rf $(REV12_CASE) && mkdir -p $(REV12_CASE)
	cp -r $(REV12_COPY)/rtl $(REV12_COPY)/tb $(REV12_COPY)/model $(REV12_CASE)/
	patch -s -p4 -d $(REV12_CASE) < tests/cases/rev12_commands_wraps.patch
	! BENCH_ROOT=$(REV12_CASE) PERIOD_NS=0.909 tools/sim/run_bench.sh +test=csr
	grep "register 00c reads 00000001, expected 0000ffff" $(REV12_CASE)/$(BENCH_LOGS)/test-csr.log

# synthesis of revision 1.2 with the script of 1.0, which the sign-off's equivalence compares the ECO with
REV12_RTL_FILES := $(addprefix $(REV12_COPY)/,$(RTL_FILES))
INPUTS_REV12_synth = tools/synth.tcl constraints/func.sdc build/rev12/work/copy.done $(REV12_RTL_FILES)

build/rev12/work/synth.md5: build/rev12/work/copy.done

build/rev12/synth/ebro_xpe.v: build/rev12/work/synth.md5
	@mkdir -p $(@D)
	$(SYNTHESIZE) build/rev12/synth $(REV12_RTL_FILES) > build/rev12/synth/synth.log 2>&1 || (tail -20 build/rev12/synth/synth.log; false)

.PHONY: rev12-synth
rev12-synth: build/rev12/synth/ebro_xpe.v
