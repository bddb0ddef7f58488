# OWN SIGN-OFF CHECKS
# Scan shift simulation and the targets that sign-off does not measure. Both read finished
# layouts and start no layout run, so make place-LEVEL comes first.

OWNCHECKS_DIR := $(BUILD)/ownchecks
CHECK_STAGE ?= detail_place
CHECK_LEVELS := rrp_lane rrp_learner rrp_top
SCAN_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_MACRO_MODELS = $(sort $(wildcard macros/*.v))
SCAN_BLOCK_LEFS = $(foreach partition,$(PARTITIONS),$(call abstract_lef,$(partition)))

layout_def_of = $(BUILD)/$(1)/$(if $(filter final,$(CHECK_STAGE)),final/final.def,detail_place.def)
# The top's chains take a new order once its tree is built, so its final layout follows the order that
# the clock tree stage reports.
scan_report_of = $(BUILD)/$(1)/reports/$(if $(and $(filter rrp_top,$(1)),$(filter final,$(CHECK_STAGE))),scan_order.rpt,scan_chains.rpt)
scan_netlist_of = $(or $(SCAN_NETLIST_$(1)),$(OWNCHECKS_DIR)/$(1)/$(CHECK_STAGE).v)
scan_block_netlist = $(or $(SCAN_NETLIST_$(2)),$(OWNCHECKS_DIR)/$(1)/$(2)_$(CHECK_STAGE).v)
scan_lefs_of = $(if $(filter rrp_top,$(1)),$(SCAN_BLOCK_LEFS))
scan_clocks_of = $(if $(filter rrp_top,$(1)),clk ring_clk,clk)
scan_holds_of = $(if $(filter rrp_top,$(1)),rst_n=1 ring_rst_n=1,rst_n=1)
scan_blocks_of = $(if $(filter rrp_top,$(1)),$(PARTITIONS))

.PHONY: scan-sim check-targets $(addprefix scan-sim-,$(CHECK_LEVELS))

# SCAN SHIFT SIMULATION
# Both clocks take the 10 ns shift clock, scan_en and test_mode are 1, the resets are released
# and every other input is 0. Each level's netlist is written from the DEF of CHECK_STAGE
# (detail_place or final), unless SCAN_NETLIST_<level> names a netlist to take as it is. The flat
# top links the partitions' netlists of the same stage. The bench generator exits with 3 when a
# traced chain differs from its report but still writes the bench, so the simulation runs before
# the target fails.
define scan_rules
scan-sim-$(1):
	@test "$$(OWNCHECKS_TOOLS)" = yes || { echo "scan-sim-$(1): the tool commands of the own checks are not included"; exit 1; }
	@for input in $(call layout_def_of,$(1)) $(call scan_report_of,$(1)) $(call scan_lefs_of,$(1)) \
	  $(foreach block,$(call scan_blocks_of,$(1)),$(call layout_def_of,$(block)) $(call scan_report_of,$(block))); do \
	  test -s $$$$input || { echo "scan-sim-$(1): missing $$$$input"; exit 1; }; done
	@mkdir -p $(OWNCHECKS_DIR)/$(1)
	@start=$$$$(date +%s); \
	$(foreach block,$(call scan_blocks_of,$(1)),$(if $(SCAN_NETLIST_$(block)),,\
	$$(call layout_netlist_run,$(call layout_def_of,$(block)),$(call scan_block_netlist,$(1),$(block)),,$(OWNCHECKS_DIR)/$(1)/$(block).log); )) \
	$(if $(SCAN_NETLIST_$(1)),,$$(call layout_netlist_run,$(call layout_def_of,$(1)),$(call scan_netlist_of,$(1)),$(call scan_lefs_of,$(1)),$(OWNCHECKS_DIR)/$(1)/netlist.log);) \
	$(PYTHON) scripts/scan_shift/scan_bench.py --netlist $(call scan_netlist_of,$(1)) --report $(call scan_report_of,$(1)) \
	  $(foreach block,$(call scan_blocks_of,$(1)),--block $(block) $(call scan_block_netlist,$(1),$(block)) $(call scan_report_of,$(block))) \
	  --cells $(SCAN_CELL_MODELS) $(addprefix --macro ,$(SCAN_MACRO_MODELS)) $(addprefix --clock ,$(call scan_clocks_of,$(1))) \
	  $(addprefix --hold ,$(call scan_holds_of,$(1))) \
	  --out $(OWNCHECKS_DIR)/$(1)/bench --bench scripts/scan_shift/scan_shift_tb.sv > $(OWNCHECKS_DIR)/$(1)/chains.log 2>&1; \
	traced=$$$$?; \
	cat $(OWNCHECKS_DIR)/$(1)/chains.log; \
	[ $$$$traced -eq 0 ] || [ $$$$traced -eq 3 ] || { echo "scan-sim-$(1): no bench written"; exit 1; }; \
	$$(call scan_sim_run,$(OWNCHECKS_DIR)/$(1)/bench/files.f,$(OWNCHECKS_DIR)/$(1)/scan.log); \
	simulated=$$$$?; \
	grep -E '^(chain|SCAN|ERROR)' $(OWNCHECKS_DIR)/$(1)/scan.log || tail -n 20 $(OWNCHECKS_DIR)/$(1)/scan.log; \
	echo "scan-sim-$(1): $(CHECK_STAGE), $$$$(( $$$$(date +%s) - start )) s"; \
	[ $$$$simulated -eq 0 ] || { echo "scan-sim-$(1): simulation failed with exit $$$$simulated"; exit 1; }; \
	grep -q '^SCAN PASS' $(OWNCHECKS_DIR)/$(1)/scan.log || { echo "scan-sim-$(1): no SCAN PASS line"; exit 1; }; \
	[ $$$$traced -eq 0 ] || { echo "scan-sim-$(1): the traced chains differ from the report"; exit 1; }
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))

# INSERTION DELAY
# Each partition's tree is measured on its routed layout at the slow corner (flow/insertion.tcl), on
# parasitics that the open layout tool extracts as sign-off does (flow/top/extract.tcl), and the
# targets check holds it to the specification's table. Before routing there is no tree to measure.
INSERTION_TOOL ?= $(PNR)
PARTITION_MACRO_LEFS := $(foreach master,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(master).lef)
insertion_report_of = $(BUILD)/$(1)/reports/insertion_slow.rpt

define insertion_rules
$(call content_stamp,$(BUILD)/$(1)/stamps/final_spef.sha,flow/top/extract.tcl $(BUILD)/$(1)/final/final.def)
$(BUILD)/$(1)/final/extracted.spef: $(BUILD)/$(1)/stamps/final_spef.sha
	@echo "$(1): extraction of the routed layout"
	@PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(BUILD)/$(1)/final/final.def EXTRACT_SPEF=$$@ \
	FLOW_BLOCK_LEFS='$(PARTITION_MACRO_LEFS)' \
	$(EXTRACT_TOOL) -no_init -threads $(FLOW_THREADS) -exit flow/top/extract.tcl > $(BUILD)/$(1)/logs/extract.log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(BUILD)/$(1)/logs/extract.log; echo "$(1): extraction failed"; exit 1; }
	@test -s $$@ || { echo "$(1): extraction wrote no parasitics"; exit 1; }

$(call content_stamp,$(BUILD)/$(1)/stamps/insertion.sha,flow/insertion.tcl flow/setup.tcl flow/$(1)/settings.tcl \
  $(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/extracted.spef $(call sdc_of,$(1)))
$(call insertion_report_of,$(1)): $(BUILD)/$(1)/stamps/insertion.sha
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SDC=$(call sdc_of,$(1)) INSERTION_CORNER=slow INSERTION_SPEF=$(BUILD)/$(1)/final/extracted.spef \
	INSERTION_REPORT=$$@ $(INSERTION_TOOL) -exit flow/insertion.tcl > $(BUILD)/$(1)/logs/insertion.log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(BUILD)/$(1)/logs/insertion.log; echo "$(1): insertion delay not measured"; exit 1; }
	@test -s $$@ || { echo "$(1): no insertion report"; exit 1; }
endef
$(foreach partition,$(PARTITIONS),$(eval $(call insertion_rules,$(partition))))

.PHONY: insertion targets-test
# The insertion-delay item on written cases: at, under and over a target, and each input that it
# cannot read.
targets-test:
	@$(PYTHON) scripts/test_check_targets.py

insertion: $(foreach partition,$(PARTITIONS),$(call insertion_report_of,$(partition)))

# TARGETS
# Partitions come before the top, which counts their contents flat. On the routed layouts
# (CHECK_STAGE=final) the partitions' insertion delays are held to the specification's table.
check-targets: $(if $(filter final,$(CHECK_STAGE)),insertion)
	@mkdir -p $(OWNCHECKS_DIR)
	@for level in $(CHECK_LEVELS); do \
	  test -s $(BUILD)/$$level/$(if $(filter final,$(CHECK_STAGE)),final/final.def,detail_place.def) \
	  || { echo "check-targets: missing the $(CHECK_STAGE) DEF of $$level"; exit 1; }; done
	@$(PYTHON) scripts/check_targets.py $(foreach level,$(CHECK_LEVELS),--level $(level)=$(call layout_def_of,$(level))) \
	  --top rrp_top --platform $(PLATFORM_DIR) --constraints constraints --spec doc/spec.rst \
	  $(if $(filter final,$(CHECK_STAGE)),$(foreach partition,$(PARTITIONS),--insertion $(partition)=$(call insertion_report_of,$(partition)))) \
	  > $(OWNCHECKS_DIR)/targets.rpt; \
	status=$$?; cat $(OWNCHECKS_DIR)/targets.rpt; \
	[ $$status -eq 0 ] || { echo "check-targets: failed with exit $$status"; exit 1; }

# CLOCK ROUTES
# Each clock net's routed length in the final layout against its Steiner
# estimate after the clock tree; a net over 1.5 times and 30 um above it
# fails.
clock_detour_lefs = $(CELL_LEFS) $(if $(filter rrp_top,$(1)),$(SCAN_BLOCK_LEFS))
clock_detour_dir = $(BUILD)/$(if $(filter rrp_top,$(1)),rrp_top,$(1))

.PHONY: clock-detours clock-detours-test
clock-detours:
	@mkdir -p $(OWNCHECKS_DIR)
	@for level in $(CHECK_LEVELS); do \
	  case $$level in rrp_top) lefs='$(call clock_detour_lefs,rrp_top)';; *) lefs='$(CELL_LEFS)';; esac; \
	  $(PYTHON) scripts/clock_detours/clock_detours.py --cts $(BUILD)/$$level/cts.def --final $(BUILD)/$$level/final/final.def \
	    $$(for lef in $$lefs; do echo --lef $$lef; done) --fail-on-detour > $(OWNCHECKS_DIR)/clock_detours_$$level.rpt 2>&1; \
	  status=$$?; tail -n 3 $(OWNCHECKS_DIR)/clock_detours_$$level.rpt; \
	  [ $$status -eq 0 ] || { echo "clock-detours: $$level failed with exit $$status"; exit 1; }; \
	done

clock-detours-test:
	@$(PYTHON) scripts/clock_detours/test_clock_detours.py
