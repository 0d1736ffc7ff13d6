EQ_TOOL = eqcheck
SYNTH_TOOL ?= gatesyn
BUILD ?= build/fetx
FLOW_HOME ?= /opt/orfs/flow

EQ_NETLIST ?= $(BUILD)/place/fetx.v
EQ_DIR ?= $(BUILD)/eqcheck
EQ_THREADS ?= 4
EQ_BUDGET ?= 1200
EQ_IN = $(EQ_DIR)/in

# slow corner of every threshold voltage and the macro, as synthesis reads them
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQ_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(EQ_LIB_GROUPS)))) $(EQ_LIB_DIR)/fakeregfile_128x64.lib
EQ_LIBS = $(realpath $(EQ_LIB_FILES))
EQ_COMMA = ,
EQ_LIBERTY = $(subst ' ','$(EQ_COMMA) ',$(foreach file,$(EQ_LIBS),'$(file)'))

# the checker does not follow a clock through the root scan muxes, even with
# test_mode held, and then cannot match the gates that synthesis puts below the
# branch gates. so both designs take the clock straight from A1 of these cells
# and of the copies that clock tree synthesis makes, and their other pins are
# compared as extra outputs
EQ_CUTS = $(foreach root,core phy fab,--cut '$(root)_mux:*u_clock_reset?u_$(root)_mux?u_cell:AO22x*_ASAP7_75t_*:A1')
EQ_PREPARE = python3 tools/eqcheck/prepare.py
EQ_PORTS = --top fetx --remove-port scan_out $(EQ_CUTS)

# value findings that the job allows for
EQ_FINDINGS = wire memory module file box warning x

.PHONY: eqcheck eqcheck-selftest equivalence equivalence-selftest

# the names that the top-level Makefile uses
equivalence: eqcheck
equivalence-selftest: eqcheck-selftest

# stages and hints from a synthesis of its own, which leaves the flow's netlist alone
$(EQ_DIR)/synth/fetx.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/eqcheck/synth.tcl
	rm -rf $(EQ_IN)/hints $(@D)
	mkdir -p $(EQ_IN)/hints $(@D)
	SYNTH_DIR=$(@D) EQ_HINTS_DIR=$(EQ_IN)/hints NUM_THREADS=$(EQ_THREADS) \
	  $(SYNTH_TOOL) --run-record $(@D)/record.json tools/eqcheck/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { echo "FAIL: synthesis for the hints, see $(@D)/synth.log"; exit 1; }
	@ours=$$(grep -v generated-by $@ | sha256sum); \
	flows=$$(grep -sv generated-by $(SYNTH_DIR)/fetx.v | sha256sum); \
	if [ "$$ours" = "$$flows" ]; then \
	  echo "hints come from a netlist equal to $(SYNTH_DIR)/fetx.v"; \
	else \
	  echo "note: hints come from a netlist unlike $(SYNTH_DIR)/fetx.v"; \
	fi

$(EQ_IN)/golden.v: $(RTL_FILES) tools/eqcheck/prepare.py tools/equivalence.mk
	@test $(words $(EQ_LIBS)) -eq $(words $(EQ_LIB_FILES)) || { echo "FAIL: libraries missing under $(EQ_LIB_DIR)"; exit 1; }
	mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top fetx $(addprefix --lib ,$(EQ_LIBS)) --unit-per-file --remove-port scan_out \
	  --threads $(EQ_THREADS) --findings $(@D)/ref.findings -o $(@D)/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { echo "FAIL: reference, see $(EQ_DIR)/ref.log"; exit 1; }
	@kinds=$$(cut -d' ' -f1 $(@D)/ref.findings | sort -u | grep -vxF $(addprefix -e ,$(EQ_FINDINGS))); \
	if [ -n "$$kinds" ]; then echo "FAIL: the reference has findings of kind $$kinds, see $(@D)/ref.findings"; exit 1; fi
	$(EQ_PREPARE) $(@D)/ref.v $@ --top fetx $(EQ_CUTS)

# netlist, job file, run and verdict
define eq_run
	@test -f $(1) || { echo "FAIL: no netlist $(1)"; exit 1; }
	$(EQ_PREPARE) $(1) $(EQ_IN)/$(2).v $(EQ_PORTS)
	sed -e "s|@NETLIST@|in/$(2).v|" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	  -e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@REPORT@|$(2).json|" -e "s|@LOG@|$(2).log|" \
	  tools/eqcheck/job.yaml > $(EQ_DIR)/$(2).yaml
	rm -f $(EQ_DIR)/$(2).json
	cd $$(readlink -f $(EQ_DIR)) && { $(EQ_TOOL) --config $(2).yaml > $(2).out 2>&1; echo $$? > $(2).exit; }
	python3 tools/eqcheck/verdict.py $(EQ_DIR)/$(2).json $$(cat $(EQ_DIR)/$(2).exit) --netlist $(1) --expect $(3)
endef

eqcheck: $(EQ_DIR)/synth/fetx.v $(EQ_IN)/golden.v
	$(call eq_run,$(EQ_NETLIST),net,equivalent)

# one and gate of the netlist turned into an or gate must be found
eqcheck-selftest: $(EQ_DIR)/synth/fetx.v $(EQ_IN)/golden.v
	@test -f $(EQ_NETLIST) || { echo "FAIL: no netlist $(EQ_NETLIST)"; exit 1; }
	sed '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' $(EQ_NETLIST) > $(EQ_DIR)/mutant_source.v
	@! cmp -s $(EQ_NETLIST) $(EQ_DIR)/mutant_source.v || { echo "FAIL: no AND2x2_ASAP7_75t_R in $(EQ_NETLIST)"; exit 1; }
	@diff $(EQ_NETLIST) $(EQ_DIR)/mutant_source.v | sed -n 's/^> */changed to or: /p'
	$(call eq_run,$(EQ_DIR)/mutant_source.v,mutant,different)
