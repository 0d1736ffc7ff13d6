SIM_TOOL = poppy
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= rtl/fetx_pkg.sv $(filter-out rtl/fetx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# reset X check, four-state from power-up
XCHECK_DIR ?= build/xcheck
XCHECK_SEED ?= 1
XCHECK_TOP = fetx_xcheck_tb
XCHECK_CELLS = $(XCHECK_DIR)/cells.v
XCHECK_FILES = $(RTL_FILES) tb/fakeregfile_128x64.sv $(XCHECK_CELLS) tb/fetx_xcheck_tb.sv
XCHECK_OPTIONS = --timescale 1ns/1ps -nospecify --seed $(XCHECK_SEED)

# the kit ships models under the RVT names only, so the LVT and SLVT cells
# are renamed copies. the UDPs are guarded, so the copies do not redefine them
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: xcheck $(XCHECK_DIR)/files.f

$(XCHECK_CELLS): $(KIT_MODELS) tools/sim.mk
	@mkdir -p $(@D)
	cat $(KIT_MODELS) > $@
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_MODELS) >> $@
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_MODELS) >> $@

$(XCHECK_DIR)/files.f: $(XCHECK_CELLS)
	printf '%s\n' $(XCHECK_FILES) > $@

xcheck: $(XCHECK_DIR)/files.f
	$(SIM_TOOL) sim -f $< --top $(XCHECK_TOP) $(XCHECK_OPTIONS)

# the bench's fabflag test under a wrapper that reaches into the AHB slave, which the
# sign-off bench may not do. it checks the timing of the core-in-reset flag and forces the
# register split that a flag changing between fab_clk edges can cause
FABFLAG_DIR ?= build/fabflag
FABFLAG_FILES = tb/kit_cells.sv tb/fakeregfile_128x64.sv $(RTL_FILES) tb/fetx_tb_pkg.sv tb/fetx_tb.sv tb/fetx_fabflag_tb.sv

.PHONY: fabflag

fabflag:
	@mkdir -p $(FABFLAG_DIR)
	verilator --binary --timing -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -CFLAGS -O0 --top-module fetx_fabflag_tb -Itb --Mdir $(FABFLAG_DIR) \
	  -o fabflag $(FABFLAG_FILES) > $(FABFLAG_DIR)/build.log 2>&1 \
	  || { tail -20 $(FABFLAG_DIR)/build.log; echo "FAIL: fabflag build, see $(FABFLAG_DIR)/build.log"; exit 1; }
	$(FABFLAG_DIR)/fabflag +test=fabflag +seed=1 > $(FABFLAG_DIR)/run.log 2>&1; \
	grep -E '^(ERROR|BENCH|INFO  fabflag)' $(FABFLAG_DIR)/run.log; \
	grep -q '^BENCH PASS' $(FABFLAG_DIR)/run.log && ! grep -q '^BENCH FAIL' $(FABFLAG_DIR)/run.log
