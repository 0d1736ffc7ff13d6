TARGETS_DEF ?= build/fetx/final/fetx.def
# earlier stages have no extraction and time on placement estimates
TARGETS_SPEF ?= $(if $(filter build/fetx/final/fetx.def,$(TARGETS_DEF)),build/fetx/final/fetx.spef)
TARGETS_BUILD ?= /var/cache/fetx-targets
TARGETS_TIMEOUT ?= 1800
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
export FLOW_HOME

TARGETS_SCRIPTS := $(dir $(lastword $(MAKEFILE_LIST)))
TARGETS_SELFTEST := $(TARGETS_BUILD)/selftest
TARGETS_RUN = timeout $(TARGETS_TIMEOUT) $(OPENROAD) -exit -no_splash

# two sessions at a time, and every session runs even when an earlier one fails
TARGETS_SESSIONS = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 -k -Otarget

include $(TARGETS_SCRIPTS)verdict.mk

.PHONY: pin-timing clock-tree utilization slvt-share targets-selftest

# pin timing, one session per corner
TARGETS_PIN_LOGS := $(TARGETS_BUILD)/pin_timing_slow.log $(TARGETS_BUILD)/pin_timing_fast.log
.PHONY: $(TARGETS_PIN_LOGS)

pin-timing:
	@$(TARGETS_SESSIONS) $(TARGETS_PIN_LOGS)

$(TARGETS_PIN_LOGS): $(TARGETS_BUILD)/pin_timing_%.log:
	@mkdir -p $(@D)
	@CORNER=$* DEF=$(TARGETS_DEF) SPEF=$(TARGETS_SPEF) $(TARGETS_RUN) $(TARGETS_SCRIPTS)pin_timing.tcl > $@ 2>&1; $(call session_verdict)

