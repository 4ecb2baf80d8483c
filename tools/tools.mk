# tool commands
TOOL_THREADS := 8
SYNTHESIZE := gatesyn tools/synth.tcl
PLACE_ROUTE := laypnr -exit -no_init -threads $(TOOL_THREADS)
PROVE := eqcheck

# the constraints source the port-budget procedures that come with the sign-off command
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/xpe_pkg.sv $(filter-out rtl/xpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# bench logs of the simulator's runs, below a source tree
BENCH_LOGS := build/bench/poppy/logs

# synthesis
INPUTS_synth = tools/synth.tcl constraints/func.sdc $(wildcard design.json) $(RTL_FILES)

build/flow/synth/ebro_xpe.v: build/flow/synth/inputs.md5
	$(SYNTHESIZE) build/flow/synth $(RTL_FILES) > build/flow/synth/synth.log 2>&1 || (tail -20 build/flow/synth/synth.log; false)
	@grep -h "FLOW-040" build/flow/synth/synth.log

.PHONY: synth
synth: build/flow/synth/ebro_xpe.v

# equivalence of the stitched netlist after global placement with the RTL, in functional use, or of another
# netlist of the layout given as EQUIV_NETLIST
EQUIV_NETLIST ?= build/flow/global/ebro_xpe.v
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SLOW := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeregfile_64x64.lib
EQUIV_DIR = $(realpath build)/flow/eqcheck
EQUIV_THREADS ?= $(TOOL_THREADS)

.PHONY: equivalence
equivalence: build/flow/global/ebro_xpe.odb build/flow/synth/ebro_xpe.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top ebro_xpe $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r build/flow/synth/stages $(EQUIV_DIR)/in/stages
	python3 tools/eqcheck_job.py --threads $(EQUIV_THREADS) $(LIBERTY_SLOW) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PROVE) --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; false)
	@tail -3 $(EQUIV_DIR)/eqcheck.log

# equivalence of the routed netlist, with clock trees, repair and trim, with the RTL. The tap cells carry only
# supply pins and are deleted from the copy, so that the job can run with no_guess and refuse any other cell
# that it would drop. A verdict other than EQUIVALENT, an undecided one included, fails.
# prove_routed: netlist, RTL files, synthesis stages for hints, work folder
define prove_routed
	rm -rf $(4) && mkdir -p $(4)/in
	gatesyn ref --top ebro_xpe $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
		-o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 || (tail -20 $(4)/ref.log; false)
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		-e '/^ *TAPCELL_ASAP7_75t_R [^ ]* ();$$/d' $(1) > $(4)/in/net.v
	@echo "$$(grep -c '^ *TAPCELL_ASAP7_75t_R ' $(1)) tap cells deleted from $(1)"
	cp -r $(3) $(4)/in/stages
	python3 tools/eqcheck_job.py --threads $(EQUIV_THREADS) --no-guess $(LIBERTY_SLOW) > $(4)/job.yaml
	cd $(4) && $(PROVE) --config job.yaml > eqcheck.log 2>&1 || (tail -1 eqcheck.log; false)
	@grep -q 'Verdict: EQUIVALENT (exit 0)' $(4)/eqcheck.log || (tail -1 $(4)/eqcheck.log; false)
	@tail -1 $(4)/eqcheck.log
	@python3 -c 'import json, sys; print("proof took %.0f s" % json.load(sys.stdin)["resources"]["wall_s"])' \
		< $(4)/eqcheck_report.json
endef

ROUTED_NETLIST ?= build/flow/final/ebro_xpe.v
ROUTED_EQUIV_DIR = $(realpath build)/flow/eqcheck_routed

.PHONY: equivalence-routed eco-equivalence-routed
equivalence-routed: build/flow/final/ebro_xpe.odb build/flow/synth/ebro_xpe.v
	$(call prove_routed,$(ROUTED_NETLIST),$(RTL_FILES),build/flow/synth/stages,$(ROUTED_EQUIV_DIR))

# the ECO's routed netlist against the patched RTL, with the hints of its synthesis
ECO_ROUTED_NETLIST ?= build/eco/final/ebro_xpe.v
ECO_EQUIV_DIR ?= $(realpath build)/eco/eqcheck_routed

eco-equivalence-routed: build/eco/final/ebro_xpe.odb build/eco/synth/ebro_xpe.v
	$(call prove_routed,$(ECO_ROUTED_NETLIST),$(ECO_RTL_FILES),build/eco/synth/stages,$(ECO_EQUIV_DIR))

# surviving mutants against the RTL, each on a mutated copy of its unit from a reset. An undecided proof fails.
MUTANT_PROOFS ?= 98

.PHONY: mutant-proofs
mutant-proofs:
	status=0; \
	for number in $(MUTANT_PROOFS); do \
		THREADS=$(EQUIV_THREADS) tools/mutant_proof.sh $$number $(LIBERTY_SLOW) || status=1; \
	done; \
	exit $$status
