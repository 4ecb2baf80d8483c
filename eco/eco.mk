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
INPUTS_ECO_final = eco/eco.tcl eco/eco.mk flow/open_modes.tcl flow/extract.tcl constraints/shift.sdc $(FLOW_COMMON) \
	build/eco/plan/plan.txt build/flow/final/ebro_xpe.def

build/eco/work/final.md5: build/eco/plan/plan.txt build/flow/final/ebro_xpe.odb

# a copied cell whose own pins share nets can leave the router no clean access while its neighbours are held,
# so the stage is run again with the new cells started from places moved by a row, until a route is clean
ECO_SHIFTS := 0,0 0,-270 0,270 0,-540 0,540

build/eco/final/ebro_xpe.odb: build/eco/work/final.md5
	@mkdir -p $(@D)
	@for shift in $(ECO_SHIFTS); do \
		ECO_SHIFT="$$(echo $$shift | tr , ' ')" $(PLACE_ROUTE) eco/eco.tcl > build/eco/final/stage.log 2>&1 \
			|| { tail -20 build/eco/final/stage.log; exit 1; }; \
		violations=$$(grep -c "violation type" build/eco/final/drc.rpt); \
		cp build/eco/final/stage.log build/eco/final/stage_$$shift.log; \
		echo "eco: new cells started $$shift nm from their centre of connections, $$violations routing violations"; \
		[ $$violations -eq 0 ] && break; \
	done; true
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

# hand-off views of the ECO, made by the rules of 1.0 in a folder whose build/flow/final is the ECO's
ECO_VIEW_ROOT := build/eco/view

$(ECO_VIEW_ROOT)/build/flow/final:
	mkdir -p $(ECO_VIEW_ROOT)/build/flow build/eco/handoff
	ln -sfn $(CURDIR)/flow $(ECO_VIEW_ROOT)/flow
	ln -sfn $(CURDIR)/constraints $(ECO_VIEW_ROOT)/constraints
	ln -sfn $(CURDIR)/scripts $(ECO_VIEW_ROOT)/scripts
	ln -sfn $(abspath build/eco/handoff) $(ECO_VIEW_ROOT)/build/handoff
	ln -sfn $(abspath build/eco/final) $@

.PHONY: eco-handoff
eco-handoff: build/eco/final/ebro_xpe.gds $(ECO_VIEW_ROOT)/build/flow/final
	$(MAKE) --no-print-directory -C $(ECO_VIEW_ROOT) -f flow/handoff.mk handoff PLACE_ROUTE="$(PLACE_ROUTE)"

# the project's own checks on the ECO layout
.PHONY: eco-checks eco-check-floorplan eco-check-clocks eco-check-cells eco-scan-check eco-reset-check eco-proofs \
	eco-schedule-check
eco-checks: eco-check-floorplan eco-check-clocks eco-check-cells eco-scan-check eco-reset-check \
	eco-equivalence-routed eco-proofs eco-schedule-check

eco-check-floorplan: build/eco/final/ebro_xpe.def
	CHECK_DEF=$< $(PLACE_ROUTE) scripts/check_floorplan.tcl > build/eco/final/check_floorplan.log 2>&1 || (grep -v "^read \|^\[" build/eco/final/check_floorplan.log | tail -15; false)
	@grep "^PASS\|^FAIL\|^check_floorplan" build/eco/final/check_floorplan.log

eco-check-clocks: build/eco/final/ebro_xpe.def
	CHECK_DEF=$< CHECK_EXTRACT=1 $(PLACE_ROUTE) scripts/check_clocks.tcl > build/eco/final/check_clocks.log 2>&1 || (grep "^PASS\|^FAIL\|rror" build/eco/final/check_clocks.log; false)
	@grep "^PASS\|^FAIL\|^check_clocks" build/eco/final/check_clocks.log

eco-check-cells: build/eco/final/ebro_xpe.def
	CHECK_DEF=$< $(PLACE_ROUTE) scripts/check_hold_share.tcl > build/eco/final/check_hold_share.log 2>&1 || (grep "^FAIL\|rror" build/eco/final/check_hold_share.log; false)
	@grep "^PASS" build/eco/final/check_hold_share.log
	CHECK_DEF=$< $(PLACE_ROUTE) scripts/check_vt_share.tcl > build/eco/final/check_vt_share.log 2>&1 || (grep "^FAIL\|rror" build/eco/final/check_vt_share.log; false)
	@grep "^PASS" build/eco/final/check_vt_share.log

eco-scan-check: build/eco/final/ebro_xpe.def
	SCAN_CHECK_DIR=build/eco/verify/scan scripts/scan_shift_check.sh $<

eco-reset-check: build/eco/synth/ebro_xpe.v build/eco/final/ebro_xpe.odb
	RESET_X_DIR=build/eco/verify/reset_x tools/sim/reset_x_check.sh rtl $(ECO_COPY)/rtl \
		netlist build/eco/synth/ebro_xpe.v netlist build/eco/final/ebro_xpe.v

