# tool commands

include tools/sim.mk
include tools/flow.mk
include tools/ownchecks.mk

SYNTH := gatesyn
EQCHECK := eqcheck
EQ_JOB := tools/eqcheck/job.py
SIGNOFF_SDC_DIR := /opt/signoff

# the tool versions, for the input stamps
tool_versions = $(SYNTH) --version; $(EQCHECK) --version

# SYNTHESIS
# $(call synth_run,LEVEL,OUT_DIR,SDC,SOURCES,BOXES)
define synth_run
@echo "synthesis of $(1)"
@rm -rf $(2)/stages
@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES='$(4)' SYNTH_BOXES='$(5)' \
  SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
  SYNTH_BLOCK_LIBS='$(SYNTH_BLOCK_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
  $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; rm -f $(2)/synth.v; exit 1; }
@! grep '\[SDC-' $(2)/synth.log || { echo "constraints of $(1) not read cleanly"; rm -f $(2)/synth.v; exit 1; }
@sed -n 's/^Note: \[FLOW-040\] /estimate     /p' $(2)/synth.log >> $(2)/counts.txt
endef

# Ports of a black box as the top sees them, for the top's input stamp.
# $(call synth_ports,MODULE,SOURCES)
synth_ports = $(SYNTH) ports --top $(1) $(2) 2>/dev/null

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. A netlist with scan flops is compared with scan_en held at 0 and
# without the scan outputs. Only exit 0 passes.
# $(call eq_run,LEVEL,WORK_DIR,NETLIST,SOURCES,BOXES,STAGES,CLOCKS)
define eq_run
@echo "equivalence of $(1): $(3)"
@rm -rf $(2)
@mkdir -p $(2)/in
@scan=$$(grep -q '\bSDFH' $(3) && echo yes || echo no); \
  $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
  $(addprefix --blackbox ,$(5)) $$([ $$scan = yes ] && echo --remove-port scan_out) \
  -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(4) > $(2)/ref.log 2>&1 \
  || { tail -n 30 $(2)/ref.log; exit 1; }; \
  python3 $(EQ_JOB) --top $(1) --work $(2) --netlist $(3) --stages $(6) --scan $$scan \
  $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) $(addprefix --clock ,$(7)) \
  --budget $(EQ_BUDGET) --threads $(SYNTH_THREADS)
@cd "$$(readlink -f $(2))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -h 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; \
  [ $$status -eq 0 ] || { echo "equivalence of $(1) failed with exit $$status"; exit 1; }
endef

# INSTALLED TOOLS
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIMULATOR) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(SYNTH) $(PNR) $(SIMULATOR) $(EQCHECK)"
