# Whimbrel-MTF build

DESIGN := mtf
BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
RTL_DIR ?= rtl
RTL_FILES := $(RTL_DIR)/mtf_pkg.sv $(filter-out $(RTL_DIR)/mtf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FILES := constraints/mtf_func.sdc constraints/mtf_shift.sdc constraints/mtf_boundary.sdc
FLOW_SDC := constraints/mtf_func.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk tools/layout.tcl

include tools/tools.mk

export FLOW_HOME
STAGE_ENV = BUILD_DIR=$(BUILD) SDC_FILE=$(FLOW_SDC) NETLIST=$(SYNTH_DIR)/mtf.v

.PHONY: ci ci-flow all synth floorplan macros pins grid scan_swap global_place scan_stitch repair detail_place place check early clean FORCE
all: place

# Stage inputs by content
# Each stage keeps a list of the hashes of its inputs, rewritten only when one changes, so a stage is
# redone when an input's content changes and never for a date alone.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/mtf_clock_gate.v tools/tools.mk FORCE
	$(hash_inputs)

$(SYNTH_DIR)/mtf.v: $(SYNTH_DIR)/inputs
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(SYNTH) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/mtf.v

# Layout stages
# stage NAME SCRIPT PREVIOUS: the script reads the previous checkpoint and writes NAME.odb and NAME.def.
define stage
$(BUILD)/$(1).inputs: flow/$(2).tcl $(FLOW_COMMON) $(SDC_FILES) $(3) FORCE
	$$(hash_inputs)

$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	@mkdir -p $(BUILD)/logs
	$(STAGE_ENV) $(PNR) $(PNR_LOG) $(BUILD)/logs/$(1).log flow/$(2).tcl > /dev/null 2>&1 || (tail -20 $(BUILD)/logs/$(1).log; exit 1)
	@grep -E "^(stage|worst|tns)" $(BUILD)/logs/$(1).log

$(2): $(BUILD)/$(1).odb
endef

$(eval $(call stage,1_floorplan,floorplan,$(SYNTH_DIR)/mtf.v))
$(eval $(call stage,2_macros,macros,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(BUILD)/2_macros.odb))
$(eval $(call stage,4_grid,grid,$(BUILD)/3_pins.odb))
$(eval $(call stage,5_scan_swap,scan_swap,$(BUILD)/4_grid.odb))
$(eval $(call stage,6_global_place,global_place,$(BUILD)/5_scan_swap.odb))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(BUILD)/6_global_place.odb))
$(eval $(call stage,8_repair,repair,$(BUILD)/7_scan_stitch.odb))
$(eval $(call stage,9_detail_place,detail_place,$(BUILD)/8_repair.odb))

floorplan: grid
place: detail_place

# Floorplan and scan check
CHECK_DEF ?= $(BUILD)/9_detail_place.def
check: $(BUILD)/9_detail_place.odb
	DEF=$(CHECK_DEF) SIZES=$(BUILD)/1_floorplan.sizes $(CHECKER) scripts/check_floorplan.tcl

# Early sign-off on the placed DEF
early: $(BUILD)/9_detail_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/9_detail_place.def

clean:
	rm -rf $(BUILD)

# Clock tree, routing and hand-off views
include flow/backend.mk
include flow/risks.mk

# Simulations and equivalence
include tools/simulation.mk tools/equivalence.mk
include flow/signoff.mk

# Continuous integration
# The test command of the README: the sign-off checks that need only the sources (with mutants and
# coverage), which run beside the flow, the flow at full size through detailed routing, the
# floorplan and scan check, the early sign-off on the placed layout beside routing, the routed
# layout check, equivalence of the routed netlist, the scan shift and the four-state reset check.
CI_ROUTE_THREADS ?= 8
ci:
	@mkdir -p build
	signoff run signoff/mtf.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci -j 3 \
	  > build/signoff-ci.log 2>&1 & sources=$$!; \
	  $(MAKE) ci-flow; flow=$$?; wait $$sources; status=$$?; \
	  echo "ci: sign-off checks of the sources (build/signoff-ci.log):"; grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF)" build/signoff-ci.log; \
	  echo "ci: flow and own checks exit $$flow, sign-off checks of the sources exit $$status"; \
	  test $$flow -eq 0 -a $$status -eq 0

ci-flow:
	$(MAKE) place
	$(MAKE) check
	signoff run signoff/mtf.toml --early $(BUILD)/9_detail_place.def --out build/signoff-early -j 2 > build/signoff-early.log 2>&1 & \
	  early=$$!; $(MAKE) route THREADS=$(CI_ROUTE_THREADS); route=$$?; wait $$early; status=$$?; tail -3 build/signoff-early.log; \
	  test $$route -eq 0 -a $$status -eq 0
	$(MAKE) route-check
	$(MAKE) equivalence
	$(MAKE) scan_shift
	$(MAKE) reset_xcheck
