DESIGN := fetx
BUILD := build/$(DESIGN)
NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

RTL_FILES ?= rtl/fetx_pkg.sv $(filter-out rtl/fetx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := constraints/fetx_func.sdc constraints/fetx_shift.sdc constraints/fetx_ports.sdc
SYNTH_DIR := $(BUILD)/synth
HASH_DIR := $(BUILD)/hash

export NUM_THREADS FLOW_HOME RTL_FILES SYNTH_DIR
export BUILD_DIR := $(BUILD)

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
EQ_NETLIST ?= $(BUILD)/final/fetx.v
include tools/equivalence.mk

# the project's own checks of the routed design
SCAN_NETLIST ?= $(BUILD)/final/fetx.v
include scripts/scan.mk
TARGETS_BUILD ?= $(BUILD)/targets
include scripts/targets.mk
POWER_DIR ?= $(BUILD)/power
include scripts/power.mk
include scripts/views.mk

.PHONY: all synth units units-run floorplan place cts scan_hold groute route scan_eco eco recover final gds views signoff route-check route-check-selftest scan-ends-selftest lane-launch-selftest picture check-floorplan early model-test bench doc-picture ci clean FORCE

all: place picture check-floorplan

synth: $(SYNTH_DIR)/fetx.v
floorplan: $(BUILD)/floorplan/fetx.odb
place: $(BUILD)/place/fetx.odb
cts: $(BUILD)/cts/fetx.odb
scan_hold: $(BUILD)/scan_hold/fetx.odb
groute: $(BUILD)/groute/fetx.odb
route: $(BUILD)/route/fetx.odb
scan_eco: $(BUILD)/scan_eco/fetx.odb
eco: $(BUILD)/eco/fetx.odb
recover: $(BUILD)/recover/fetx.odb
final: $(BUILD)/final/fetx.odb
gds: $(BUILD)/final/fetx.gds
picture: $(BUILD)/place/fetx.png

# each stage reruns when the content of its inputs changes, not their dates
$(HASH_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/setup.tcl flow/libraries.tcl flow/settings.tcl $(SDC_FILES)

$(HASH_DIR)/synth.sha: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES)
$(HASH_DIR)/floorplan.sha: $(SYNTH_DIR)/fetx.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
$(HASH_DIR)/place.sha: $(BUILD)/floorplan/fetx.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl
$(HASH_DIR)/cts.sha: $(BUILD)/place/fetx.odb $(FLOW_COMMON) flow/cts.tcl flow/clock_lanes.tcl $(wildcard $(FLOW_HOOKS)/cts_*.tcl $(FLOW_HOOKS)/repair_*.tcl)
$(HASH_DIR)/scan_hold.sha: $(BUILD)/cts/fetx.odb $(FLOW_COMMON) flow/scan_hold.tcl flow/scan.tcl $(wildcard $(FLOW_HOOKS)/repair_*.tcl)
$(HASH_DIR)/groute.sha: $(BUILD)/scan_hold/fetx.odb $(FLOW_COMMON) flow/groute.tcl $(wildcard $(FLOW_HOOKS)/repair_*.tcl)
$(HASH_DIR)/route.sha: $(BUILD)/groute/fetx.odb $(FLOW_COMMON) flow/route.tcl $(wildcard $(FLOW_HOOKS)/route_*.tcl)
$(HASH_DIR)/scan_eco.sha: $(BUILD)/route/fetx.odb $(FLOW_COMMON) flow/scan_eco.tcl $(wildcard $(FLOW_HOOKS)/route_*.tcl $(FLOW_HOOKS)/repair_*.tcl)
$(HASH_DIR)/eco.sha: $(BUILD)/scan_eco/fetx.odb $(FLOW_COMMON) flow/eco.tcl $(wildcard $(FLOW_HOOKS)/route_*.tcl $(FLOW_HOOKS)/repair_*.tcl)
$(HASH_DIR)/recover.sha: $(BUILD)/eco/fetx.odb $(FLOW_COMMON) flow/recover.tcl
$(HASH_DIR)/final.sha: $(BUILD)/recover/fetx.odb $(FLOW_COMMON) flow/final.tcl flow/lane_centre.tcl flow/shift_slack.tcl

$(SYNTH_DIR)/fetx.v: $(HASH_DIR)/synth.sha
	@mkdir -p $(@D)
	$(SYNTH) > $(@D)/synth.log 2>&1
	@cat $(@D)/cells.txt

# unit areas from a synthesis that keeps the units apart, for sizing the floorplan regions
units: $(RTL_FILES)
	@mkdir -p $(BUILD)/units
	SYNTH_UNITS=1 $(MAKE) --no-print-directory SYNTH_DIR=$(BUILD)/units units-run

units-run:
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1

$(BUILD)/floorplan/fetx.odb: $(HASH_DIR)/floorplan.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/floorplan.log flow/floorplan.tcl

$(BUILD)/place/fetx.odb: $(HASH_DIR)/place.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/place.log flow/place.tcl

$(BUILD)/cts/fetx.odb: $(HASH_DIR)/cts.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/cts.log flow/cts.tcl

$(BUILD)/scan_hold/fetx.odb: $(HASH_DIR)/scan_hold.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/scan_hold.log flow/scan_hold.tcl

$(BUILD)/groute/fetx.odb: $(HASH_DIR)/groute.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/groute.log flow/groute.tcl

$(BUILD)/route/fetx.odb: $(HASH_DIR)/route.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/route.log flow/route.tcl

$(BUILD)/scan_eco/fetx.odb: $(HASH_DIR)/scan_eco.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/scan_eco.log flow/scan_eco.tcl

$(BUILD)/eco/fetx.odb: $(HASH_DIR)/eco.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/eco.log flow/eco.tcl

$(BUILD)/recover/fetx.odb: $(HASH_DIR)/recover.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/recover.log flow/recover.tcl

# the forwarded clocks are centred on their lanes' data after extraction, one corner and clock inverter
# class a session with the data inverters' classes timed in turn, pins still short of the margin take the
# best mix of classes of their own launch cells, and the result is then timed in shift mode
$(BUILD)/final/fetx.odb: $(HASH_DIR)/final.sha
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/final.log flow/final.tcl
	pids=""; \
	for corner in slow fast; do \
	  for class in L SL R; do \
	    CENTRE_STEP=measure CENTRE_CORNER=$$corner CENTRE_CLASS=$$class $(OPENROAD) -exit -no_splash -threads 2 flow/lane_centre.tcl \
	      > $(@D)/centre_$${corner}_$$class.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	CENTRE_STEP=apply $(PNR) -log $(@D)/centre.log flow/lane_centre.tcl
	CENTRE_STEP=trim CENTRE_CORNER=slow $(OPENROAD) -exit -no_splash -threads 4 flow/lane_centre.tcl > $(@D)/trim_slow.log 2>&1
	CENTRE_STEP=trim CENTRE_CORNER=fast $(OPENROAD) -exit -no_splash -threads 4 flow/lane_centre.tcl > $(@D)/trim_fast.log 2>&1
	CENTRE_STEP=trim_apply $(PNR) -log $(@D)/trim.log flow/lane_centre.tcl
	$(PNR) -log $(@D)/shift_slack.log flow/shift_slack.tcl

# the layout merged with the cells' own layouts by KLayout; the macros have no layout of their own
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)/final

