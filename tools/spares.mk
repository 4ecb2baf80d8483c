# trial mapping of the changes of revisions 1.1 and 1.2 onto the candidate spare kinds, and the patch of
# revision 1.2 on the synthesized base with stand-in spares, proved against the RTL of 1.2
SPARE_TRIAL := build/spare_trial
SPARE_CHANGES := rev_1_1 rev_1_2
SPARE_REV12_FILES ?= $(addprefix build/rev12/src/,$(RTL_FILES))

$(SPARE_TRIAL)/%/cells.txt: eco/spares/%_change.sv tools/spare_map.tcl
	@mkdir -p $(@D)
	gatesyn tools/spare_map.tcl $(@D) $*_change $< > $(@D)/map.log 2>&1 || (tail -5 $(@D)/map.log; false)
	@grep "^spares: " $(@D)/map.log | grep -v "cells allowed"

.PHONY: spare-kinds
spare-kinds: $(foreach change,$(SPARE_CHANGES),$(SPARE_TRIAL)/$(change)/cells.txt)

# patched netlist: patch description, output folder. Four unplaced clusters of the CSR's content stand beside
# the base.
define metal_patch_netlist
	rm -rf $(2) && mkdir -p $(2)
	METAL_OUT=$(2) METAL_NETLIST=build/eco/synth/ebro_xpe.v METAL_PATCH=$(1) \
		laypnr -exit -no_init -threads 2 eco/metal_patch_netlist.tcl > $(2)/patch.log 2>&1 || (tail -5 $(2)/patch.log; false)
	@grep "^metal_patch:" $(2)/patch.log
endef

METAL_INPUTS := eco/metal_patch.tcl eco/metal_patch_netlist.tcl spares/flow/spare_settings.tcl build/eco/synth/ebro_xpe.v

$(SPARE_TRIAL)/patched/ebro_xpe.v: eco/metal_patch_1_2.txt $(METAL_INPUTS)
	$(call metal_patch_netlist,$<,$(@D))

.PHONY: spare-patch-proof spare-patch-proof-bad
SPARE_PATCHED ?= $(SPARE_TRIAL)/patched/ebro_xpe.v
SPARE_PROOF ?= $(realpath build)/spare_trial/proof

spare-patch-proof: $(SPARE_PATCHED)
	$(call prove_routed,$<,$(SPARE_REV12_FILES),build/eco/synth/stages,$(SPARE_PROOF))

# the same patch without the load of bit 9, which must not pass
spare-patch-proof-bad: eco/metal_patch_1_2.txt $(METAL_INPUTS)
	@mkdir -p $(SPARE_TRIAL)/bad
	grep -v '^load _52185_/C2 ' $< > $(SPARE_TRIAL)/bad/patch.txt
	$(call metal_patch_netlist,$(SPARE_TRIAL)/bad/patch.txt,$(SPARE_TRIAL)/bad/patched)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-patch-proof \
		SPARE_PATCHED=$(SPARE_TRIAL)/bad/patched/ebro_xpe.v SPARE_PROOF=$(realpath build)/spare_trial/bad/proof
	@echo "spare-patch-proof-bad: the patch without the load of bit 9 does not pass, as it must not"
