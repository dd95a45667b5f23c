# Sign-off of the level

.PHONY: signoff

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_CHECK_DIR ?= build/signoff-checks

# Pin the thread count of the rebuild
# The layout is rebuilt at the thread count of run R44, so that the rebuild repeats that run.
SIGNOFF_THREADS ?= 8

# The checks call make through this name, so that make -n prints the whole sequence without running
# any of it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# SIGNOFF_ONLY names sign-off groups or checks to run alone, to try the target quickly. Such a run is
# no sign-off, writes to a folder of its own and records no figures.
SIGNOFF_ONLY ?=
SIGNOFF_ARGS = $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) --out $(SIGNOFF_OUT)-only-$(subst $(comma),-,$(SIGNOFF_ONLY)),--record --out $(SIGNOFF_OUT))
comma := ,

# check NAME, COMMAND, PASS PATTERN, SHOWN LINES: run one check into its own log, print the lines of
# its log that give its figures, then its verdict, and count it
# A check passes only when its command ends with exit 0 and its log holds the line that states the
# pass, so a check that stops early or prints nothing fails.
define check
	echo "signoff: $(1) ($(SIGNOFF_CHECK_DIR)/$(subst $(space),_,$(1)).log)"; \
	log=$(SIGNOFF_CHECK_DIR)/$(subst $(space),_,$(1)).log; \
	{ $(2); } > $$log 2>&1; status=$$?; \
	grep -E '$(4)' $$log | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && grep -qE '$(3)' $$log; then \
	  echo "signoff: PASS $(1)"; passed=$$((passed + 1)); \
	else \
	  tail -1 $$log | sed 's/^/  /'; \
	  echo "signoff: FAIL $(1), exit $$status"; open="$$open, $(1)"; \
	fi; \
	total=$$((total + 1));
endef
space := $(empty) $(empty)

# Rebuild the level, then run every check
# Each check runs even when an earlier one fails, and the target fails at the end. The checks on the
# layout are not run when the rebuild fails, because they would judge an older database.
signoff:
	@mkdir -p $(SIGNOFF_CHECK_DIR)
	@passed=0; total=0; open=""; \
	$(call check,rebuild to GDS,$(SIGNOFF_MAKE) final gds THREADS=$(SIGNOFF_THREADS) && ls -l $(BUILD)/final.def $(BUILD)/final.gds,final\.gds,^(stage|final|gds)) \
	built=$$status; \
	if [ $$built -eq 0 ]; then \
	  $(call check,sign-off command,signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS),^SIGNOFF $(if $(SIGNOFF_ONLY),(PASS|PARTIAL),PASS),^(PASS|FAIL|ERROR|N/A) |^SIGNOFF ) \
	  $(call check,clock report,$(SIGNOFF_MAKE) clock-report,^clock-report: PASS,^(slow|fast) +(ok|FAIL) ) \
	  $(call check,cell shares,$(SIGNOFF_MAKE) cell-shares,^shares: all passed,^shares: (ok|FAIL) +(hold|SLVT)) \
	  $(call check,utilization,grep -E "^shares: (ok|FAIL) +utilization" $(SIGNOFF_CHECK_DIR)/cell_shares.log,^shares: ok +utilization,^shares:) \
	  $(call check,scan shift,$(SIGNOFF_MAKE) scan_shift SCAN_DATABASE=$(BUILD)/final.odb,^scan_shift: PASS,^scan_shift: (PASS|FAIL)) \
	  $(call check,equivalence,$(SIGNOFF_MAKE) equivalence EQ_STAGE=final,: PASS ,: (PASS|FAIL) ) \
	else \
	  for name in "sign-off command" "clock report" "cell shares" utilization "scan shift" equivalence; do \
	    echo "signoff: FAIL $$name, not run because the rebuild failed"; open="$$open, $$name"; total=$$((total + 1)); \
	  done; \
	fi; \
	$(call check,reset check,$(SIGNOFF_MAKE) reset_xcheck,^reset_xcheck: PASS,^reset_xcheck: (PASS|FAIL)) \
	if [ $$passed -eq $$total ]; then \
	  echo "signoff: $$passed of $$total checks pass$(if $(SIGNOFF_ONLY),$(comma) with sign-off run --only $(SIGNOFF_ONLY)$(comma) which is no sign-off)"; \
	else \
	  echo "signoff: $$passed of $$total checks pass, open: $${open#, }"; exit 1; \
	fi
