# Equivalence check

# The netlist checked is the last stage that CI runs, the routed one.
EQ_STAGE ?= 11_route
EQ_DATABASE ?= $(BUILD)/$(EQ_STAGE).odb

# The reference reads the clock gate map in place of the wrapper's behavioral latch, as synthesis
# does. Against the latch, the registers behind each gate stayed open until the budget ran out.
EQ_RTL ?= $(filter-out %/mtf_clock_gate.sv,$(RTL_FILES)) tools/mtf_clock_gate.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= build/eq
EQ_BUDGET ?= 900
EQ_THREADS ?= $(THREADS)

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY = $(foreach vt,LVT SLVT,$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
  $(EQ_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
  $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: equivalence

# Reference from the RTL, without scan_out
$(EQ_DIR)/in/ref.v: $(EQ_RTL) tools/equivalence.mk
	@mkdir -p $(@D) $(EQ_DIR)/out
	@echo "eqcheck: writing the reference from $(words $(EQ_RTL)) RTL files"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out --threads $(EQ_THREADS) \
	  --findings $(EQ_DIR)/in/findings.txt -o $@ $(EQ_RTL) > $(EQ_DIR)/out/ref.log 2>&1 || (tail -20 $(EQ_DIR)/out/ref.log; exit 1)

# Netlist of the last stage, without scan_out and with the clock gate copies folded, and the cones
# before the copies' pins and their originals' (tools/eqcheck_netlist.tcl)
$(EQ_DIR)/in/net.v: $(EQ_DATABASE) tools/eqcheck_netlist.tcl
	@mkdir -p $(@D) $(EQ_DIR)/out
	@echo "eqcheck: writing the netlist of $(EQ_DATABASE)"
	@rm -f $@ $(EQ_DIR)/in/cones_golden.v $(EQ_DIR)/in/cones_candidate.v
	@EQ_DATABASE=$(EQ_DATABASE) EQ_NETLIST=$@.new EQ_CONES_GOLDEN=$(EQ_DIR)/in/cones_golden.v \
	  EQ_CONES_CANDIDATE=$(EQ_DIR)/in/cones_candidate.v $(PNR) $(PNR_LOG) $(EQ_DIR)/out/netlist.log tools/eqcheck_netlist.tcl > /dev/null 2>&1 \
	  || (tail -20 $(EQ_DIR)/out/netlist.log; exit 1)
	@mv $@.new $@
	@grep "^eqcheck_netlist" $(EQ_DIR)/out/netlist.log

# Synthesis stages as hints
# eqcheck refuses a path through a symbolic link, so the stages are copied rather than linked.
$(EQ_DIR)/in/stages/hints.lec: $(EQ_DATABASE)
	@mkdir -p $(EQ_DIR)/in
	@rm -rf $(EQ_DIR)/in/stages
	@cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages

$(EQ_DIR)/job.yaml: tools/eqcheck_job.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	@liberty=$$(printf "'%s', " $(EQ_LIBERTY)); \
	  sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@THREADS@|$(EQ_THREADS)|" $< > $@

$(EQ_DIR)/cones.yaml: tools/eqcheck_cones.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	@liberty=$$(printf "'%s', " $(EQ_LIBERTY)); \
	  sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@THREADS@|$(EQ_THREADS)|" $< > $@

# Run one eqcheck job in the real folder: JOB, WHAT
define eq_run
	cd $$(realpath $(EQ_DIR)) && rm -f out/$(1).json out/$(1).status && start=$$(date +%s) && \
	  { eqcheck --config $(1).yaml; echo $$? > out/$(1).status; } 2>&1 | tee out/$(1).txt \
	    | grep --line-buffered -E "at work|diagnosis|Verdict"; \
	  status=$$(cat out/$(1).status 2>/dev/null || echo 5); \
	  echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s, report in $(EQ_DIR)/out/$(1).json"; \
	  if [ "$$status" = 0 ]; then echo "eqcheck: PASS $(2)"; \
	  else echo "eqcheck: FAIL $(2) (exit $$status: 1 not equal, 2 no answer or out of time, 3 to 5 refused or not run)"; exit 1; fi
endef

# Prove the netlist equal to the RTL
# First the cones before the clock gate copies' pins equal to those before their originals' pins,
# which makes folding the copies sound; then the folded netlist equal to the RTL. The checker
# refuses inputs in its working folder and paths through links, so it runs in the real folder with
# its inputs in in/. Only exit 0 is a proof: 2 means no answer, a time-out among them.
equivalence: $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/net.v $(EQ_DIR)/in/stages/hints.lec $(EQ_DIR)/job.yaml $(EQ_DIR)/cones.yaml
	@echo "eqcheck: proving the clock gate copies of $(EQ_DATABASE) equal to their originals"
	@$(call eq_run,cones,the clock gate copies of $(EQ_STAGE) compute their originals' gated clocks)
	@echo "eqcheck: proving $(EQ_DATABASE) equal to the RTL, scan_en held at 0, budget $(EQ_BUDGET) s"
	@$(call eq_run,job,$(EQ_STAGE) with its clock gate copies folded equals the RTL)