$(BUILD)/final/fetx.gds: $(BUILD)/final/fetx.odb $(BUILD)/final/klayout.lyt
	GDS_ALLOW_EMPTY="fakeregfile.*" klayout -zz -rd design_name=fetx -rd in_def=$(BUILD)/final/fetx.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/final/gds.log 2>&1

$(BUILD)/place/fetx.png: $(BUILD)/place/fetx.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(BUILD)/place/picture.log 2>&1

$(BUILD)/final/fetx.png: $(BUILD)/final/fetx.odb scripts/picture.tcl
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(BUILD)/final/picture.log 2>&1

# the routed layout's cells coloured by unit
$(BUILD)/final/fetx_units.png: $(BUILD)/final/fetx.odb scripts/picture_units.py
	$(PYTHON_EXE) scripts/picture_units.py $(BUILD)/final/fetx.def $@

# the README's pictures, made from the placed and the routed layouts' pictures
doc-picture: $(BUILD)/place/fetx.png $(BUILD)/final/fetx.png $(BUILD)/final/fetx_units.png
	convert $(BUILD)/place/fetx.png -resize 480x480 -strip PNG8:doc/images/fetx_placed.png
	convert $(BUILD)/final/fetx.png -resize 480x480 -strip PNG8:doc/images/fetx_routed.png
	convert $(BUILD)/final/fetx_units.png -strip PNG8:doc/images/fetx_units.png

