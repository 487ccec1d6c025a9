FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 4
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place floorplan-check floorplan-check-test placed-timing layout-image flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

floorplan-check: place
	$(ORFS) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

floorplan-check-test: place
	FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) scripts/test_check_floorplan.sh

flow-clean:
	rm -rf $(FLOW_WORK)

placed-timing: place
	$(ORFS) RUN_SCRIPT=scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing run

# picture of the placed database for the README
layout-image: place
	IMAGE_ODB=$(FLOW_WORK)/results/asap7/ubd/base/3_place.odb IMAGE_RESOLUTION=0.25 \
	IMAGE_FILE=$(FLOW_WORK)/reports/asap7/ubd/base/placed_full.png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash scripts/layout_image.tcl
	convert $(FLOW_WORK)/reports/asap7/ubd/base/placed_full.png -resize 50% -colors 32 doc/img/placed.png
