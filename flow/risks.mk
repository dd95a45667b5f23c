# Known risks

RISKS_BUILD ?= $(BUILD)
RISKS_LOG := $(BUILD)/logs/known_risks

.PHONY: known-risks

# Known risks report
# The report reads a routed build folder as it stands and builds nothing, so that it can also read a
# database made elsewhere (RISKS_BUILD=FOLDER). Each corner is read in a session of its own.
known-risks:
	@mkdir -p $(BUILD)/logs
	DEF=$(RISKS_BUILD)/final.def SPEF=$(RISKS_BUILD)/final_slow.spef CORNER=slow THREADS=$(THREADS) \
	  $(PNR) $(PNR_LOG) $(RISKS_LOG)_slow.log scripts/known_risks.tcl > /dev/null 2>&1 || (grep -E "^(risks|Error)" $(RISKS_LOG)_slow.log; exit 1)
	@grep -E "^risks" $(RISKS_LOG)_slow.log
	DEF=$(RISKS_BUILD)/final.def SPEF=$(RISKS_BUILD)/final_fast.spef CORNER=fast THREADS=$(THREADS) \
	  $(PNR) $(PNR_LOG) $(RISKS_LOG)_fast.log scripts/known_risks.tcl > /dev/null 2>&1 || (grep -E "^(risks|Error)" $(RISKS_LOG)_fast.log; exit 1)
	@grep -E "^risks" $(RISKS_LOG)_fast.log