check-floorplan: $(BUILD)/place/fetx.odb
	CHECK_DEF=$(BUILD)/place/fetx.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

early: $(BUILD)/place/fetx.odb
	signoff run signoff/fetx.toml --early $(BUILD)/place/fetx.def -j $(NUM_THREADS)

# router markers and negative slack of the routed design, unless signoff/pending lists them
route-check: $(BUILD)/final/fetx.odb
	scripts/check_route.sh $(BUILD)/eco/drc.rpt signoff/pending $(BUILD)/final/timing.txt $(BUILD)/final/timing_shift.txt

# the placement stage's checks of chain ends and lane pins, on chains forced to end on a synchronizer's
# flop or source and on lane pins with cells added
scan-ends-selftest: $(BUILD)/place/fetx.odb
	$(PNR) scripts/scan_ends_selftest.tcl

lane-launch-selftest: $(BUILD)/place/fetx.odb
	$(PNR) scripts/lane_launch_selftest.tcl

route-check-selftest:
	@mkdir -p $(BUILD)/selftest
	@: > $(BUILD)/selftest/pending
	@if scripts/check_route.sh tests/cases/route_markers.rpt $(BUILD)/selftest/pending tests/cases/route_slack_negative.txt; then \
	  echo "FAIL route check selftest: a marker and negative setup slack passed"; exit 1; \
	else echo "PASS route check selftest: a marker and negative setup slack fail"; fi
	@if scripts/check_route.sh tests/cases/route_clean.rpt $(BUILD)/selftest/pending tests/cases/route_hold_negative.txt; then \
	  echo "FAIL route check selftest: negative hold slack in shift mode passed"; exit 1; \
	else echo "PASS route check selftest: negative hold slack in shift mode fails"; fi
	@if scripts/check_route.sh tests/cases/route_clean.rpt $(BUILD)/selftest/pending tests/cases/route_setup_only.txt; then \
	  echo "FAIL route check selftest: a slack report without hold passed"; exit 1; \
	else echo "PASS route check selftest: a slack report without hold fails"; fi

# the whole sign-off of the routed design, then the project's own target scripts; every one
# runs, and the target fails if any did
# (the whole run took 72 minutes at 12 jobs, with 23.5 GB resident at its peak; at 2 jobs it had
# not finished its drc check after 80 minutes)
# SIGNOFF_ARGS=--release holds the whole run to the release bars
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_THREADS)
signoff: final gds views
	@failed=0; \
	signoff run signoff/fetx.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff -j $(SIGNOFF_JOBS) || failed=1; \
	for check in pin-timing clock-tree slvt-share scan-shift route-check equivalence idle-power views-check; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	$(MAKE) --no-print-directory utilization TARGETS_DEF=$(BUILD)/place/fetx.def || failed=1; \
	exit $$failed

# reference model against the cases derived from the specification
model-test:
	python3 -m pytest -q -p no:cacheprovider tests

# the bench, its coverage and its mutants as sign-off runs them
bench:
	signoff run signoff/fetx.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench -j $(NUM_THREADS)

ci: model-test bench xcheck fabflag
	$(MAKE) final gds check-floorplan early scan-ends-selftest lane-launch-selftest route-check-selftest route-check scan-shift equivalence

clean:
	rm -rf $(BUILD)

FORCE:
