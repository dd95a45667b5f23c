# Tool commands

THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl, with the output folder, the SDC and the RTL files as words.
# The SDC sources sign-off's SDC procedures, which gatesyn reads only from a folder it is told of.
SYNTH = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_ENV = THREADS=$(THREADS)

# Synthesis log lines that the build prints: the timing estimate and the register proof
SYNTH_SUMMARY = FLOW-040|PROOF-001

# Place and route: laypnr runs each flow/ script as OpenROAD would.
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_LOG = -log

# Pictures and DEF checks: OpenROAD itself, which reads the DEF of any stage.
CHECKER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
