SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr

# synthesis; the script takes its inputs from SYNTH_DIR, RTL_FILES and NUM_THREADS
SYNTH = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/record.json tools/synth.tcl

# place and route; each stage script reads BUILD_DIR and NUM_THREADS
export FLOW_HOOKS := tools/hooks
PNR = $(PNR_TOOL) -exit -no_splash -threads $(NUM_THREADS)
