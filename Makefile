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

.PHONY: all synth units units-run floorplan place picture check-floorplan early model-test bench doc-picture ci clean FORCE

all: place picture check-floorplan

synth: $(SYNTH_DIR)/fetx.v
floorplan: $(BUILD)/floorplan/fetx.odb
place: $(BUILD)/place/fetx.odb
picture: $(BUILD)/place/fetx.png

# each stage reruns when the content of its inputs changes, not their dates
$(HASH_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FILES)

$(HASH_DIR)/synth.sha: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES)
$(HASH_DIR)/floorplan.sha: $(SYNTH_DIR)/fetx.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
$(HASH_DIR)/place.sha: $(BUILD)/floorplan/fetx.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl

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

$(BUILD)/place/fetx.png: $(BUILD)/place/fetx.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(BUILD)/place/picture.log 2>&1

# the README's picture, made from the placed layout's picture
doc-picture: $(BUILD)/place/fetx.png
	convert $< -resize 480x480 -strip PNG8:doc/images/fetx_placed.png

check-floorplan: $(BUILD)/place/fetx.odb
	CHECK_DEF=$(BUILD)/place/fetx.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

early: $(BUILD)/place/fetx.odb
	signoff run signoff/fetx.toml --early $(BUILD)/place/fetx.def -j $(NUM_THREADS)

# reference model against the cases derived from the specification
model-test:
	python3 -m pytest -q -p no:cacheprovider tests

# the bench, its coverage and its mutants as sign-off runs them
bench:
	signoff run signoff/fetx.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench -j $(NUM_THREADS)

ci: model-test bench xcheck
	$(MAKE) place check-floorplan early

clean:
	rm -rf $(BUILD)

FORCE:
