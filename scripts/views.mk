VIEW_DIR := $(BUILD)/views
VIEW_CHECK_DIR ?= $(BUILD)/views_check
VIEW_CORNERS := slow typical fast
VIEW_SDC_DIR := $(VIEW_DIR)/model_constraints
VIEW_TIMEOUT ?= 1800
VIEW_RUN = timeout $(VIEW_TIMEOUT) $(OPENROAD) -exit -no_splash
VIEW_SELFTEST := $(VIEW_CHECK_DIR)/selftest

VIEW_MODELS := $(VIEW_CORNERS:%=$(VIEW_DIR)/fetx_%.lib)
VIEW_FILES := $(VIEW_MODELS) $(VIEW_DIR)/fetx.lef $(VIEW_DIR)/fetx.v $(VIEW_DIR)/fetx.spef $(VIEW_DIR)/fetx.gds \
  $(SDC_FILES:constraints/%=$(VIEW_DIR)/%)

.PHONY: views views-check views-selftest views-commit

# hand-off views: timing models one corner a session, the abstract, and the routed netlist, parasitics,
# constraints and GDS beside them
views: $(VIEW_FILES)

# the models are written from a copy of the functional constraints in which the clock ports have no
# driving cell, because the model would count the driver's delay into every arc of the port's clock
$(VIEW_SDC_DIR)/fetx_func.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	cp constraints/fetx_func.sdc $@
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' constraints/fetx_ports.sdc > $(@D)/fetx_ports.sdc
	@if [ "$$(grep -c '^set_driving_cell' $(@D)/fetx_ports.sdc)" != 1 ] || ! grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $(@D)/fetx_ports.sdc; then \
	  echo "FAIL views: constraints/fetx_ports.sdc no longer drives all inputs with one set_driving_cell, so the clock ports keep a driver"; \
	  rm -f $@; exit 1; fi

$(VIEW_MODELS): $(VIEW_DIR)/fetx_%.lib: $(BUILD)/final/fetx.odb $(BUILD)/final/fetx.spef $(VIEW_SDC_DIR)/fetx_func.sdc flow/views.tcl flow/libraries.tcl
	@mkdir -p $(@D)
	VIEW_STEP=$* $(PNR) -log $(VIEW_DIR)/views_$*.log flow/views.tcl
	@test -s $@ || { echo "FAIL views: no model $@"; exit 1; }

$(VIEW_DIR)/fetx.lef: $(BUILD)/final/fetx.odb $(BUILD)/final/fetx.def flow/views.tcl
	@mkdir -p $(@D)
	VIEW_STEP=abstract $(PNR) -log $(VIEW_DIR)/views_abstract.log flow/views.tcl
	@test -s $@ || { echo "FAIL views: no abstract $@"; exit 1; }

# the flow extracts with the one set of rules that ASAP7 has, so one SPEF serves every corner
$(VIEW_DIR)/fetx.v $(VIEW_DIR)/fetx.spef: $(VIEW_DIR)/%: $(BUILD)/final/fetx.odb $(BUILD)/final/fetx.def
	@mkdir -p $(@D)
	cp $(BUILD)/final/$* $@

$(VIEW_DIR)/fetx.gds: $(BUILD)/final/fetx.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/fetx_%.sdc: constraints/fetx_%.sdc
	@mkdir -p $(@D)
	{ echo "# copy of $< for integration, written by make views"; cat $<; } > $@

# the small views are committed in views/, and sign-off compares them with the ones just built
VIEW_COMMITTED := $(VIEW_MODELS) $(VIEW_DIR)/fetx.lef $(SDC_FILES:constraints/%=$(VIEW_DIR)/%)

views-commit: $(VIEW_COMMITTED)
	@mkdir -p views
	cp $(VIEW_COMMITTED) views/

# read-back checks
include scripts/verdict.mk

# no recursive make here, because a copied build is run with -o on its final database, which a
# sub-make would not inherit, and it would then rebuild the whole flow; make -k runs every check
VIEW_TIMING_LOGS := $(VIEW_CORNERS:%=$(VIEW_CHECK_DIR)/timing_%.log)
VIEW_CHECK_LOGS := $(VIEW_CHECK_DIR)/abstract.log $(VIEW_CHECK_DIR)/gds.log $(VIEW_CHECK_DIR)/spef.log $(VIEW_TIMING_LOGS)
.PHONY: $(VIEW_CHECK_LOGS)

views-check: $(VIEW_CHECK_LOGS)

$(VIEW_CHECK_DIR)/abstract.log: $(VIEW_DIR)/fetx.lef $(VIEW_DIR)/fetx.v
	@mkdir -p $(@D)
	@VIEW_LEF=$(VIEW_DIR)/fetx.lef VIEW_NETLIST=$(VIEW_DIR)/fetx.v VIEW_DEF=$(BUILD)/final/fetx.def \
	  $(VIEW_RUN) scripts/check_views_abstract.tcl > $@ 2>&1; $(call session_verdict,views)

# the GDS read back by KLayout against the abstract: outline, cells with a drawing, pin labels
PYTHON_EXE ?= python3
$(VIEW_CHECK_DIR)/gds.log: $(VIEW_DIR)/fetx.gds $(VIEW_DIR)/fetx.lef
	@mkdir -p $(@D)
	@VIEW_GDS=$(VIEW_DIR)/fetx.gds VIEW_LEF=$(VIEW_DIR)/fetx.lef $(PYTHON_EXE) scripts/check_views_gds.py > $@ 2>&1; $(call session_verdict,views)

# the SPEF view against the routed netlist and the flow's own extraction
$(VIEW_CHECK_DIR)/spef.log: $(VIEW_DIR)/fetx.spef $(VIEW_DIR)/fetx.v $(BUILD)/final/fetx.spef
	@mkdir -p $(@D)
	@VIEW_SPEF=$(VIEW_DIR)/fetx.spef VIEW_FLOW_SPEF=$(BUILD)/final/fetx.spef VIEW_NETLIST=$(VIEW_DIR)/fetx.v \
	  timeout $(VIEW_TIMEOUT) $(PYTHON_EXE) scripts/check_views_spef.py > $@ 2>&1; $(call session_verdict,views)

# figures of the flat design, timed as the model was written. the parasitics stand beside the
# database, because a run with -o on the final database would otherwise keep the figures of an
# older layout
$(VIEW_CHECK_DIR)/flat_%.txt: $(BUILD)/final/fetx.odb $(BUILD)/final/fetx.spef $(VIEW_SDC_DIR)/fetx_func.sdc scripts/views_flat_timing.tcl scripts/views_figures.tcl flow/libraries.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@VIEW_CORNER=$* VIEW_FIGURES=$@ $(PNR) -log $(@D)/flat_$*.log scripts/views_flat_timing.tcl > /dev/null 2>&1; \
	  test -s $@ || { echo "FAIL views timing $*: no figures of the flat design, see $(@D)/flat_$*.log"; exit 1; }

$(VIEW_TIMING_LOGS): $(VIEW_CHECK_DIR)/timing_%.log: $(VIEW_DIR)/fetx_%.lib $(VIEW_DIR)/fetx.lef $(VIEW_CHECK_DIR)/flat_%.txt
	@VIEW_CORNER=$* VIEW_MODEL=$< VIEW_LEF=$(VIEW_DIR)/fetx.lef VIEW_PORTS_SDC=$(VIEW_SDC_DIR)/fetx_ports.sdc \
	  VIEW_FIGURES=$(VIEW_CHECK_DIR)/flat_$*.txt $(VIEW_RUN) scripts/check_views_timing.tcl > $@ 2>&1; $(call session_verdict,views)

# each bad input must fail its check for the reason the case names
define views_expect
status=$$?; \
for reason in $(2); do \
  if ! grep -q "^FAIL.*$$reason" $(1); then \
    grep -v '^\[INFO' $(1) | tail -20; echo "FAIL views selftest $(notdir $(basename $(1))): no failure for '$$reason' (status $$status)"; exit 1; \
  fi; \
done; \
if [ $$status -eq 0 ]; then echo "FAIL views selftest $(notdir $(basename $(1))): the check passed"; exit 1; fi; \
echo "PASS views selftest $(notdir $(basename $(1))): rejected"; grep '^FAIL ' $(1) | sed 's/^/  /'
endef

