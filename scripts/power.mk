POWER_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(BUILD)/final/fetx.v
POWER_DEF ?= $(BUILD)/final/fetx.def
POWER_SPEF ?= $(BUILD)/final/fetx.spef
POWER_CLOCK_TREE ?= $(if $(POWER_SPEF),1,0)
# the limit binds at the slow corner; the typical and fast corners are reported beside it, on the
# same activity and the one extraction that the kit's rules give
POWER_CORNER ?= SS
POWER_CORNERS ?= SS TT FF
POWER_LIMIT ?= 0.18
POWER_MIN_ANNOTATED ?= 0.95
POWER_THREADS ?= 4
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

# window in core cycles after the lanes lock. at OH_PERIOD 1023 each lane sends an overhead block
# every 1023 rounds of 12.8 ns, or 17,680 core cycles, so the window is one such period and holds
# the first of them after the lock (near cycle 17,500). the alignment-marker gap, 10 lane cycles in
# 163,840, comes only every 283,000 core cycles or so and is left out, which overstates the lanes'
# power by less than 0.01%
POWER_SETTLE ?= 3000
POWER_WINDOW ?= 17680
POWER_STOP = $(shell expr $(POWER_SETTLE) + $(POWER_WINDOW))
POWER_IDLE_TEST = idle_standard
POWER_WORKLOAD_TEST = workload
POWER_TESTS = $(POWER_IDLE_TEST) $(POWER_WORKLOAD_TEST)
POWER_SCOPE = fetx_power_tb/bench/dut
POWER_SEED ?= 1
POWER_SIM_SECONDS ?= 1200

# one folder for each layout stage, so that a placed and a final run do not mix
POWER_STAGE = $(notdir $(patsubst %/,%,$(dir $(POWER_NETLIST))))
POWER_RUN = $(POWER_DIR)/$(POWER_STAGE)
POWER_SIM = $(POWER_RUN)/sim/fetx_power
POWER_BENCH = rtl/fetx_pkg.sv tb/fakeregfile_128x64.sv tb/fetx_tb_pkg.sv tb/fetx_tb.sv tb/fetx_power_tb.sv
POWER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
POWER_LEFS = $(foreach vt,R L SL,$(POWER_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(POWER_LEF_DIR)/fakeregfile_128x64.lef
POWER_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

.PHONY: idle-power idle-power-selftest idle-power-inputs

idle-power-inputs:
	@for file in $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF); do \
	  [ -s $$file ] || { echo "FAIL: $$file is missing or empty"; exit 1; }; \
	done
	@for tool in verilator python3 $(OPENROAD); do \
	  command -v $$tool > /dev/null || { echo "FAIL: $$tool not found"; exit 1; }; \
	done

# netlist, layout and parasitics are copied together, since the stage folders are rewritten
# while the simulation runs
$(POWER_RUN)/layout.done: $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF)
	@mkdir -p $(@D)
	cp $(POWER_NETLIST) $(POWER_RUN)/fetx.v
	cp $(POWER_DEF) $(POWER_RUN)/fetx.def
	$(if $(POWER_SPEF),cp $(POWER_SPEF) $(POWER_RUN)/fetx.spef,rm -f $(POWER_RUN)/fetx.spef)
	touch $@

# with the kit's own models the bench fails at gate level in Verilator and runs ten times
# slower, so the cells are modelled from their Liberty functions
$(POWER_RUN)/cells.v: $(POWER_RUN)/layout.done scripts/cell_models.py
	python3 scripts/cell_models.py --netlist $(POWER_RUN)/fetx.v $(addprefix --liberty ,$(POWER_LIBERTY)) \
	  --exclude fakeregfile_128x64 --output $@

$(POWER_SIM): $(POWER_RUN)/cells.v $(POWER_BENCH) scripts/power_trace.vlt
	verilator --binary --timing -j $(POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique --trace-saif --trace-underscore \
	  --top-module fetx_power_tb -Itb --Mdir $(@D) -o $(@F) scripts/power_trace.vlt \
	  rtl/fetx_pkg.sv $(POWER_RUN)/cells.v tb/fakeregfile_128x64.sv $(POWER_RUN)/fetx.v \
	  tb/fetx_tb_pkg.sv tb/fetx_tb.sv tb/fetx_power_tb.sv > $(POWER_RUN)/sim.log 2>&1 \
	  || { tail -20 $(POWER_RUN)/sim.log; echo "FAIL: simulation build, see $(POWER_RUN)/sim.log"; exit 1; }

# each test runs twice from time zero, stopped at the start and at the end of the window
$(POWER_RUN)/runs.done: $(POWER_SIM)
	@mkdir -p $(POWER_RUN)/runs
	@pids=""; \
	for test in $(POWER_TESTS); do \
	  for point in start:$(POWER_SETTLE) end:$(POWER_STOP); do \
	    name=$$test-$${point%%:*}; \
	    timeout $(POWER_SIM_SECONDS) $(POWER_SIM) +verilator+rand+reset+2 +verilator+seed+$(POWER_SEED) \
	      +test=$$test +seed=$(POWER_SEED) +stop=$${point#*:} +activity=$(POWER_RUN)/runs/$$name.saif \
	      > $(POWER_RUN)/runs/$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for test in $(POWER_TESTS); do \
	  for name in $$test-start $$test-end; do \
	    log=$(POWER_RUN)/runs/$$name.log; \
	    grep -q '^POWER bench errors 0$$' $$log || { tail -5 $$log; echo "FAIL: $$name did not reach its stop cleanly"; status=1; }; \
	    grep '^POWER\|Verilator: \$$finish' $$log | sed "s/^/$$name: /"; \
	  done; \
	  [ "$$(grep '^POWER lanes up' $(POWER_RUN)/runs/$$test-start.log)" = \
	    "$$(grep '^POWER lanes up' $(POWER_RUN)/runs/$$test-end.log)" ] \
	    || { echo "FAIL: the two $$test runs differ before the window"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && touch $@

$(POWER_RUN)/%.saif: $(POWER_RUN)/runs.done scripts/power_activity.py
	python3 scripts/power_activity.py --netlist $(POWER_RUN)/fetx.v \
	  --start $(POWER_RUN)/runs/$*-start.saif --end $(POWER_RUN)/runs/$*-end.saif \
	  --source-scope $(POWER_SCOPE) --scope $(POWER_SCOPE) --output $@

# the netlist is flat, so logic without an RTL name is given the unit it feeds
$(POWER_RUN)/units.txt: $(POWER_RUN)/layout.done scripts/power_units.py scripts/power_activity.py
	python3 scripts/power_units.py --netlist $(POWER_RUN)/fetx.v $(addprefix --lef ,$(POWER_LEFS)) --output $@

POWER_SPAN = core cycles $(POWER_SETTLE) to $(POWER_STOP) after the lanes lock
POWER_RUN_NAMES = POWER_IDLE_RUN="test=$(POWER_IDLE_TEST) seed=$(POWER_SEED), $(POWER_SPAN)" \
  POWER_WORKLOAD_RUN="test=$(POWER_WORKLOAD_TEST) seed=$(POWER_SEED), $(POWER_SPAN)"

POWER_ENV = $(POWER_RUN_NAMES) POWER_LIMIT=$(POWER_LIMIT) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
  POWER_THREADS=$(POWER_THREADS) POWER_CLOCK_TREE=$(POWER_CLOCK_TREE) \
  POWER_SCOPE=$(POWER_SCOPE) FLOW_HOME=$(FLOW_HOME)

# the kit's Liberty warns of timing groups on output ports (STA-1212), which are left out of the listing
# the corners run side by side, each into a folder of its own; every one must finish, and only the
# binding corner is held to the limit
idle-power: idle-power-inputs $(POWER_RUN)/$(POWER_IDLE_TEST).saif $(POWER_RUN)/$(POWER_WORKLOAD_TEST).saif $(POWER_RUN)/units.txt
	@echo "$(POWER_CORNERS)" | grep -qw "$(POWER_CORNER)" || { echo "FAIL: binding corner $(POWER_CORNER) is not among $(POWER_CORNERS)"; exit 1; }
	@pids=""; \
	for corner in $(POWER_CORNERS); do \
	  mkdir -p $(POWER_RUN)/$$corner; \
	  $(POWER_ENV) POWER_CORNER=$$corner POWER_BINDING=$$([ $$corner = $(POWER_CORNER) ] && echo 1 || echo 0) \
	    POWER_DEF=$(POWER_RUN)/fetx.def POWER_SPEF=$(if $(POWER_SPEF),$(POWER_RUN)/fetx.spef) POWER_UNITS=$(POWER_RUN)/units.txt \
	    POWER_REPORT_DIR=$(POWER_RUN)/$$corner \
	    POWER_IDLE_ACTIVITY=$(POWER_RUN)/$(POWER_IDLE_TEST).saif POWER_WORKLOAD_ACTIVITY=$(POWER_RUN)/$(POWER_WORKLOAD_TEST).saif \
	    $(OPENROAD) -exit -no_splash -threads $(POWER_THREADS) scripts/idle_power.tcl > $(POWER_RUN)/$$corner/power.log 2>&1 & \
	  pids="$$pids $$corner:$$!"; \
	done; \
	failed=0; \
	for entry in $$pids; do \
	  corner=$${entry%%:*}; \
	  wait $${entry#*:}; status=$$?; \
	  echo "== corner $$corner"; \
	  grep -v '^\[INFO\|^\[WARNING STA-1212\]' $(POWER_RUN)/$$corner/power.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q '^FAIL' $(POWER_RUN)/$$corner/power.log || echo "FAIL: power analysis at $$corner exited with $$status"; \
	    failed=1; \
	  fi; \
	done; \
	echo "== summary"; \
	grep -h '^PASS \|^FAIL \|^REPORT ' $(foreach corner,$(POWER_CORNERS),$(POWER_RUN)/$(corner)/power.log); \
	exit $$failed

$(POWER_DIR)/selftest/units.txt: $(POWER_NETLIST) scripts/power_units.py scripts/power_activity.py
	@mkdir -p $(@D)
	python3 scripts/power_units.py --netlist $(POWER_NETLIST) $(addprefix --lef ,$(POWER_LEFS)) --output $@

# every bad input must be refused: a cut-off activity file, activity under another scope, and a
# unit map that leaves out cells
idle-power-selftest: idle-power-inputs $(POWER_DIR)/selftest/units.txt
	@mkdir -p $(POWER_DIR)/selftest
	@python3 scripts/power_activity.py --netlist $(POWER_NETLIST) \
	  --start tests/cases/power_truncated.saif --end tests/cases/power_truncated.saif \
	  --source-scope $(POWER_SCOPE) --scope $(POWER_SCOPE) --output $(POWER_DIR)/selftest/truncated.saif \
	  > $(POWER_DIR)/selftest/truncated.log 2>&1; \
	status=$$?; cat $(POWER_DIR)/selftest/truncated.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL' $(POWER_DIR)/selftest/truncated.log \
	  || { echo "FAIL: a truncated activity file was accepted"; exit 1; }
	@$(POWER_ENV) POWER_CORNER=$(POWER_CORNER) POWER_BINDING=1 POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_IDLE_ACTIVITY=tests/cases/power_wrong_scope.saif \
	  POWER_UNITS=$(POWER_DIR)/selftest/units.txt POWER_REPORT_DIR=$(POWER_DIR)/selftest \
	  POWER_WORKLOAD_ACTIVITY=tests/cases/power_wrong_scope.saif \
	  $(OPENROAD) -exit -no_splash -threads $(POWER_THREADS) scripts/idle_power.tcl \
	  > $(POWER_DIR)/selftest/wrong_scope.log 2>&1; \
	status=$$?; grep '^FAIL\|activity on' $(POWER_DIR)/selftest/wrong_scope.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL.*activity covers' $(POWER_DIR)/selftest/wrong_scope.log \
	  || { echo "FAIL: activity under the wrong scope was accepted"; exit 1; }
	@$(POWER_ENV) POWER_CORNER=$(POWER_CORNER) POWER_BINDING=1 POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_IDLE_ACTIVITY=tests/cases/power_wrong_scope.saif \
	  POWER_WORKLOAD_ACTIVITY=tests/cases/power_wrong_scope.saif \
	  POWER_UNITS=tests/cases/power_units_partial.txt POWER_REPORT_DIR=$(POWER_DIR)/selftest \
	  $(OPENROAD) -exit -no_splash -threads $(POWER_THREADS) scripts/idle_power.tcl \
	  > $(POWER_DIR)/selftest/partial_units.log 2>&1; \
	status=$$?; grep '^FAIL' $(POWER_DIR)/selftest/partial_units.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL.*not in the unit map' $(POWER_DIR)/selftest/partial_units.log \
	  || { echo "FAIL: a unit map without every cell was accepted"; exit 1; }
	@echo "PASS: every bad activity and unit input was refused"
