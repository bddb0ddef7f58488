# TOP IR DROP WITH SPREAD PARTITION CURRENT
# Each partition draws its power evenly along its M5 supply straps, at the power of its own
# sign-off run. A partition whose run has no power figure stops the check, unless
# TOP_IR_BLOCK_MW gives one (for example TOP_IR_BLOCK_MW="rrp_lane=70").

TOP_IR_DIR := $(BUILD)/top_ir
TOP_IR_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
TOP_IR_PARTITIONS ?= rrp_lane rrp_learner
TOP_IR_DEF ?= $(BUILD)/rrp_top/final/final.def
TOP_IR_SOURCES ?= $(BUILD)/rrp_top/reports/power_sources.toml
TOP_IR_POWER ?= $(BUILD)/signoff/rrp_top/power/instances.tsv
TOP_IR_LEFS ?= $(TOP_IR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(TOP_IR_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach partition,$(TOP_IR_PARTITIONS),$(BUILD)/$(partition)/final/abstract/$(partition).lef)
TOP_IR_REPORTS ?= $(foreach partition,$(TOP_IR_PARTITIONS),$(partition)=$(BUILD)/signoff/$(partition)/report.json)
TOP_IR_BLOCK_MW ?=
TOP_IR_RC ?= $(TOP_IR_PLATFORM)/setRC.tcl
# M8 and M9 have no value in the RC file, so they take the 0.4 ohm a square that sign-off gives M9
TOP_IR_SHEET ?= M8=0.4 M9=0.4
TOP_IR_LIMIT_PCT ?= 2.0
TOP_IR_COMPARE ?=

.PHONY: top-ir top-ir-test

top-ir:
	@mkdir -p $(TOP_IR_DIR)
	@OPENBLAS_NUM_THREADS=2 OMP_NUM_THREADS=2 $(or $(PYTHON),python3) scripts/top_ir/top_ir.py \
	  --def $(TOP_IR_DEF) $(addprefix --lef ,$(TOP_IR_LEFS)) --rc $(TOP_IR_RC) $(addprefix --sheet ,$(TOP_IR_SHEET)) \
	  --sources $(TOP_IR_SOURCES) --instance-power $(TOP_IR_POWER) \
	  $(addprefix --block ,$(TOP_IR_REPORTS)) $(addprefix --block-mw ,$(TOP_IR_BLOCK_MW)) \
	  $(addprefix --compare ,$(TOP_IR_COMPARE)) --limit-pct $(TOP_IR_LIMIT_PCT) \
	  --json $(TOP_IR_DIR)/top_ir.json --cells-out $(TOP_IR_DIR)/cells.csv > $(TOP_IR_DIR)/top_ir.rpt 2>&1; \
	status=$$?; cat $(TOP_IR_DIR)/top_ir.rpt; \
	[ $$status -eq 0 ] || { echo "top-ir: failed with exit $$status"; exit 1; }

top-ir-test:
	@$(or $(PYTHON),python3) scripts/top_ir/test_top_ir.py --cases tests/cases/top_ir
