# the layout of the 1.1 GHz grade, run in a folder of its own that holds the flow of releases 1.0 and 1.1 with
# the grade's scripts in place of those of the same name (grade/root.sh makes it)
include tools/tools.mk
include flow/flow.mk

# failing setup endpoints by class after a stage
build/flow/%/classes.txt: build/flow/%/ebro_xpe.odb flow/classes.tcl
	CLASS_STAGE=$* $(PLACE_ROUTE) flow/classes.tcl > build/flow/$*/classes.log 2>&1 || (tail -20 build/flow/$*/classes.log; false)
	@cat $@
