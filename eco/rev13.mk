# revision 1.3: revision 1.2 with the open-stripe table mended, patched onto the copy of revision 1.2 and run
# at the clocks of the 1.1 GHz grade
REV13_CONFIG := signoff/ebro_xpe_rev13.toml
REV13_COPY := build/rev13/src
REV13_RTL_FILES := $(addprefix $(REV13_COPY)/,$(RTL_FILES))

build/rev13/work/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(INPUTS_REV13_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patched copy
INPUTS_REV13_copy = $(INPUTS_REV12_copy) eco/rtl_1_3.patch eco/bench_1_3.patch

build/rev13/work/copy.done: build/rev13/work/copy.md5 build/rev12/work/copy.done
	rm -rf $(REV13_COPY) && mkdir -p $(REV13_COPY)
	cp -r $(REV12_COPY)/rtl $(REV12_COPY)/tb $(REV12_COPY)/model $(REV13_COPY)/
	patch -s -p1 -d $(REV13_COPY) < eco/rtl_1_3.patch
	patch -s -p1 -d $(REV13_COPY) < eco/bench_1_3.patch
	touch $@

build/rev13/design.json: build/rev13/work/copy.done eco/patched_design.py grade/grade.mk
	python3 eco/patched_design.py design.json $(REV13_COPY) $(addprefix --clock ,$(GRADE_CLOCKS)) > $@.new
	@mv $@.new $@

$(REV13_RTL_FILES): build/rev13/work/copy.done
	@test -f $@

.PHONY: rev13-copy rev13-bench rev13-bench-ci rev13-bench-case
rev13-copy: build/rev13/design.json

rev13-bench: build/rev13/design.json
	$(SIGNOFF) run $(REV13_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/rev13_bench

rev13-bench-ci: build/rev13/design.json
	$(SIGNOFF) run $(REV13_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/rev13_bench_ci

# a park that may cut a last page, as in revision 1.2, must fail the parks cases, which the stripes run ends
# with and the parks run holds alone
REV13_CASE := build/rev13/cases/park_cuts_last_page

rev13-bench-case: build/rev13/design.json
	rm -rf $(REV13_CASE) && mkdir -p $(REV13_CASE)
	cp -r $(REV13_COPY)/rtl $(REV13_COPY)/tb $(REV13_COPY)/model $(REV13_CASE)/
	patch -s -p4 -d $(REV13_CASE) < tests/cases/park_cuts_last_page.patch
	! BENCH_ROOT=$(REV13_CASE) PERIOD_NS=0.909 tools/sim/run_bench.sh +test=parks
	grep "last page: stripe [0-9]* never reached egress" $(REV13_CASE)/$(BENCH_LOGS)/test-parks.log

# synthesis of revision 1.3 with the script of 1.0, as for the grade
INPUTS_REV13_synth = tools/synth.tcl constraints/func.sdc build/rev13/work/copy.done $(REV13_RTL_FILES)

build/rev13/work/synth.md5: build/rev13/work/copy.done

build/rev13/synth/ebro_xpe.v: build/rev13/work/synth.md5
	@mkdir -p $(@D)
	$(SYNTHESIZE) build/rev13/synth $(REV13_RTL_FILES) > build/rev13/synth/synth.log 2>&1 || (tail -20 build/rev13/synth/synth.log; false)

.PHONY: rev13-synth
rev13-synth: build/rev13/synth/ebro_xpe.v