eco-proofs: $(ECO_COPY)/design.json
	$(MAKE) --no-print-directory proof-restart PROOF_UNIT=$(ECO_COPY)/rtl/xpe_flush.sv PROOF_DIR=build/formal/eco_restart
	$(MAKE) --no-print-directory proof-command PROOF_UNIT=$(ECO_COPY)/rtl/xpe_csr.sv PROOF_DIR=build/formal/eco_command

# the SRAM clock pins of the ECO against those of 1.0
eco-schedule-check: build/handoff/ebro_xpe_schedule.csv eco-handoff
	python3 eco/compare_schedule.py build/handoff/ebro_xpe_schedule.csv build/eco/handoff/ebro_xpe_schedule.csv

# a bad ECO, with the cone of STRIPE_ERRORS bit 15 left out of the plan. The sign-off's fault puts its DEF in
# place of the ECO's, and eco-bad-cone requires the routed equivalence rule not to pass on it (it fails
# undecided, not with a trace: see the verification chapter).
build/eco/bad_cone/ebro_xpe.def: build/eco/plan/plan.txt build/eco/final/ebro_xpe.odb
	rm -rf build/eco/bad_cone && mkdir -p build/eco/bad_cone
	grep -v '^sink u_csr.stripe_errors\\\[15\\\]' build/eco/plan/plan.txt > build/eco/bad_cone/plan.txt
	@echo "eco-bad-cone: $$(diff build/eco/plan/plan.txt build/eco/bad_cone/plan.txt | grep -c '^<') plan line left out"
	ECO_PLAN=build/eco/bad_cone/plan.txt ECO_OUT=build/eco/bad_cone $(PLACE_ROUTE) eco/eco.tcl > build/eco/bad_cone/stage.log 2>&1 \
		|| (tail -20 build/eco/bad_cone/stage.log; false)

.PHONY: eco-bad-cone
eco-bad-cone: build/eco/bad_cone/ebro_xpe.def
	! $(MAKE) --no-print-directory eco-equivalence-routed ECO_ROUTED_NETLIST=build/eco/bad_cone/ebro_xpe.v \
		ECO_EQUIV_DIR=$(abspath build/eco/bad_cone/proof)
	@echo "eco-bad-cone: the routed equivalence does not pass on the ECO without the cone; its last word:"
	@tail -1 build/eco/bad_cone/proof/*.log

# picture of the change: copied cells in red, swept cells outlined, and the wires of the nets routed again
runs/eco.png: eco/picture.py build/flow/final/ebro_xpe.def build/eco/final/ebro_xpe.def
	python3 eco/picture.py build/flow/final/ebro_xpe.def build/eco/final/ebro_xpe.def build/eco/final/changes.txt build/eco/final/eco.svg
	convert build/eco/final/eco.svg -resize 640x -colors 64 $@

# bench runs of revision 1.1 on copies with one known change each. A command path one core_clk cycle deeper,
# which the interface chapter allows, must pass the csr run. Every other case must fail its run with the message
# of the check that it was made for.
bench_case = rm -rf build/cases/$(1) && mkdir -p build/cases && cp -r $(ECO_COPY) build/cases/$(1) && \
	patch -s -p1 -d build/cases/$(1) < tests/cases/$(1).patch && BENCH_ROOT=build/cases/$(1) tools/sim/run_bench.sh $(2)

# the log is named as run_bench.sh names it, "+test=random +seed=1" giving test-random_seed-1.log
bench_space := $(subst ,, )
bench_case_log = build/cases/$(1)/$(BENCH_LOGS)/$(subst $(bench_space),_,$(subst =,-,$(subst +,,$(strip $(2))))).log

.PHONY: bench-cases
bench-cases: $(ECO_COPY)/design.json
	$(call bench_case,csr_command_one_cycle_later,+test=csr)
	@grep "a clear meets" $(call bench_case_log,csr_command_one_cycle_later,+test=csr)
	! ( $(call bench_case,csr_clear_drops_relocation_refusal,+test=csr) )
	grep -q "STRIPE_ERRORS 00000001, expected 0 or 2" $(call bench_case_log,csr_clear_drops_relocation_refusal,+test=csr)
	! ( $(call bench_case,fill_request_one_cycle,+test=stripes) )
	grep -q "fill_req_valid fell before fill_req_ready rose" $(call bench_case_log,fill_request_one_cycle,+test=stripes)
	! ( $(call bench_case,new_stripe_waits_for_idle_flush,+test=nand_reset) )
	grep -q "the waiting stripe had not landed at the reset" \
		$(call bench_case_log,new_stripe_waits_for_idle_flush,+test=nand_reset)
	@echo "bench cases: the deeper command path passes and every faulty copy fails its check, as they must"

# the rebuilt ECO against release 1.1
.PHONY: eco-check-release-def
eco-check-release-def: build/eco/final/ebro_xpe.def
	grep -v '^#' runs/release-1.1-defs.md5 | md5sum -c -
