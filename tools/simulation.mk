# Scan and reset simulations

SCAN_STAGE ?= 11_route
SCAN_DATABASE ?= $(BUILD)/$(SCAN_STAGE).odb
SIM_THREADS ?= 4

.PHONY: scan_shift reset_xcheck

# Shift through every chain of the last stage
scan_shift: $(SCAN_DATABASE)
	@THREADS=$(SIM_THREADS) tools/scan_shift.sh $(SCAN_DATABASE) build/scan

# Four-state reset check on the RTL
reset_xcheck:
	@THREADS=$(SIM_THREADS) tools/reset_xcheck.sh $(RTL_DIR) build/xcheck
