# OWN SIGN-OFF CHECKS
# Scan shift simulation and the targets that sign-off does not measure. Both read finished
# layouts and start no layout run: make place-LEVEL first.

OWNCHECKS_DIR := $(BUILD)/ownchecks
SCAN_STAGE ?= detail_place
SCAN_LEVELS := rrp_lane rrp_learner rrp_top
SCAN_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_MACRO_MODELS = $(sort $(wildcard macros/*.v))
SCAN_BLOCK_LEFS = $(foreach partition,$(PARTITIONS),$(call abstract_lef,$(partition)))

scan_def_of = $(BUILD)/$(1)/$(if $(filter final,$(SCAN_STAGE)),final/final.def,detail_place.def)
scan_netlist_of = $(OWNCHECKS_DIR)/$(1)/$(SCAN_STAGE).v
scan_report_of = $(BUILD)/$(1)/reports/scan_chains.rpt
scan_lefs_of = $(if $(filter rrp_top,$(1)),$(SCAN_BLOCK_LEFS))
scan_clocks_of = $(if $(filter rrp_top,$(1)),clk ring_clk,clk)
scan_blocks_of = $(if $(filter rrp_top,$(1)),$(PARTITIONS))

.PHONY: scan-sim check-targets $(addprefix scan-sim-,$(SCAN_LEVELS))

# SCAN SHIFT SIMULATION
# The flat top links each partition's netlist of the same stage. The bench generator exits with 1
# when a traced chain differs from its report and still writes the bench, so the simulation runs
# before the target fails.
define scan_rules
scan-sim-$(1):
	@test "$$(OWNCHECKS_TOOLS)" = yes || { echo "scan-sim-$(1): the tool commands of the own checks are not included"; exit 1; }
	@for input in $(call scan_def_of,$(1)) $(call scan_report_of,$(1)) $(call scan_lefs_of,$(1)) \
	  $(foreach block,$(call scan_blocks_of,$(1)),$(call scan_def_of,$(block)) $(call scan_report_of,$(block))); do \
	  test -s $$$$input || { echo "scan-sim-$(1): missing $$$$input"; exit 1; }; done
	@mkdir -p $(OWNCHECKS_DIR)/$(1)
	@start=$$$$(date +%s); \
	$(foreach block,$(call scan_blocks_of,$(1)),mkdir -p $(OWNCHECKS_DIR)/$(block); \
	$(call layout_netlist_run,$(call scan_def_of,$(block)),$(call scan_netlist_of,$(block)),,$(OWNCHECKS_DIR)/$(block)/netlist.log); ) \
	$(call layout_netlist_run,$(call scan_def_of,$(1)),$(call scan_netlist_of,$(1)),$(call scan_lefs_of,$(1)),$(OWNCHECKS_DIR)/$(1)/netlist.log); \
	$(PYTHON) scripts/scan_shift/scan_bench.py --netlist $(call scan_netlist_of,$(1)) --report $(call scan_report_of,$(1)) \
	  $(foreach block,$(call scan_blocks_of,$(1)),--block $(block) $(call scan_netlist_of,$(block)) $(call scan_report_of,$(block))) \
	  --cells $(SCAN_CELL_MODELS) $(addprefix --macro ,$(SCAN_MACRO_MODELS)) $(addprefix --clock ,$(call scan_clocks_of,$(1))) \
	  --out $(OWNCHECKS_DIR)/$(1)/bench --bench scripts/scan_shift/scan_shift_tb.sv > $(OWNCHECKS_DIR)/$(1)/chains.log 2>&1; \
	traced=$$$$?; \
	cat $(OWNCHECKS_DIR)/$(1)/chains.log; \
	[ $$$$traced -le 1 ] || { echo "scan-sim-$(1): no bench written"; exit 1; }; \
	$(call scan_sim_run,$(OWNCHECKS_DIR)/$(1)/bench/files.f,$(OWNCHECKS_DIR)/$(1)/scan.log); \
	simulated=$$$$?; \
	grep -E '^(chain|SCAN)' $(OWNCHECKS_DIR)/$(1)/scan.log || tail -n 20 $(OWNCHECKS_DIR)/$(1)/scan.log; \
	echo "scan-sim-$(1): $(SCAN_STAGE), $$$$(( $$$$(date +%s) - start )) s"; \
	[ $$$$simulated -eq 0 ] || { echo "scan-sim-$(1): simulation failed with exit $$$$simulated"; exit 1; }; \
	grep -q '^SCAN PASS' $(OWNCHECKS_DIR)/$(1)/scan.log || { echo "scan-sim-$(1): no SCAN PASS line"; exit 1; }; \
	[ $$$$traced -eq 0 ] || { echo "scan-sim-$(1): the traced chains differ from the report"; exit 1; }
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))

scan-sim: $(addprefix scan-sim-,$(SCAN_LEVELS))
