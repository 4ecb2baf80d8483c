# the base layout with spare cells, run in a folder of its own that spares/root.sh makes
include tools/tools.mk
include flow/flow.mk

FLOW_COMMON += flow/grade_settings.tcl flow/spare_settings.tcl
INPUTS_global += flow/spares.tcl

# failing setup endpoints by class after a stage
build/flow/%/classes.txt: build/flow/%/ebro_xpe.odb flow/classes.tcl
	CLASS_STAGE=$* $(PLACE_ROUTE) flow/classes.tcl > build/flow/$*/classes.log 2>&1 || (tail -20 build/flow/$*/classes.log; false)
	@cat $@

# spare cells of the placed design: counts, shares, ties, chains, the clock and the route reach of every
# register, and three broken copies that the check must refuse
.PHONY: check-spares check-spares-bad
check-spares: build/flow/place/ebro_xpe.def
	python3 scripts/check_spares.py $< > build/flow/place/check_spares.log 2>&1 || (grep "^FAIL\|rror" build/flow/place/check_spares.log; false)
	@grep "^PASS\|^FAIL\|^check_spares\|^spare" build/flow/place/check_spares.log

check-spares-bad: build/flow/place/ebro_xpe.def
	tests/cases/spares_broken.sh $<