views-selftest: $(VIEW_DIR)/fetx.lef $(VIEW_DIR)/fetx.v $(VIEW_DIR)/fetx.gds $(VIEW_DIR)/fetx.spef $(VIEW_DIR)/fetx_slow.lib \
  $(VIEW_CHECK_DIR)/flat_slow.txt
	@mkdir -p $(VIEW_SELFTEST)
	@$(PYTHON_EXE) tests/cases/views_gds_damage.py $(VIEW_DIR)/fetx.gds $(VIEW_SELFTEST)/damaged.gds
	@VIEW_GDS=$(VIEW_SELFTEST)/damaged.gds VIEW_LEF=$(VIEW_DIR)/fetx.lef $(PYTHON_EXE) scripts/check_views_gds.py > $(VIEW_SELFTEST)/gds.log 2>&1; \
	  $(call views_expect,$(VIEW_SELFTEST)/gds.log,'no shapes' 'mac_ready' 'lane3_clk')
	@sed -f tests/cases/views_abstract.sed $(VIEW_DIR)/fetx.lef > $(VIEW_SELFTEST)/abstract.lef
	@VIEW_LEF=$(VIEW_SELFTEST)/abstract.lef VIEW_NETLIST=$(VIEW_DIR)/fetx.v VIEW_DEF=$(BUILD)/final/fetx.def \
	  $(VIEW_RUN) scripts/check_views_abstract.tcl > $(VIEW_SELFTEST)/abstract.log 2>&1; \
	  $(call views_expect,$(VIEW_SELFTEST)/abstract.log,'abstract size' 'mac_ready' 'supply pin VSS' 'M3 open')
	@sed -f tests/cases/views_netlist.sed $(VIEW_DIR)/fetx.v > $(VIEW_SELFTEST)/netlist.v
	@VIEW_LEF=$(VIEW_DIR)/fetx.lef VIEW_NETLIST=$(VIEW_SELFTEST)/netlist.v VIEW_DEF=$(BUILD)/final/fetx.def \
	  $(VIEW_RUN) scripts/check_views_abstract.tcl > $(VIEW_SELFTEST)/netlist.log 2>&1; \
	  $(call views_expect,$(VIEW_SELFTEST)/netlist.log,'netlist lacks 1 of' 'lane3_ready')
	@awk -f tests/cases/views_model.awk $(VIEW_DIR)/fetx_slow.lib > $(VIEW_SELFTEST)/model.lib
	@VIEW_CORNER=slow VIEW_MODEL=$(VIEW_SELFTEST)/model.lib VIEW_LEF=$(VIEW_DIR)/fetx.lef VIEW_PORTS_SDC=$(VIEW_SDC_DIR)/fetx_ports.sdc \
	  VIEW_FIGURES=$(VIEW_CHECK_DIR)/flat_slow.txt $(VIEW_RUN) scripts/check_views_timing.tcl > $(VIEW_SELFTEST)/model.log 2>&1; \
	  $(call views_expect,$(VIEW_SELFTEST)/model.log,'lane1_clk early latency' 'lane 1 data')
	@VIEW_CORNER=slow VIEW_MODEL=$(VIEW_SELFTEST)/missing.lib VIEW_LEF=$(VIEW_DIR)/fetx.lef VIEW_PORTS_SDC=$(VIEW_SDC_DIR)/fetx_ports.sdc \
	  VIEW_FIGURES=$(VIEW_CHECK_DIR)/flat_slow.txt $(VIEW_RUN) scripts/check_views_timing.tcl > $(VIEW_SELFTEST)/missing_model.log 2>&1; \
	  $(call views_expect,$(VIEW_SELFTEST)/missing_model.log,'cannot read the model')
	@awk -f tests/cases/views_spef.awk $(VIEW_DIR)/fetx.spef > $(VIEW_SELFTEST)/damaged.spef
	@VIEW_SPEF=$(VIEW_SELFTEST)/damaged.spef VIEW_FLOW_SPEF=$(BUILD)/final/fetx.spef VIEW_NETLIST=$(VIEW_DIR)/fetx.v \
	  timeout $(VIEW_TIMEOUT) $(PYTHON_EXE) scripts/check_views_spef.py > $(VIEW_SELFTEST)/spef.log 2>&1; \
	  $(call views_expect,$(VIEW_SELFTEST)/spef.log,'design fetx_damaged' 'T_UNIT 1 PS' 'another direction.*mac_ready' 'no parasitics: lane3_valid')
	@awk -f tests/cases/views_spef_scaled.awk $(VIEW_DIR)/fetx.spef > $(VIEW_SELFTEST)/scaled.spef
	@VIEW_SPEF=$(VIEW_SELFTEST)/scaled.spef VIEW_FLOW_SPEF=$(BUILD)/final/fetx.spef VIEW_NETLIST=$(VIEW_DIR)/fetx.v \
	  timeout $(VIEW_TIMEOUT) $(PYTHON_EXE) scripts/check_views_spef.py > $(VIEW_SELFTEST)/spef_scaled.log 2>&1; \
	  $(call views_expect,$(VIEW_SELFTEST)/spef_scaled.log,'total capacitance')
	@head -c $$(( $$(stat -c %s $(VIEW_DIR)/fetx.spef) / 2 )) $(VIEW_DIR)/fetx.spef > $(VIEW_SELFTEST)/cut.spef
	@VIEW_SPEF=$(VIEW_SELFTEST)/cut.spef VIEW_FLOW_SPEF=$(BUILD)/final/fetx.spef VIEW_NETLIST=$(VIEW_DIR)/fetx.v \
	  timeout $(VIEW_TIMEOUT) $(PYTHON_EXE) scripts/check_views_spef.py > $(VIEW_SELFTEST)/spef_cut.log 2>&1; \
	  $(call views_expect,$(VIEW_SELFTEST)/spef_cut.log,'cannot read parasitics')
