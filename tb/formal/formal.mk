# property proofs of single units, each with a cover task that shows its conditions reached. PROOF_UNIT takes
# another copy of the unit.
PROOFS := restart command
PROOF_UNIT_restart := rtl/xpe_flush.sv
PROOF_UNIT_command := rtl/xpe_csr.sv
PROOF_BAD_restart := tests/cases/flush_restart_keeps_count.patch
PROOF_BAD_command := tests/cases/csr_toggle_synchronized.patch
PROOF_DEPTH ?= 6
PROOF_DIR = build/formal/$*

.PHONY: proofs proofs-bad $(addprefix proof-,$(PROOFS)) $(addprefix proof-bad-,$(PROOFS))
proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS)): proof-%:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	sed -e 's#@ROOT@#$(CURDIR)#' -e 's#@UNIT@#$(abspath $(or $(PROOF_UNIT),$(PROOF_UNIT_$*)))#' \
		-e 's#@DEPTH@#$(PROOF_DEPTH)#' tb/formal/$*.sby > $(PROOF_DIR)/$*.sby
	cd $(PROOF_DIR) && sby -f $*.sby > sby.log 2>&1 || (grep "summary\|ERROR\|DONE" sby.log; false)
	@grep "DONE" $(PROOF_DIR)/sby.log

# each proof on a copy of its unit with a known fault, which must fail on a trace from reset. The search is
# deep enough to reach the fault.
proofs-bad: $(addprefix proof-bad-,$(PROOFS)) proof-bad-clear

$(addprefix proof-bad-,$(PROOFS)): proof-bad-%:
	mkdir -p build/formal/bad_$*
	patch -s -o - $(PROOF_UNIT_$*) $(PROOF_BAD_$*) > build/formal/bad_$*/$(notdir $(PROOF_UNIT_$*))
	! $(MAKE) --no-print-directory proof-$* PROOF_UNIT=build/formal/bad_$*/$(notdir $(PROOF_UNIT_$*)) \
		PROOF_DIR=build/formal/bad_$*/run PROOF_DEPTH=30
	grep -q "DONE (FAIL" build/formal/bad_$*/run/sby.log
	@echo "proof $* fails on $(PROOF_BAD_$*), as it must"

# the command proof also holds a clear to the refusals of its own cycle, and fails on a copy that drops them
.PHONY: proof-bad-clear
proof-bad-clear:
	mkdir -p build/formal/bad_clear
	patch -s -o - rtl/xpe_csr.sv tests/cases/csr_clear_drops_refusals.patch > build/formal/bad_clear/xpe_csr.sv
	! $(MAKE) --no-print-directory proof-command PROOF_UNIT=build/formal/bad_clear/xpe_csr.sv \
		PROOF_DIR=build/formal/bad_clear/run PROOF_DEPTH=30
	grep -q "DONE (FAIL" build/formal/bad_clear/run/sby.log
	@echo "proof command fails on tests/cases/csr_clear_drops_refusals.patch, as it must"