# clock trees at the slow corner in functional mode, with the fast corner and the shift mode
# added only where the constraints set a transition limit
TARGETS_TREE_CASES := slow_func $(if $(shell grep -l set_max_transition $(TARGETS_SCRIPTS)../constraints/*.sdc 2>/dev/null),fast_func slow_shift fast_shift)
TARGETS_TREE_LOGS := $(TARGETS_TREE_CASES:%=$(TARGETS_BUILD)/clock_tree_%.log)
.PHONY: $(TARGETS_TREE_LOGS)

clock-tree:
	@$(TARGETS_SESSIONS) $(TARGETS_TREE_LOGS)

$(TARGETS_TREE_LOGS): $(TARGETS_BUILD)/clock_tree_%.log:
	@mkdir -p $(@D)
	@CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) DEF=$(TARGETS_DEF) SPEF=$(TARGETS_SPEF) \
	  $(TARGETS_RUN) $(TARGETS_SCRIPTS)clock_tree.tcl > $@ 2>&1; $(call session_verdict)

# placement figures
.PHONY: $(TARGETS_BUILD)/utilization.log $(TARGETS_BUILD)/slvt_share.log

utilization: $(TARGETS_BUILD)/utilization.log
slvt-share: $(TARGETS_BUILD)/slvt_share.log

$(TARGETS_BUILD)/utilization.log $(TARGETS_BUILD)/slvt_share.log: $(TARGETS_BUILD)/%.log:
	@mkdir -p $(@D)
	@DEF=$(TARGETS_DEF) $(TARGETS_RUN) $(TARGETS_SCRIPTS)$*.tcl > $@ 2>&1; $(call session_verdict)

# each case feeds a check a broken layout or parasitics file and passes only when the check
# fails for the reason the case names, and the layout cases time on placement estimates so
# that parasitics written for the unbroken layout cannot fail them first
TARGETS_CASES := utilization_shrunk_die slvt_share_all_slvt pin_timing_missing_lane pin_timing_missing_spef \
  clock_tree_weak_buffers $(if $(TARGETS_SPEF),pin_timing_half_spef clock_tree_cut_spef)
TARGETS_CASE_LOGS := $(TARGETS_CASES:%=$(TARGETS_SELFTEST)/%.log)
.PHONY: $(TARGETS_CASE_LOGS)

targets-selftest:
	@$(TARGETS_SESSIONS) $(TARGETS_CASE_LOGS)

define targets_expect
status=$$?; \
if [ $$status -ne 0 ] && grep -qF '$(1)' $@; then echo "selftest $(basename $(notdir $@)): failed as expected"; grep '^FAIL ' $@ | sed 's/^/  /'; exit 0; fi; \
grep -v '^\[INFO' $@ | tail -20; echo "FAIL selftest $(basename $(notdir $@)): expected a failure with '$(1)', got status $$status"; exit 1
endef

$(TARGETS_SELFTEST)/layout.def: FORCE_TARGETS
	@mkdir -p $(@D)
	@test -r $(TARGETS_DEF) || { echo "FAIL selftest: no layout $(TARGETS_DEF)"; exit 1; }
	@cmp -s $(TARGETS_DEF) $@ || cp $(TARGETS_DEF) $@

# die and rows cut to three quarters of the height
$(TARGETS_SELFTEST)/utilization_shrunk_die.log: $(TARGETS_SELFTEST)/layout.def
	@awk '$$1 == "DIEAREA" { $$8 = int($$8 * 3 / 4) } $$1 == "ROW" && $$5 > 147000 { next } { print }' $< > $(@D)/shrunk_die.def
	@DEF=$(@D)/shrunk_die.def $(TARGETS_RUN) $(TARGETS_SCRIPTS)utilization.tcl > $@ 2>&1; $(call targets_expect,FAIL utilization (failures: 2))

# every standard cell renamed to its SLVT twin
$(TARGETS_SELFTEST)/slvt_share_all_slvt.log: $(TARGETS_SELFTEST)/layout.def
	@sed 's/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)[RL] /\1SL /' $< > $(@D)/all_slvt.def
	@DEF=$(@D)/all_slvt.def $(TARGETS_RUN) $(TARGETS_SCRIPTS)slvt_share.tcl > $@ 2>&1; $(call targets_expect,of the standard cells are SLVT)

# lane 3 data ports renamed, so the lane's pins are gone from the layout
$(TARGETS_SELFTEST)/pin_timing_missing_lane.log: $(TARGETS_SELFTEST)/layout.def
	@sed 's/lane3_data/lane3_bits/g' $< > $(@D)/missing_lane.def
	@CORNER=slow DEF=$(@D)/missing_lane.def SPEF= $(TARGETS_RUN) $(TARGETS_SCRIPTS)pin_timing.tcl > $@ 2>&1; \
	  $(call targets_expect,FAIL lane 3: 132 of 133 ports are not in the layout)

$(TARGETS_SELFTEST)/pin_timing_missing_spef.log: $(TARGETS_SELFTEST)/layout.def
	@CORNER=slow DEF=$< SPEF=$(@D)/missing.spef $(TARGETS_RUN) $(TARGETS_SCRIPTS)pin_timing.tcl > $@ 2>&1; \
	  $(call targets_expect,cannot read parasitics)

# parasitics without the nets of the second half of the file
$(TARGETS_SELFTEST)/pin_timing_half_spef.log: $(TARGETS_SELFTEST)/layout.def
	@awk -v half=$$(( $$(wc -l < $(TARGETS_SPEF)) / 2 )) 'NR > half && /^\*D_NET/ { exit } { print }' $(TARGETS_SPEF) > $(@D)/half.spef
	@CORNER=slow DEF=$< SPEF=$(@D)/half.spef $(TARGETS_RUN) $(TARGETS_SCRIPTS)pin_timing.tcl > $@ 2>&1; \
	  $(call targets_expect,lack parasitics)

# parasitics cut off in the middle of a net
$(TARGETS_SELFTEST)/clock_tree_cut_spef.log: $(TARGETS_SELFTEST)/layout.def
	@head -c $$(( $$(stat -c %s $(TARGETS_SPEF)) / 2 )) $(TARGETS_SPEF) > $(@D)/cut.spef
	@CORNER=slow MODE=func DEF=$< SPEF=$(@D)/cut.spef $(TARGETS_RUN) $(TARGETS_SCRIPTS)clock_tree.tcl > $@ 2>&1; \
	  $(call targets_expect,cannot read parasitics)

# every clock tree buffer swapped for the weakest buffer
$(TARGETS_SELFTEST)/clock_tree_weak_buffers.log: $(TARGETS_SELFTEST)/layout.def
	@grep -q '^ *- clkbuf_' $< || { echo "FAIL selftest clock_tree_weak_buffers: $(TARGETS_DEF) has no clock tree buffers"; exit 1; }
	@sed 's/^\( *- clkbuf_[^ ]* \)BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* /\1BUFx2_ASAP7_75t_R /' $< > $(@D)/weak_buffers.def
	@CORNER=slow MODE=func DEF=$(@D)/weak_buffers.def SPEF= $(TARGETS_RUN) $(TARGETS_SCRIPTS)clock_tree.tcl > $@ 2>&1; \
	  $(call targets_expect,FAIL core_clk: insertion)

FORCE_TARGETS:
