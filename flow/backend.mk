# Back-end stages

BACKEND_ENV = $(STAGE_ENV) THREADS=$(THREADS)
KLAYOUT_PYTHON ?= python3
VIEW_DIR := $(BUILD)/views
REPORT_DIR := $(BUILD)/reports

.PHONY: cts shift_hold route clock_eco eco clock_trim shift_eco fill final gds picture views handoff check-views clock-report cell-shares route-check

# Stages after placement
# backend_stage NAME SCRIPT PREVIOUS: as the layout stages, with the thread count passed on.
define backend_stage
$(BUILD)/$(1).inputs: flow/$(2).tcl $(FLOW_COMMON) $(SDC_FILES) $(3) FORCE
	$$(hash_inputs)

$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	@mkdir -p $(BUILD)/logs
	$(BACKEND_ENV) $(PNR) $(PNR_LOG) $(BUILD)/logs/$(1).log flow/$(2).tcl > /dev/null 2>&1 || (tail -20 $(BUILD)/logs/$(1).log; exit 1)
	@grep -E "^(stage|worst|tns|cts|shift_hold|clock_eco|eco|clock_trim|shift_eco|mend|fill)" $(BUILD)/logs/$(1).log

$(2): $(BUILD)/$(1).odb
endef

$(eval $(call backend_stage,10_cts,cts,$(BUILD)/9_detail_place.odb))
$(eval $(call backend_stage,10_shift_hold,shift_hold,$(BUILD)/10_cts.odb))
$(eval $(call backend_stage,11_route,route,$(BUILD)/10_shift_hold.odb))
$(eval $(call backend_stage,12_clock_eco,clock_eco,$(BUILD)/11_route.odb flow/reroute.tcl flow/clock_sizing.tcl tools/trial.tcl))
$(eval $(call backend_stage,12_eco,eco,$(BUILD)/12_clock_eco.odb flow/reroute.tcl))
$(eval $(call backend_stage,12_clock_trim,clock_trim,$(BUILD)/12_eco.odb flow/reroute.tcl flow/clock_sizing.tcl tools/trial.tcl))
$(eval $(call backend_stage,12_shift_eco,shift_eco,$(BUILD)/12_clock_trim.odb flow/reroute.tcl))
$(eval $(call backend_stage,13_fill,fill,$(BUILD)/12_shift_eco.odb))

# Final database, netlist, parasitics and constraints
$(BUILD)/final.inputs: flow/final.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/13_fill.odb FORCE
	$(hash_inputs)

$(BUILD)/final.def: $(BUILD)/final.inputs
	@mkdir -p $(BUILD)/logs
	$(BACKEND_ENV) $(PNR) $(PNR_LOG) $(BUILD)/logs/final.log flow/final.tcl > /dev/null 2>&1 || (tail -20 $(BUILD)/logs/final.log; exit 1)
	@grep -E "^(stage|worst|tns|final)" $(BUILD)/logs/final.log

final: $(BUILD)/final.def

# GDS
$(BUILD)/gds.inputs: flow/gds.py $(BUILD)/final.def FORCE
	$(hash_inputs)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)
	@grep -E "^gds" $(BUILD)/logs/gds.log

gds: $(BUILD)/final.gds

# Layout picture
$(BUILD)/final.png: flow/picture.tcl $(BUILD)/final.def
	@mkdir -p $(BUILD)/logs
	DEF=$(BUILD)/final.def PNG=$@ $(CHECKER) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || (tail -20 $(BUILD)/logs/picture.log; exit 1)

picture: $(BUILD)/final.png

# Timing views
# Each corner's model is written in a session of its own, and the slow one also writes the abstract.
# The constraints of each mode are written as the final timing reads them.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

$(VIEW_DIR)/inputs: flow/views.tcl flow/view_constraints.tcl flow/settings.tcl $(SDC_FILES) $(BUILD)/final.def FORCE
	$(hash_inputs)

$(VIEW_DIR)/mtf_%.lib: $(VIEW_DIR)/inputs
	VIEW_CORNER=$* $(BACKEND_ENV) $(PNR) $(PNR_LOG) $(BUILD)/logs/views_$*.log flow/views.tcl > /dev/null 2>&1 || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
	@grep -E "^views" $(BUILD)/logs/views_$*.log

$(VIEW_DIR)/mtf.lef: $(VIEW_DIR)/mtf_slow.lib

$(VIEW_DIR)/mtf_%.sdc: $(VIEW_DIR)/inputs
	$(BACKEND_ENV) SDC_FILE=constraints/mtf_$*.sdc $(PNR) $(PNR_LOG) $(BUILD)/logs/views_$*.log flow/view_constraints.tcl > /dev/null 2>&1 \
	  || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
	@grep -E "^views" $(BUILD)/logs/views_$*.log

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/mtf_$(corner).lib) $(VIEW_DIR)/mtf.lef \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/mtf_$(mode).sdc)

# Run and commit
# RUN names the run whose final database is in the build folder, and RUN_COMMIT the commit whose flow
# made its layout (the run table gives it). COMMIT is the commit of the scripts that write the views.
# Without them the views name no run and the present commit.
RUN ?= unnamed
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- 2>/dev/null || echo ', uncommitted changes')

# Clock report
# The routed block is judged with its extracted parasitics at both corners. Placement estimates in
# OpenROAD price long clock wires by set_wire_rc and read 25 to 40 ps late, so the tree stage is not
# judged here and prints its own figures instead. Both corners run even when the first misses a
# target. The report file is written whenever both corners are read in full, and the target then
# fails on any missed target.
CLOCK_DEF ?= $(BUILD)/final.def
CLOCK_REPORT_DIR ?= $(REPORT_DIR)
CLOCK_REPORT := $(CLOCK_REPORT_DIR)/clock_report.txt

$(CLOCK_REPORT): $(CLOCK_DEF) $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef scripts/clock_report.tcl scripts/clock_sheet.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/clock_slow.tsv $(@D)/clock_slow.summary $(@D)/clock_fast.tsv $(@D)/clock_fast.summary
	@for corner in slow fast; do \
	  echo "clock-report: $$corner corner, log in $(@D)/clock_$$corner.log"; \
	  DEF=$(CLOCK_DEF) SPEF=$(BUILD)/final_$$corner.spef CORNER=$$corner REPORT=$(@D)/clock_$$corner.tsv \
	    SUMMARY=$(@D)/clock_$$corner.summary $(CHECKER) scripts/clock_report.tcl > $(@D)/clock_$$corner.log 2>&1; \
	  echo "clock-report: $$corner corner exit $$?"; \
	  grep "^clock:" $(@D)/clock_$$corner.log | grep -v "^clock: macro"; \
	done
	@tclsh scripts/clock_sheet.tcl $@ $(RUN) "$(COMMIT)" $(CLOCK_DEF) $(@D)

clock-report: $(CLOCK_REPORT)
	@sed -n '3,/^Every sink/p' $< | sed '$$d'
	@grep -q "^Result PASS" $< || { echo "clock-report: FAIL, targets missed (every sink in $<)"; exit 1; }
	@echo "clock-report: PASS (every sink in $<)"

# Hand-off
# One folder with the filled GDS, the abstract, Liberty at each corner, the routed netlist, parasitics
# at each corner, the constraints of each mode, the clock report and a manifest. The clock report is
# handed off whether or not it meets its targets.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_FILES := mtf.gds:$(BUILD)/final.gds:layout mtf.lef:$(VIEW_DIR)/mtf.lef:views \
  $(foreach corner,$(VIEW_CORNERS),mtf_$(corner).lib:$(VIEW_DIR)/mtf_$(corner).lib:views) \
  mtf.v:$(BUILD)/final.v:layout mtf_slow.spef:$(BUILD)/final_slow.spef:layout mtf_fast.spef:$(BUILD)/final_fast.spef:layout \
  $(foreach mode,$(VIEW_MODES),mtf_$(mode).sdc:$(VIEW_DIR)/mtf_$(mode).sdc:views) \
  mtf_clock_report.txt:$(CLOCK_REPORT):views

