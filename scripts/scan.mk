SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
SCAN_NETLIST ?= build/fetx/place/fetx.v
SCAN_DIR ?= build/scan-shift
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_BUILD_TIMEOUT ?= 1800
SCAN_RUN_TIMEOUT ?= 600

SCAN_CELLS = $(SCAN_DIR)/cells.v
SCAN_MODEL = $(SCAN_DIR)/model/fetx_scan_tb
SCAN_KIT_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(SCAN_KIT_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) $(SCAN_KIT_DIR)/empty.v
SCAN_SOURCES = tb/fetx_scan_tb.sv tb/fakeregfile_128x64.sv $(SCAN_CELLS)

.PHONY: scan-shift scan-shift-selftest FORCE

# the model rebuilds when the netlist content changes, whichever path it comes from
$(SCAN_DIR)/netlist.sha: FORCE
	@mkdir -p $(@D)
	@test -s $(SCAN_NETLIST) || { echo "FAIL scan shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@sha256sum $(SCAN_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# kit models of the combinational cells, with renamed copies for the LVT and SLVT cells.
# the sequential cells are modelled at the end of tb/fetx_scan_tb.sv
$(SCAN_CELLS): $(SCAN_KIT_MODELS) $(SCAN_MAKEFILE)
	@mkdir -p $(@D)
	@test -n "$(wildcard $(SCAN_KIT_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_*.v)" || { echo "FAIL scan shift: no cell models in $(SCAN_KIT_DIR)"; exit 1; }
	cat $(SCAN_KIT_MODELS) > $@.new
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SCAN_KIT_MODELS) >> $@.new
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(SCAN_KIT_MODELS) >> $@.new
	mv $@.new $@

# chain order, length and polarity from the netlist connections
$(SCAN_DIR)/chains.txt: $(SCAN_DIR)/netlist.sha scripts/scan_chains.py flow/settings.tcl
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --settings flow/settings.tcl --out $(SCAN_DIR) \
	  || { rm -f $@; echo "FAIL scan shift: chain trace"; exit 1; }

$(SCAN_MODEL): $(SCAN_DIR)/netlist.sha $(SCAN_SOURCES)
	rm -rf $(@D)
	timeout $(SCAN_BUILD_TIMEOUT) verilator --binary --timing -j $(SCAN_THREADS) \
	  --top-module fetx_scan_tb --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Mdir $(@D) -o fetx_scan_tb $(SCAN_SOURCES) $(SCAN_NETLIST) > $(SCAN_DIR)/verilate.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/verilate.log; echo "FAIL scan shift: model build, see $(SCAN_DIR)/verilate.log"; exit 1; }

scan-shift: $(SCAN_DIR)/chains.txt $(SCAN_MODEL)
	@status=0; timeout $(SCAN_RUN_TIMEOUT) $(SCAN_MODEL) +chains=$(SCAN_DIR)/chains.txt \
	  +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(SCAN_DIR)/shift.log 2>&1 || status=$$?; \
	cat $(SCAN_DIR)/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS scan shift' $(SCAN_DIR)/shift.log; then \
	  echo "FAIL scan shift: simulation exit $$status, see $(SCAN_DIR)/shift.log"; exit 1; \
	fi

# two damaged copies of the netlist must fail. the swap cuts chain 0 into a loop, which the
# chain trace finds, and the dead clock leaves the structure whole, so only the shift finds it
SCAN_SELFTEST = $(SCAN_DIR)/selftest

scan-shift-selftest: $(SCAN_DIR)/chains.txt
	@mkdir -p $(SCAN_SELFTEST)
	@set -e; \
	nets=$$(awk '$$1 == 0 && $$2 >= 100 && $$5 ~ /^[A-Za-z_][A-Za-z0-9_]*$$/ {print $$5}' $(SCAN_DIR)/chains.list | sed -n '1p;101p'); \
	first=$$(echo $$nets | cut -d' ' -f1); \
	second=$$(echo $$nets | cut -d' ' -f2); \
	test -n "$$first" -a -n "$$second" || { echo "FAIL selftest swap: no SI nets found on chain 0"; exit 1; }; \
	echo "selftest swap: SI nets $$first and $$second on chain 0"; \
	sed -e "s/\.SI($$first)/.SI(scan_selftest)/" -e "s/\.SI($$second)/.SI($$first)/" \
	  -e "s/\.SI(scan_selftest)/.SI($$second)/" $(SCAN_NETLIST) > $(SCAN_SELFTEST)/swap.v; \
	flop=$$(awk '$$1 == 7 && $$2 == 500 {print $$4}' $(SCAN_DIR)/chains.list); \
	test -n "$$flop" || { echo "FAIL selftest clock: no flop found on chain 7"; exit 1; }; \
	echo "selftest clock: $$flop on chain 7 clocked by core_clk"; \
	awk -v flop="$$flop" '!done && (index($$0, " \\" flop " ") || index($$0, " " flop " ")) \
	  { done = sub(/\(\.CLK\([^)]*\)/, "(.CLK(core_clk)") } { print }' $(SCAN_NETLIST) > $(SCAN_SELFTEST)/clock.v; \
	for damage in swap:0 clock:7; do \
	  name=$${damage%:*}; chain=$${damage#*:}; \
	  if cmp -s $(SCAN_NETLIST) $(SCAN_SELFTEST)/$$name.v; then echo "FAIL selftest $$name: netlist unchanged"; exit 1; fi; \
	  if $(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) scan-shift SCAN_NETLIST=$(SCAN_SELFTEST)/$$name.v \
	      SCAN_DIR=$(SCAN_SELFTEST)/$$name > $(SCAN_SELFTEST)/$$name.log 2>&1; then \
	    echo "FAIL selftest $$name: the damaged netlist passed"; exit 1; \
	  fi; \
	  grep '^FAIL' $(SCAN_SELFTEST)/$$name.log; \
	  if ! grep -q "^FAIL chain $$chain\b" $(SCAN_SELFTEST)/$$name.log; then \
	    echo "FAIL selftest $$name: no failure reported on chain $$chain"; exit 1; \
	  fi; \
	done; \
	echo "PASS scan shift selftest: both damaged netlists fail"

FORCE:
