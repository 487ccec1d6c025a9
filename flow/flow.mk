FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 4
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place floorplan-check floorplan-check-test placed-timing place-repair layout-image flow-clean \
        scan-shift scan-shift-test

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# after placement a utilization outside its bounds is a miss if signoff/pending lists it
floorplan-check: place
	FLOORPLAN_PENDING=signoff/pending $(ORFS) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

floorplan-check-test: place
	FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) scripts/test_check_floorplan.sh

flow-clean:
	rm -rf $(FLOW_WORK)

placed-timing: place
	$(ORFS) RUN_SCRIPT=scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing run

# setup repair on the placed database, into 3_6_place_repair.odb
place-repair: place
	$(ORFS) RUN_SCRIPT=flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair run

# scan shift through every chain, on the routed database once there is one
SCAN_DATABASE ?= $(firstword $(wildcard $(FLOW_WORK)/results/asap7/ubd/base/5_route.odb) \
                             $(FLOW_WORK)/results/asap7/ubd/base/3_place.odb)

scan-shift: place
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.py --database $(SCAN_DATABASE)

scan-shift-test: place
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.py --database $(SCAN_DATABASE) --self-test

# picture of the placed database for the README
layout-image: place
	IMAGE_ODB=$(FLOW_WORK)/results/asap7/ubd/base/3_place.odb IMAGE_RESOLUTION=0.25 \
	IMAGE_FILE=$(FLOW_WORK)/reports/asap7/ubd/base/placed_full.png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash scripts/layout_image.tcl
	convert $(FLOW_WORK)/reports/asap7/ubd/base/placed_full.png -resize 50% -colors 32 doc/img/placed.png

# picture of the final database for the README
.PHONY: routed-image
ROUTED_IMAGE_ODB ?= $(FLOW_WORK)/results/asap7/ubd/eco/6_final.odb
routed-image:
	IMAGE_ODB=$(ROUTED_IMAGE_ODB) IMAGE_RESOLUTION=0.25 \
	IMAGE_FILE=$(FLOW_WORK)/reports/asap7/ubd/base/routed_full.png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash scripts/layout_image.tcl
	convert $(FLOW_WORK)/reports/asap7/ubd/base/routed_full.png -resize 50% -colors 64 doc/img/routed.png

# picture of a database with the units coloured, for the README: registers and named cells of
# capture, read sides and delineators green, queues and banks yellow, grant engine, table, maps
# and registers cyan, lane buffer entries magenta, the rest of the output red
UNIT_IMAGE_ODB ?= $(FLOW_WORK)/results/asap7/ubd/eco/6_final.odb
.PHONY: unit-image
unit-image:
	IMAGE_ODB=$(UNIT_IMAGE_ODB) IMAGE_RESOLUTION=0.25 \
	IMAGE_FILE=$(FLOW_WORK)/reports/asap7/ubd/base/units_full.png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash scripts/unit_image.tcl
	convert $(FLOW_WORK)/reports/asap7/ubd/base/units_full.png -resize 50% -colors 64 doc/img/units.png

# clock tree, routing and the final database
.PHONY: cts route final eco do-eco
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ubd/base

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# ECO on the routed database (flow/eco.tcl, then flow/eco_route.tcl in a session of its own), into
# the flow variant eco, whose final report and GDS come from the flow's own steps; sign-off and
# the own checks read that variant's 6_final
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/ubd/$(ECO_VARIANT)

eco: final
	$(MAKE) --no-print-directory -f flow/flow.mk do-eco

do-eco:
	$(ORFS) ECO_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	rm -f $(ECO_REPORTS)/7_eco_no_access.txt
	$(MAKE) --no-print-directory -f flow/flow.mk do-eco-route
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	# the floorplan check and the scan shift read the placed SDC and the chain report beside it
	cp $(FLOW_RESULTS)/3_place.sdc $(ECO_RESULTS)/3_place.sdc
	cp $(FLOW_WORK)/reports/asap7/ubd/base/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# The detailed route of the ECO stops with DRT-1231 where a pin that it did not reroute has lost