handoff: gds views $(CLOCK_REPORT)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@manifest=$(HANDOFF_DIR)/MANIFEST.txt; \
	{ echo "Whimbrel-MTF hand-off views of run $(RUN)"; echo; \
	  printf "%-22s %-10s %-32s %s\n" file made_by commit sha256; } > $$manifest; \
	for entry in $(HANDOFF_FILES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; source=$${rest%:*}; kind=$${rest##*:}; \
	  test -s $$source || { echo "handoff: FAIL missing $$source"; exit 1; }; \
	  cp $$source $(HANDOFF_DIR)/$$name || exit 1; \
	  if [ $$kind = layout ]; then commit="$(RUN_COMMIT)"; made="run"; else commit="$(COMMIT)"; made="views"; fi; \
	  sum=$$(sha256sum $(HANDOFF_DIR)/$$name | cut -c1-64); \
	  printf "%-22s %-10s %-32s %s\n" $$name "$$made" "$$commit" $$sum >> $$manifest; \
	  echo "handoff: $$name from $$source"; \
	done
	@echo "handoff: wrote $(HANDOFF_DIR) with its manifest, run $(RUN)"

# View check
# The hand-off folder is read as the chip team reads it. The abstract and each corner's model, under a
# top that holds only the block, time a few inputs to their registers, and each slack must lie within
# VIEW_CHECK_TOLERANCE of the same path in the flat block. Both sides take sign-off's func mode, and
# the hand-off SDC must hold the same inputs by case analysis as the flat block does. The pins of the
# abstract must match the pin shapes of the GDS. Every step runs even when one fails.
VIEW_CHECK_VIEWS ?= $(HANDOFF_DIR)
VIEW_CHECK_DIR ?= $(BUILD)/check_views
VIEW_CHECK_PORTS ?= acc_in_tdata[0] mesh_out_tready reg_wdata[0]
VIEW_CHECK_TOLERANCE ?= 2.0

check-views:
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; \
	for corner in slow fast; do \
	  echo "check-views: flat block at the $$corner corner"; \
	  rm -f $(VIEW_CHECK_DIR)/flat_$$corner.tsv $(VIEW_CHECK_DIR)/flat_$$corner.held; \
	  CORNER=$$corner NETLIST=$(VIEW_CHECK_VIEWS)/mtf.v SPEF=$(VIEW_CHECK_VIEWS)/mtf_$$corner.spef SDC=$(FLOW_SDC) \
	    PORTS="$(VIEW_CHECK_PORTS)" RESULT=$(VIEW_CHECK_DIR)/flat_$$corner.tsv HELD=$(VIEW_CHECK_DIR)/flat_$$corner.held \
	    $(PNR) $(PNR_LOG) $(VIEW_CHECK_DIR)/flat_$$corner.log scripts/port_timing.tcl > /dev/null 2>&1 || status=1; \
	  grep "^port_timing:" $(VIEW_CHECK_DIR)/flat_$$corner.log; \
	  echo "check-views: abstract at the $$corner corner"; \
	  VIEWS=$(VIEW_CHECK_VIEWS) CORNER=$$corner FLAT=$(VIEW_CHECK_DIR)/flat_$$corner.tsv HELD=$(VIEW_CHECK_DIR)/flat_$$corner.held \
	    WORK=$(VIEW_CHECK_DIR) TOLERANCE=$(VIEW_CHECK_TOLERANCE) $(CHECKER) scripts/check_views.tcl > $(VIEW_CHECK_DIR)/abstract_$$corner.log 2>&1 || status=1; \
	  grep "^check_views:" $(VIEW_CHECK_DIR)/abstract_$$corner.log || { echo "check-views: FAIL no result, see $(VIEW_CHECK_DIR)/abstract_$$corner.log"; status=1; }; \
	done; \
	echo "check-views: pins of the abstract in the GDS"; \
	$(KLAYOUT_PYTHON) scripts/check_layout_pins.py $(VIEW_CHECK_VIEWS)/mtf.lef $(VIEW_CHECK_VIEWS)/mtf.gds > $(VIEW_CHECK_DIR)/pins.log 2>&1 || status=1; \
	grep "^layout_pins:" $(VIEW_CHECK_DIR)/pins.log || { tail -5 $(VIEW_CHECK_DIR)/pins.log; status=1; }; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS"

# Cell shares
cell-shares: $(BUILD)/final.def
	DEF=$(BUILD)/final.def $(CHECKER) scripts/cell_shares.tcl

# Routed layout check
# Unrouted nets, supply pins, router violations and slack of a routed stage; violations and negative
# slack pass only while signoff/pending lists them, and only while they read no worse than the figure
# that begins their row.
ROUTE_CHECK_STAGE ?= 11_route
route-check: $(BUILD)/$(ROUTE_CHECK_STAGE).odb
	DEF=$(BUILD)/$(ROUTE_CHECK_STAGE).def DRC=$(REPORT_DIR)/$(ROUTE_CHECK_STAGE).drc TIMING=$(REPORT_DIR)/$(ROUTE_CHECK_STAGE).timing \
	  PENDING=signoff/pending $(CHECKER) scripts/check_route.tcl
