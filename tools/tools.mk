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
LIBERTY_SLOW := $(foreach vt,L R,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeregfile_64x64.lib
EQUIV_DIR = $(realpath build)/flow/eqcheck

.PHONY: equivalence
equivalence: build/flow/global/ebro_xpe.odb build/flow/synth/ebro_xpe.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top ebro_xpe $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r build/flow/synth/stages $(EQUIV_DIR)/in/stages
	python3 tools/eqcheck_job.py $(LIBERTY_SLOW) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PROVE) --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; false)
	@tail -3 $(EQUIV_DIR)/eqcheck.log