# its access point beside the new cells; the nets of such pins are then rerouted too, at most
# twice more.
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/ubd/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/ubd/$(ECO_VARIANT)
.PHONY: do-eco-route
do-eco-route:
	for attempt in 1 2 3; do \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route run && exit 0; \
	  grep -o 'Pin [^ ]* does not have access point' $(ECO_LOGS)/7_eco_route.log | cut -d' ' -f2 > $(ECO_REPORTS)/7_eco_new_pins.txt || exit 1; \
	  cat $(ECO_REPORTS)/7_eco_new_pins.txt >> $(ECO_REPORTS)/7_eco_no_access.txt; \
	  echo "eco route attempt $$attempt: pins without access: $$(cat $(ECO_REPORTS)/7_eco_new_pins.txt)"; \
	done; \
	exit 1

# back-end checks on the final database
# The clock tree is reported one corner to a session, as sign-off times it.
.PHONY: clock-tree-report capture-window vt-share final-floorplan-check backend-checks-test \
        do-clock-tree-report do-capture-window do-vt-share do-final-floorplan-check
CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECK = CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) $(ORFS)

clock-tree-report capture-window vt-share final-floorplan-check: final
	$(MAKE) --no-print-directory -f flow/flow.mk do-$@

# Every corner is reported even when an earlier one fails; the target fails if any does.
do-clock-tree-report:
	status=0; \
	$(CHECK) CORNERS=slow RUN_SCRIPT=scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_slow run || status=1; \
	$(CHECK) CORNERS=fast RUN_SCRIPT=scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_fast run || status=1; \
	$(CHECK) CORNERS=typical RUN_SCRIPT=scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_typical run || status=1; \
	exit $$status

do-capture-window:
	$(CHECK) RUN_SCRIPT=scripts/capture_window.tcl RUN_LOG_NAME_STEM=capture_window run

do-vt-share:
	$(CHECK) RUN_SCRIPT=scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share run

do-final-floorplan-check:
	$(CHECK) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final run

backend-checks-test:
	FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_CORES=$(FLOW_CORES) scripts/test_backend_checks.sh

# clock tree probe on the placed database (scripts/cts_probe.tcl), then the core tree report at
# SS and FF on its database: make -f flow/flow.mk cts-probe CTS_PROBE_NAME=x [CTS_ARGS=...]
.PHONY: cts-probe
CTS_PROBE_NAME ?= probe
cts-probe:
	$(ORFS) CTS_PROBE_NAME=$(CTS_PROBE_NAME) RUN_SCRIPT=scripts/cts_probe.tcl RUN_LOG_NAME_STEM=cts_probe_$(CTS_PROBE_NAME) run
	status=0; \
	$(ORFS) CHECK_ODB=$(FLOW_RESULTS)/4_probe_$(CTS_PROBE_NAME).odb CHECK_SPEF= CORNERS=slow RUN_SCRIPT=scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=cts_probe_$(CTS_PROBE_NAME)_slow run || status=1; \
	$(ORFS) CHECK_ODB=$(FLOW_RESULTS)/4_probe_$(CTS_PROBE_NAME).odb CHECK_SPEF= CORNERS=fast RUN_SCRIPT=scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=cts_probe_$(CTS_PROBE_NAME)_fast run || status=1; \
	exit $$status

# nets named as an instance renamed on 6_1_fill (flow/net_names_final.tcl), then the final report
# and GDS again; for a routed database built before the tree named its gate copies' nets apart
.PHONY: do-net-names
do-net-names:
	$(ORFS) RUN_SCRIPT=flow/net_names_final.tcl RUN_LOG_NAME_STEM=6_0_net_names run
	$(ORFS) do-6_report
	$(ORFS) do-gds
